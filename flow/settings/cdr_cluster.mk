CLUSTER_TOP := cdr_cluster
CLUSTER_FILE_LISTS := rtl/tile_files.f rtl/cluster_files.f
CLUSTER_CLOCK_PERIOD := 1000
CLUSTER_BUILD := build/cdr_cluster
CLUSTER_SDC ?= constraints/cdr_cluster_flow.sdc
TILE_BUILD ?= build/cdr_tile
# The flow stages read the routed tile's views from before its trim stage (TILE_FLOW_VIEWS), and the
# cluster's own views, hand-off constraints, sign-off and checks read the final ones (TILE_VIEWS).
# Set TILE_FLOW_VIEWS=$(CLUSTER_BUILD)/views to use the stand-in views of make cluster_views instead.
TILE_VIEW_SOURCE ?= 4_cts
TILE_VIEWS ?= $(TILE_BUILD)/views
TILE_FLOW_VIEWS ?= $(TILE_BUILD)/views_flow
