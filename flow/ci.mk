CI_DIR := build/ci
SIGNOFF ?= signoff
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: test test_function_tile test_function_cluster test_flow_tile test_early_tile test_early_cluster test_floorplan test_cluster_synth \
  test_source_dates

test: test_function_tile test_function_cluster test_flow_tile test_early_tile test_early_cluster test_floorplan test_source_dates
	@echo "test: every CI check passed"

$(CI_DIR):
	mkdir -p $@

# function checks of each level
test_function_tile: | $(CI_DIR)
	$(SIGNOFF) run signoff/cdr_tile.toml --only $(FUNCTION_CHECKS) -j 4 --out $(CI_DIR)/cdr_tile_function

test_function_cluster: | $(CI_DIR)
	$(SIGNOFF) run signoff/cdr_cluster.toml --only $(FUNCTION_CHECKS) -j 6 --out $(CI_DIR)/cdr_cluster_function

# tile flow to placement
test_flow_tile:
	$(MAKE) LEVEL=cdr_tile ci ci_faults place

test_early_tile: test_flow_tile | $(CI_DIR)
	$(SIGNOFF) run signoff/cdr_tile.toml --early build/cdr_tile/3_place.odb -j 2 --out $(CI_DIR)/cdr_tile_early

# cluster synthesis for the early run
# the cluster is not placed in CI, so its early run reads the synthesized netlist. It is made here
# without the tile's views, which only the cluster's reports need, to avoid waiting for the tile's flow.
CI_CLUSTER := $(CI_DIR)/cdr_cluster

test_cluster_synth: | $(CI_DIR)
	mkdir -p $(CI_CLUSTER)/logs $(CI_CLUSTER)/reports
	TOP=cdr_cluster BUILD_DIR=$(CI_CLUSTER) FILE_LISTS="rtl/tile_files.f rtl/cluster_files.f" CLOCK_PERIOD=1000 \
	  $(YOSYS) -q -l $(CI_CLUSTER)/logs/1_synth.log -c flow/cluster/synth.tcl

test_early_cluster: test_cluster_synth | $(CI_DIR)
	$(SIGNOFF) run signoff/cdr_cluster.toml --early $(CI_CLUSTER)/1_synth.v -j 6 --out $(CI_DIR)/cdr_cluster_early

# floorplan and scan targets
test_floorplan: test_flow_tile | $(CI_DIR)
	python3 scripts/check_floorplan.py --level cdr_tile build/cdr_tile/3_place.odb
	openroad -python -no_splash -exit tests/cases/break_placed_tile.py build/cdr_tile/3_place.odb $(CI_DIR)/broken_tile.odb
	! python3 scripts/check_floorplan.py --level cdr_tile $(CI_DIR)/broken_tile.odb > $(CI_DIR)/broken_tile.log 2>&1
	grep -q FAIL $(CI_DIR)/broken_tile.log
	@echo "check_floorplan refused the broken tile"

# dates of unchanged sources after a fresh checkout
test_source_dates: | $(CI_DIR)
	bash tests/cases/source_dates_case.sh $(CI_DIR)/source_dates
