"""Write a copy of a cluster database with a wide channel and a tile out of the column.

    openroad -python -no_splash -exit tests/cases/check_channel_gap.py IN.odb OUT.odb

scripts/check_tile_channels.py must report both.
"""

import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# tiles 8 to 15 raised by 12 um, so the channel between tiles 7 and 8 grows from 2.43 to 14.43 um
for lane in range(8, 16):
    tile = block.findInst(f"g_lane\\[{lane}\\].u_tile")
    x, y = tile.getLocation()
    tile.setPlacementStatus("PLACED")
    tile.setLocation(x, y + 12 * dbu)

# tile 3 one um east of the column
tile = block.findInst("g_lane\\[3\\].u_tile")
x, y = tile.getLocation()
tile.setPlacementStatus("PLACED")
tile.setLocation(x + dbu, y)

odb.write_db(database, target)
print(f"broken copy of {source} written to {target}: tiles 8 to 15 raised 12 um, tile 3 moved 1 um east")
