TOP := cdr_tile
FILE_LIST := rtl/tile_files.f
CLOCK_PERIOD := 1000

# fixed thread count, so that a run repeats exactly
THREADS := 6
