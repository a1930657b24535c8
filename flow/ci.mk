CI_DIR := build/ci
SIGNOFF ?= signoff
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: test test_function_tile test_function_cluster test_flow_tile test_early_tile test_early_cluster test_floorplan test_cluster_synth \
  test_source_dates test_hist_error test_hist_eye

test: test_function_tile test_function_cluster test_flow_tile test_early_tile test_early_cluster test_floorplan test_source_dates \
  test_hist_error test_hist_eye
	@echo "test: every CI check passed"

$(CI_DIR):
	mkdir -p $@

# function checks of each level
test_function_tile: | $(CI_DIR)
	$(SIGNOFF) run signoff/cdr_tile.toml --only $(FUNCTION_CHECKS) -j 4 --out $(CI_DIR)/cdr_tile_function

test_function_cluster: | $(CI_DIR)
	$(SIGNOFF) run signoff/cdr_cluster.toml --only $(FUNCTION_CHECKS) -j 6 --out $(CI_DIR)/cdr_cluster_function

# error engines against the model in every cycle, one seed per case, each run again with about half
# the bins and the sample counts loaded near 2**32 - 1
HIST_ERROR_DIR := $(CI_DIR)/hist_error
HIST_ERROR_SEEDS := 1 2 3
HIST_ERROR_CYCLES := 50000
HIST_ERROR_FILES := rtl/cdr_saturating_increment.sv sim/fakeram7_256x32.sv rtl/cdr_sram_256x32.sv \
  rtl/cdr_hist_bank.sv rtl/cdr_hist_error.sv tb/cdr_hist_error_tb.sv

# older Verilator releases read the prefix tree of cdr_saturating_increment as a combinational loop
# (UNOPTFLAT), which costs speed only. The same holds for test_hist_eye.
test_hist_error: | $(CI_DIR)
	rm -rf $(HIST_ERROR_DIR)
	mkdir -p $(HIST_ERROR_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-UNOPTFLAT --build-jobs 1 --verilate-jobs 1 \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module cdr_hist_error_tb -Mdir $(HIST_ERROR_DIR)/obj \
	  $(HIST_ERROR_FILES) > $(HIST_ERROR_DIR)/compile.log 2>&1 || { tail -n 20 $(HIST_ERROR_DIR)/compile.log; exit 1; }
	for seed in $(HIST_ERROR_SEEDS); do \
	  OPENBLAS_NUM_THREADS=1 python3 model/make_hist_error_cases.py --seed $$seed --cycles $(HIST_ERROR_CYCLES) \
	    --output $(HIST_ERROR_DIR)/seed_$$seed.txt || exit 1; \
	  $(HIST_ERROR_DIR)/obj/Vcdr_hist_error_tb +cases=$(HIST_ERROR_DIR)/seed_$$seed.txt +verilator+quiet \
	    | tee $(HIST_ERROR_DIR)/seed_$$seed.log || exit 1; \
	done
	for seed in $(HIST_ERROR_SEEDS); do \
	  OPENBLAS_NUM_THREADS=1 python3 model/make_hist_error_cases.py --seed $$seed --cycles $(HIST_ERROR_CYCLES) \
	    --near-saturation --output $(HIST_ERROR_DIR)/saturation_$$seed.txt || exit 1; \
	  $(HIST_ERROR_DIR)/obj/Vcdr_hist_error_tb +cases=$(HIST_ERROR_DIR)/saturation_$$seed.txt +saturation \
	    +verilator+quiet | tee $(HIST_ERROR_DIR)/saturation_$$seed.log || exit 1; \
	done
	test $$(cat $(HIST_ERROR_DIR)/seed_*.log $(HIST_ERROR_DIR)/saturation_*.log | grep -c '^PASS ') \
	  -eq $(words $(HIST_ERROR_SEEDS) $(HIST_ERROR_SEEDS))

# eye histogram against the model in every cycle, one seed per case, each run again with loaded bins
# and EYE_OVERRUN
HIST_EYE_DIR := $(CI_DIR)/hist_eye
HIST_EYE_SEEDS := 1 2 3
HIST_EYE_CYCLES := 50000
HIST_EYE_FILES := rtl/cdr_saturating_increment.sv sim/fakeram7_256x32.sv rtl/cdr_sram_256x32.sv \
  rtl/cdr_hist_bank.sv rtl/cdr_hist_eye.sv tb/cdr_hist_eye_tb.sv

test_hist_eye: | $(CI_DIR)
	rm -rf $(HIST_EYE_DIR)
	mkdir -p $(HIST_EYE_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-UNOPTFLAT --build-jobs 1 --verilate-jobs 1 \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module cdr_hist_eye_tb -Mdir $(HIST_EYE_DIR)/obj \
	  $(HIST_EYE_FILES) > $(HIST_EYE_DIR)/compile.log 2>&1 || { tail -n 20 $(HIST_EYE_DIR)/compile.log; exit 1; }
	for seed in $(HIST_EYE_SEEDS); do \
	  OPENBLAS_NUM_THREADS=1 python3 model/make_hist_eye_cases.py --seed $$seed --cycles $(HIST_EYE_CYCLES) \
	    --output $(HIST_EYE_DIR)/seed_$$seed.txt || exit 1; \
	  $(HIST_EYE_DIR)/obj/Vcdr_hist_eye_tb +cases=$(HIST_EYE_DIR)/seed_$$seed.txt +verilator+quiet \
	    | tee $(HIST_EYE_DIR)/seed_$$seed.log || exit 1; \
	done
	for seed in $(HIST_EYE_SEEDS); do \
	  OPENBLAS_NUM_THREADS=1 python3 model/make_hist_eye_cases.py --seed $$seed --cycles $(HIST_EYE_CYCLES) \
	    --near-saturation --output $(HIST_EYE_DIR)/saturation_$$seed.txt || exit 1; \
	  $(HIST_EYE_DIR)/obj/Vcdr_hist_eye_tb +cases=$(HIST_EYE_DIR)/saturation_$$seed.txt +saturation \
	    +verilator+quiet | tee $(HIST_EYE_DIR)/saturation_$$seed.log || exit 1; \
	done
	test $$(cat $(HIST_EYE_DIR)/seed_*.log $(HIST_EYE_DIR)/saturation_*.log | grep -c '^PASS ') \
	  -eq $(words $(HIST_EYE_SEEDS) $(HIST_EYE_SEEDS))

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
