CLUSTER_TOP := cdr_cluster
CLUSTER_FILE_LISTS := rtl/tile_files.f rtl/cluster_files.f
CLUSTER_CLOCK_PERIOD := 1000
CLUSTER_BUILD := build/cdr_cluster
CLUSTER_SDC ?= constraints/cdr_cluster_flow.sdc
TILE_BUILD ?= build/cdr_tile
# The tile's views are the routed tile's own. Before they existed, stand-in views were written
# from the tile's clock-tree database into the cluster's folder (make cluster_views, with
# TILE_VIEWS=$(CLUSTER_BUILD)/views).
TILE_VIEW_SOURCE ?= 4_cts
TILE_VIEWS ?= $(TILE_BUILD)/views
