LEVEL ?= cdr_tile
include flow/settings/$(LEVEL).mk

BUILD_DIR := build/$(LEVEL)
SDC_FILE ?= constraints/$(LEVEL)_flow.sdc
DETECTORS ?=
export LEVEL TOP FILE_LIST CLOCK_PERIOD BUILD_DIR SDC_FILE DETECTORS
export TMPDIR := /tmp

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Content decides staleness, not dates: each unchanged source file gets back the date it had at the
# last run, so that a fresh checkout beside a kept build folder redoes only the stages whose inputs
# changed. Only the outermost make does it.
ifeq ($(MAKELEVEL),0)
SOURCE_DATES := $(shell python3 flow/source_dates.py build/source_dates.tsv 2>&1)
ifneq ($(.SHELLSTATUS),0)
$(error $(SOURCE_DATES))
endif
$(info $(SOURCE_DATES))
endif

YOSYS ?= yosys
THREADS ?= 4
export THREADS
OPENROAD ?= openroad -no_init -no_splash -exit -threads $(THREADS)
PYTHON ?= $(or $(PYTHON_EXE),python3)
TIME = /usr/bin/time -f '%e s, %M kB' -o $(BUILD_DIR)/logs/$(basename $(notdir $@)).time

RTL_FILES = $(shell sed -e 's/\s*\/\/.*//' -e '/^-/d' -e '/^\s*$$/d' $(FILE_LIST) 2>/dev/null)
SETTINGS = flow/asap7.tcl flow/load.tcl flow/settings/$(LEVEL).tcl flow/settings/$(LEVEL).mk

.PHONY: all synth scan floorplan pdn slices global place image route_estimate cts route final gds views flow_views views_ocv routed_image ci ci_faults clean
all: place image route_estimate cts route final gds views flow_views routed_image

$(BUILD_DIR)/logs $(BUILD_DIR)/reports:
	mkdir -p $@

# synthesis
synth: $(BUILD_DIR)/1_synth.v
$(BUILD_DIR)/1_synth.v: $(FILE_LIST) $(RTL_FILES) flow/synth.tcl flow/synth_report.tcl flow/cell_report.tcl $(SETTINGS) | $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(TIME) $(YOSYS) -q -l $(BUILD_DIR)/logs/1_synth.log -c flow/synth.tcl
	$(OPENROAD) flow/synth_report.tcl 2>&1 | tee $(BUILD_DIR)/logs/1_synth_report.log | grep -A30 '^cell usage' > $(BUILD_DIR)/reports/1_synth_cells.txt
	cat $(BUILD_DIR)/reports/1_synth_cells.txt

# scan replacement
scan: $(BUILD_DIR)/2_1_scan.odb
$(BUILD_DIR)/2_1_scan.odb: $(BUILD_DIR)/1_synth.v flow/scan_replace.tcl $(SETTINGS)
	$(TIME) $(OPENROAD) flow/scan_replace.tcl 2>&1 | tee $(BUILD_DIR)/logs/2_1_scan.log

# outline, tracks and pins
floorplan: $(BUILD_DIR)/2_2_floorplan.odb
$(BUILD_DIR)/2_2_floorplan.odb: $(BUILD_DIR)/2_1_scan.odb flow/floorplan.tcl flow/pins.tcl $(SDC_FILE) $(SETTINGS)
	$(TIME) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD_DIR)/logs/2_2_floorplan.log

# taps and power grid
pdn: $(BUILD_DIR)/2_3_pdn.odb
$(BUILD_DIR)/2_3_pdn.odb: $(BUILD_DIR)/2_2_floorplan.odb flow/pdn.tcl $(SETTINGS)
	$(TIME) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD_DIR)/logs/2_3_pdn.log

# slice map and register sites
slices: $(BUILD_DIR)/2_4_slices.odb
$(BUILD_DIR)/slice_map.csv: $(BUILD_DIR)/2_3_pdn.odb flow/slice_map.py flow/floorplan_facts.tcl
	$(OPENROAD) flow/floorplan_facts.tcl 2>&1 | tee $(BUILD_DIR)/logs/2_4_facts.log
	$(PYTHON) flow/slice_map.py --facts $(BUILD_DIR)/floorplan_facts.json --output $@ 2>&1 | tee $(BUILD_DIR)/logs/2_4_slice_map.log
$(BUILD_DIR)/2_4_slices.odb: $(BUILD_DIR)/slice_map.csv flow/place_registers.tcl $(SETTINGS)
	$(TIME) $(OPENROAD) flow/place_registers.tcl 2>&1 | tee $(BUILD_DIR)/logs/2_4_slices.log

# global placement and scan stitching
global: $(BUILD_DIR)/3_1_global.odb
$(BUILD_DIR)/3_1_global.odb: $(BUILD_DIR)/2_4_slices.odb flow/global_place.tcl flow/port_buffers.tcl flow/scan_enable_tree.tcl flow/scan_stitch.tcl $(SDC_FILE) $(SETTINGS)
	$(TIME) $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(BUILD_DIR)/logs/3_1_global.log

# repair and detailed placement
place: $(BUILD_DIR)/3_place.odb
$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_1_global.odb flow/detail_place.tcl flow/cell_report.tcl flow/slice_check.tcl $(SDC_FILE) $(SETTINGS)
	$(TIME) $(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(BUILD_DIR)/logs/3_place.log

image: $(BUILD_DIR)/reports/3_place.png
$(BUILD_DIR)/reports/3_place.png: $(BUILD_DIR)/3_place.odb flow/write_def.tcl flow/layout_image.py
	$(OPENROAD) flow/write_def.tcl 2>&1 | tee $(BUILD_DIR)/logs/3_place_def.log
	$(PYTHON) flow/layout_image.py --def $(BUILD_DIR)/3_place.def --slice-map $(BUILD_DIR)/slice_map.csv \
	  $(foreach flavour,L R SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) --output $@

# congestion estimate of the placement
route_estimate: $(BUILD_DIR)/reports/3_place_groute.txt
$(BUILD_DIR)/reports/3_place_groute.txt: $(BUILD_DIR)/3_place.odb flow/route_estimate.tcl
	$(OPENROAD) flow/route_estimate.tcl 2>&1 | tee $(BUILD_DIR)/logs/3_place_groute.log | sed -n '/GRT-0096/,/GRT-0018/p' > $@
	cat $@

# clock tree and timing repair
cts: $(BUILD_DIR)/4_cts.odb
$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/3_place.odb flow/cts.tcl flow/stage_report.tcl flow/cell_report.tcl flow/slice_check.tcl $(SDC_FILE) $(SETTINGS)
	$(TIME) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD_DIR)/logs/4_cts.log

# global and detailed routing
route: $(BUILD_DIR)/5_route.odb
$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/4_cts.odb flow/route.tcl flow/stage_report.tcl flow/cell_report.tcl flow/slice_check.tcl $(SDC_FILE) $(SETTINGS)
	$(TIME) $(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD_DIR)/logs/5_route.log
	sed -n '/GRT-0096/,/GRT-0018/p' $(BUILD_DIR)/logs/5_route.log > $(BUILD_DIR)/reports/5_route_groute.txt

# fill, extraction, threshold swaps and delay-cell trim
# The swaps change no wire, so the fill stage's extraction stands for their database. The trim
# pads the dsp inputs to the port margin, takes out surplus delay cells, routes the whole tile again
# and extracts; the recorded run used 4 threads, and its result follows the thread count, so the
# stage keeps that count.
TRIM_THREADS := 4
final: $(BUILD_DIR)/6_final.odb
$(BUILD_DIR)/6_1_fill.odb $(BUILD_DIR)/6_1_fill.spef &: $(BUILD_DIR)/5_route.odb flow/final.tcl flow/stage_report.tcl flow/cell_report.tcl \
  $(SDC_FILE) $(SETTINGS)
	$(TIME) $(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD_DIR)/logs/6_1_fill.log
$(BUILD_DIR)/6_2_flavour.odb: $(BUILD_DIR)/6_1_fill.odb $(BUILD_DIR)/6_1_fill.spef flow/flavour.tcl flow/stage_report.tcl \
  flow/cell_report.tcl $(SDC_FILE) $(SETTINGS)
	$(TIME) $(OPENROAD) flow/flavour.tcl 2>&1 | tee $(BUILD_DIR)/logs/6_2_flavour.log
$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_2_flavour.odb $(BUILD_DIR)/6_1_fill.spef flow/trim_hold.tcl flow/stage_report.tcl \
  flow/cell_report.tcl $(SDC_FILE) $(SETTINGS)
	THREADS=$(TRIM_THREADS) $(TIME) openroad -no_init -no_splash -exit -threads $(TRIM_THREADS) flow/trim_hold.tcl 2>&1 \
	  | tee $(BUILD_DIR)/logs/6_3_trim.log

# layout stream
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
gds: $(BUILD_DIR)/6_final.gds
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb flow/stream_gds.py
	$(PYTHON) flow/stream_gds.py --def $(BUILD_DIR)/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach flavour,L R SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	  $(foreach flavour,L R SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	  --top $(TOP) --output $@ 2>&1 | tee $(BUILD_DIR)/logs/6_gds.log

# timing views and abstract
VIEWS := $(BUILD_DIR)/views
views: $(VIEWS)/$(TOP)_ss.lib $(VIEWS)/$(TOP)_tt.lib $(VIEWS)/$(TOP)_ff.lib $(VIEWS)/$(TOP).lef
$(VIEWS)/$(TOP)_%.lib: $(BUILD_DIR)/6_final.odb flow/views.tcl constraints/$(LEVEL)_views.sdc
	VIEW_CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD_DIR)/logs/6_views_$*.log
$(VIEWS)/$(TOP).lef: $(VIEWS)/$(TOP)_ss.lib ;

# views of the routed tile before the trim, which the cluster's flow stages read
# The cluster's database takes in these views from its scan stage on, and a change reruns the
# cluster's whole flow (about four and a half hours), while the trim changes only hold-side arcs of
# the inputs; the cluster's sign-off, its own views and the checks read the final views. Each
# session writes to a folder of its own, and a file is replaced only when its content changes, so
# that a rerun of the stages before the trim that gives the same views leaves the cluster as it is.
FLOW_VIEWS := $(BUILD_DIR)/views_flow
flow_views: $(FLOW_VIEWS)/$(TOP)_ss.lib $(FLOW_VIEWS)/$(TOP)_tt.lib $(FLOW_VIEWS)/$(TOP)_ff.lib $(FLOW_VIEWS)/$(TOP).lef
$(FLOW_VIEWS)/written_%: $(BUILD_DIR)/6_2_flavour.odb $(BUILD_DIR)/6_1_fill.spef flow/views.tcl constraints/$(LEVEL)_views.sdc
	rm -rf $(FLOW_VIEWS)/new_$* && mkdir -p $(FLOW_VIEWS)/new_$*
	VIEW_CORNER=$* VIEW_DB=$(BUILD_DIR)/6_2_flavour.odb VIEW_SPEF=$(BUILD_DIR)/6_1_fill.spef VIEW_DIR=$(FLOW_VIEWS)/new_$* \
	  $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD_DIR)/logs/6_flow_views_$*.log
	for file in $(FLOW_VIEWS)/new_$*/*; do \
	  if cmp -s $$file $(FLOW_VIEWS)/$$(basename $$file); then echo "$$(basename $$file) unchanged"; \
	  else echo "$$(basename $$file) written"; mv $$file $(FLOW_VIEWS)/; fi; \
	done
	rm -rf $(FLOW_VIEWS)/new_$*
	touch $@
$(FLOW_VIEWS)/$(TOP)_ss.lib $(FLOW_VIEWS)/$(TOP).lef: $(FLOW_VIEWS)/written_ss ;
$(FLOW_VIEWS)/$(TOP)_tt.lib: $(FLOW_VIEWS)/written_tt ;
$(FLOW_VIEWS)/$(TOP)_ff.lib: $(FLOW_VIEWS)/written_ff ;

# views with the tile's own derate, which the cluster's stages on the extraction read (not its sign-off)
# write_timing_model writes nominal delays, so each port's shift under the 5% derate is measured in
# the tile and added to its view. The FF view carries the early edge of each output, the others the late.
VIEWS_OCV := $(BUILD_DIR)/views_ocv
views_ocv: $(foreach corner,ss tt ff,$(VIEWS_OCV)/$(TOP)_$(corner).tsv $(VIEWS_OCV)/$(TOP)_$(corner).lib)
$(VIEWS_OCV)/$(TOP)_%.tsv: $(BUILD_DIR)/6_final.odb flow/views_ocv.tcl
	mkdir -p $(@D)
	VIEW_CORNER=$* OCV_TABLE=$@ $(OPENROAD) flow/views_ocv.tcl 2>&1 | tee $(BUILD_DIR)/logs/6_views_ocv_$*.log
$(VIEWS_OCV)/$(TOP)_%.lib: $(VIEWS)/$(TOP)_%.lib $(VIEWS_OCV)/$(TOP)_%.tsv flow/liberty_ocv.py
	$(PYTHON) flow/liberty_ocv.py $< $(word 2,$^) $(if $(filter ff,$*),early,late) $@

routed_image: $(BUILD_DIR)/reports/6_final.png
$(BUILD_DIR)/reports/6_final.png: $(BUILD_DIR)/6_final.gds flow/routed_image.py
	$(PYTHON) flow/routed_image.py --gds $< --output $@
	@test $$(stat -c %s $@) -lt 200000 || { echo "$@ is 200 kB or more"; exit 1; }

# checks on the global placement
ci: $(BUILD_DIR)/3_1_global.odb flow/checks.tcl
	$(OPENROAD) flow/checks.tcl 2>&1 | grep -v 'INFO ODB' | tee $(BUILD_DIR)/logs/ci_checks.log

# checks refusing broken copies
FAULTS := $(BUILD_DIR)/faults
ci_faults: $(BUILD_DIR)/3_1_global.odb flow/checks.tcl flow/checks_faults.tcl
	$(OPENROAD) flow/checks_faults.tcl > $(BUILD_DIR)/logs/ci_faults.log 2>&1
	! SDC_FILE=$(FAULTS)/unmatched.sdc $(OPENROAD) flow/checks.tcl > $(FAULTS)/unmatched.log 2>&1
	grep -q '^constraints: .*not found' $(FAULTS)/unmatched.log
	! SDC_FILE=$(FAULTS)/unconstrained.sdc $(OPENROAD) flow/checks.tcl > $(FAULTS)/unconstrained.log 2>&1
	grep -q 'checks failed: timing_setup' $(FAULTS)/unconstrained.log
	! BUILD_DIR=$(FAULTS)/offgrid $(OPENROAD) flow/checks.tcl > $(FAULTS)/offgrid.log 2>&1
	grep -q '^placement: .*off the site grid' $(FAULTS)/offgrid.log
	! BUILD_DIR=$(FAULTS)/unpowered $(OPENROAD) flow/checks.tcl > $(FAULTS)/unpowered.log 2>&1
	grep -q '^supply: .*is not on VDD' $(FAULTS)/unpowered.log
	! BUILD_DIR=$(FAULTS)/misaligned $(OPENROAD) flow/checks.tcl > $(FAULTS)/misaligned.log 2>&1
	grep -q '^pins: bus_out_data.7. does not lie above' $(FAULTS)/misaligned.log
	@echo "checks refused all five broken copies"

clean:
	rm -rf $(BUILD_DIR)

include flow/cluster.mk
include flow/checks.mk
include flow/ci.mk
include flow/signoff.mk
include flow/handoff.mk
