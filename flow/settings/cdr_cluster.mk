CLUSTER_TOP := cdr_cluster
CLUSTER_FILE_LISTS := rtl/tile_files.f rtl/cluster_files.f
CLUSTER_CLOCK_PERIOD := 1000
CLUSTER_BUILD := build/cdr_cluster
CLUSTER_SDC ?= constraints/cdr_cluster_flow.sdc
TILE_BUILD ?= build/cdr_tile
# Set TILE_VIEWS=$(CLUSTER_BUILD)/views to use the stand-in views of make cluster_views
# instead of the routed tile's own.
TILE_VIEW_SOURCE ?= 4_cts
TILE_VIEWS ?= $(TILE_BUILD)/views
