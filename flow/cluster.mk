include flow/settings/cdr_cluster.mk

CLUSTER_THREADS := 6
# Detailed routing runs alone and takes most of the run time, so it gets 14 threads. Results
# repeat exactly only at the same thread count.
CLUSTER_ROUTE_THREADS := 14
CLUSTER_ENV = THREADS=$(CLUSTER_THREADS) LEVEL=cdr_cluster TOP=$(CLUSTER_TOP) BUILD_DIR=$(CLUSTER_BUILD) TILE_BUILD=$(TILE_BUILD) \
  SDC_FILE=$(CLUSTER_SDC) TILE_VIEW_SOURCE=$(TILE_VIEW_SOURCE) TILE_VIEWS=$(TILE_FLOW_VIEWS) TMPDIR=/tmp
# sessions that time the finished cluster read the tile's final views
CLUSTER_FINAL_ENV = $(CLUSTER_ENV) TILE_VIEWS=$(TILE_VIEWS)
# the stages on the extraction read the final views with the tile's own derate
CLUSTER_ECO_ENV = $(CLUSTER_ENV) TILE_VIEWS=$(TILE_ECO_VIEWS)
CLUSTER_TIME = /usr/bin/time -f '%e s, %M kB' -o $(CLUSTER_BUILD)/logs/$(basename $(notdir $@)).time
CLUSTER_OPENROAD_COMMAND = openroad -no_init -no_splash -exit -threads $(CLUSTER_THREADS)
CLUSTER_OPENROAD = $(CLUSTER_ENV) $(CLUSTER_TIME) $(CLUSTER_OPENROAD_COMMAND)
CLUSTER_ODB_PYTHON = openroad -python -no_splash -exit
CLUSTER_RTL = $(shell sed -e 's/\s*\/\/.*//' -e '/^-/d' -e '/^\s*$$/d' $(CLUSTER_FILE_LISTS) 2>/dev/null)
CLUSTER_SETTINGS = flow/asap7.tcl flow/load.tcl flow/cluster/load.tcl flow/settings/cdr_cluster.tcl flow/settings/cdr_cluster.mk
# The flow stages read the routed tile's views from before its trim stage, and the cluster's own
# views, hand-off constraints, sign-off and checks read the final ones (TILE_VIEWS). With TILE_VIEWS
# set to the stand-in views of make cluster_views, both read those.
TILE_FLOW_VIEWS ?= $(if $(filter $(TILE_BUILD)/views,$(TILE_VIEWS)),$(TILE_BUILD)/views_flow,$(TILE_VIEWS))
# The stages on the extraction (flavour, hold and final report) choose the tap's delay chain,
# flavours and hold cells on paths into and out of the tiles, so they read the final views with
# the tile's own derate added (make views_ocv), which flat timing applies inside the tile and
# write_timing_model leaves out. With TILE_VIEWS set to the stand-in views, they read those.
TILE_ECO_VIEWS ?= $(if $(filter $(TILE_BUILD)/views,$(TILE_VIEWS)),$(TILE_BUILD)/views_ocv,$(TILE_VIEWS))
CLUSTER_ECO_VIEWS = $(addprefix $(abspath $(TILE_ECO_VIEWS))/,cdr_tile_ss.lib cdr_tile_tt.lib cdr_tile_ff.lib)
# The tile's views are named by absolute path so that they match none of the tile flow's
# rules and are never rebuilt from here.
CLUSTER_VIEWS = $(addprefix $(abspath $(TILE_FLOW_VIEWS))/,cdr_tile.lef cdr_tile_ss.lib cdr_tile_ff.lib)
CLUSTER_FINAL_VIEWS = $(addprefix $(abspath $(TILE_VIEWS))/,cdr_tile.lef cdr_tile_ss.lib cdr_tile_tt.lib cdr_tile_ff.lib)
CLUSTER_CONSTRAINTS = $(CLUSTER_SDC) constraints/cdr_cluster.sdc

.PHONY: cluster cluster_views cluster_synth cluster_scan cluster_floorplan cluster_pdn \
  cluster_global cluster_place cluster_image cluster_faults cluster_clean cluster_cts cluster_groute cluster_route cluster_eco_flavour cluster_eco_hold \
  cluster_final cluster_gds cluster_top_views cluster_bump_sources cluster_signoff cluster_routed_image
cluster: cluster_place cluster_image

$(CLUSTER_BUILD)/logs $(CLUSTER_BUILD)/reports $(CLUSTER_BUILD)/views:
	mkdir -p $@

# stand-in tile views, one corner a session
STAND_IN_VIEWS = $(CLUSTER_BUILD)/views/cdr_tile.lef $(CLUSTER_BUILD)/views/cdr_tile_ss.lib
cluster_views: $(STAND_IN_VIEWS) $(CLUSTER_BUILD)/views/cdr_tile_ff.lib
$(STAND_IN_VIEWS) &: $(abspath $(TILE_BUILD))/$(TILE_VIEW_SOURCE).odb flow/cluster/views.tcl constraints/cdr_tile_views.sdc constraints/cdr_tile.sdc | $(CLUSTER_BUILD)/logs $(CLUSTER_BUILD)/views
	$(CLUSTER_ENV) VIEW_CORNER=ss $(CLUSTER_OPENROAD_COMMAND) flow/cluster/views.tcl 2>&1 | tee $(CLUSTER_BUILD)/logs/0_views_ss.log

$(CLUSTER_BUILD)/views/cdr_tile_ff.lib: $(abspath $(TILE_BUILD))/$(TILE_VIEW_SOURCE).odb flow/cluster/views.tcl constraints/cdr_tile_views.sdc constraints/cdr_tile.sdc | $(CLUSTER_BUILD)/logs $(CLUSTER_BUILD)/views
	$(CLUSTER_ENV) VIEW_CORNER=ff $(CLUSTER_OPENROAD_COMMAND) flow/cluster/views.tcl 2>&1 | tee $(CLUSTER_BUILD)/logs/0_views_ff.log

# synthesis, tiles and SRAMs as black boxes
cluster_synth: $(CLUSTER_BUILD)/1_synth.v
$(CLUSTER_BUILD)/1_synth.v: $(CLUSTER_FILE_LISTS) $(CLUSTER_RTL) flow/cluster/synth.tcl flow/cluster/synth_report.tcl flow/cluster/cell_report.tcl $(CLUSTER_SETTINGS) | $(CLUSTER_BUILD)/logs $(CLUSTER_BUILD)/reports $(CLUSTER_VIEWS)
	$(CLUSTER_ENV) FILE_LISTS="$(CLUSTER_FILE_LISTS)" CLOCK_PERIOD=$(CLUSTER_CLOCK_PERIOD) $(CLUSTER_TIME) \
	  $(YOSYS) -q -l $(CLUSTER_BUILD)/logs/1_synth.log -c flow/cluster/synth.tcl
	$(CLUSTER_ENV) $(CLUSTER_OPENROAD_COMMAND) flow/cluster/synth_report.tcl 2>&1 | tee $(CLUSTER_BUILD)/logs/1_synth_report.log \
	  | grep -A30 '^cell usage' > $(CLUSTER_BUILD)/reports/1_synth_cells.txt
	cat $(CLUSTER_BUILD)/reports/1_synth_cells.txt

# scan replacement
# The database takes in the tile's abstract here, so new tile views rebuild everything from
# this stage on.
cluster_scan: $(CLUSTER_BUILD)/2_1_scan.odb
$(CLUSTER_BUILD)/2_1_scan.odb: $(CLUSTER_BUILD)/1_synth.v flow/cluster/scan_replace.tcl $(CLUSTER_SETTINGS) $(CLUSTER_VIEWS)
	$(CLUSTER_OPENROAD) flow/cluster/scan_replace.tcl 2>&1 | tee $(CLUSTER_BUILD)/logs/2_1_scan.log

# floorplan and pins
cluster_floorplan: $(CLUSTER_BUILD)/2_2_floorplan.odb
$(CLUSTER_BUILD)/2_2_floorplan.odb: $(CLUSTER_BUILD)/2_1_scan.odb flow/cluster/floorplan.tcl flow/cluster/pins.tcl $(CLUSTER_CONSTRAINTS) $(CLUSTER_SETTINGS)
	$(CLUSTER_OPENROAD) flow/cluster/floorplan.tcl 2>&1 | tee $(CLUSTER_BUILD)/logs/2_2_floorplan.log

# taps, power grid and bumps
cluster_pdn: $(CLUSTER_BUILD)/2_3_pdn.odb
$(CLUSTER_BUILD)/2_3_pdn.odb: $(CLUSTER_BUILD)/2_2_floorplan.odb flow/cluster/pdn.tcl $(CLUSTER_SETTINGS)
	$(CLUSTER_OPENROAD) flow/cluster/pdn.tcl 2>&1 | tee $(CLUSTER_BUILD)/logs/2_3_pdn.log

# global placement and scan stitching
cluster_global: $(CLUSTER_BUILD)/3_1_global.odb
$(CLUSTER_BUILD)/3_1_global.odb: $(CLUSTER_BUILD)/2_3_pdn.odb flow/cluster/global_place.tcl flow/cluster/ring_stages.tcl \
  flow/scan_enable_tree.tcl flow/cluster/scan_stitch.tcl flow/cluster/port_buffers.tcl $(CLUSTER_CONSTRAINTS) $(CLUSTER_SETTINGS)
	$(CLUSTER_OPENROAD) flow/cluster/global_place.tcl 2>&1 | tee $(CLUSTER_BUILD)/logs/3_1_global.log

# repair and detailed placement
cluster_place: $(CLUSTER_BUILD)/3_place.odb
$(CLUSTER_BUILD)/3_place.odb: $(CLUSTER_BUILD)/3_1_global.odb flow/cluster/detail_place.tcl flow/cluster/flow_exceptions.tcl flow/cluster/cell_report.tcl \
  flow/cluster/timing_report.tcl $(CLUSTER_CONSTRAINTS) $(CLUSTER_SETTINGS)
	$(CLUSTER_OPENROAD) flow/cluster/detail_place.tcl 2>&1 | tee $(CLUSTER_BUILD)/logs/3_place.log

cluster_image: $(CLUSTER_BUILD)/reports/3_place.png
$(CLUSTER_BUILD)/reports/3_place.png: $(CLUSTER_BUILD)/3_place.odb flow/cluster/layout_image.py
	$(CLUSTER_ENV) $(CLUSTER_OPENROAD_COMMAND) flow/cluster/write_def.tcl 2>&1 | tee $(CLUSTER_BUILD)/logs/3_place_def.log
	$(PYTHON) flow/cluster/layout_image.py --def $(CLUSTER_BUILD)/3_place.def \
	  --ring-stages $(CLUSTER_BUILD)/reports/ring_stages.txt --lef $(TILE_FLOW_VIEWS)/cdr_tile.lef \
	  $(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram7_256x32,--lef $(FLOW_HOME)/platforms/asap7/lef/$(lef).lef) \
	  --output $@

cluster_clean:
	rm -rf $(CLUSTER_BUILD)

# fault checks
# Each broken copy must fail its stage with its own message, or the target fails.
CLUSTER_FAULTS := $(CLUSTER_BUILD)/faults
cluster_faults: $(CLUSTER_BUILD)/1_synth.v $(CLUSTER_BUILD)/2_1_scan.odb $(CLUSTER_BUILD)/2_2_floorplan.odb flow/cluster/faults.tcl
	$(CLUSTER_ENV) FAULT=missing_tile $(CLUSTER_OPENROAD_COMMAND) flow/cluster/faults.tcl > $(CLUSTER_BUILD)/logs/faults.log 2>&1
	$(CLUSTER_ENV) FAULT=pin_on_strap $(CLUSTER_OPENROAD_COMMAND) flow/cluster/faults.tcl >> $(CLUSTER_BUILD)/logs/faults.log 2>&1
	mkdir -p $(CLUSTER_FAULTS)/unswappable
	ln -sfn $(abspath $(CLUSTER_BUILD)/views) $(CLUSTER_FAULTS)/unswappable/views
	sed '0,/DFFHQNx1_ASAP7_75t_L/s//DFFLQNx1_ASAP7_75t_L/' $(CLUSTER_BUILD)/1_synth.v > $(CLUSTER_FAULTS)/unswappable/1_synth.v
	! $(CLUSTER_ENV) BUILD_DIR=$(CLUSTER_FAULTS)/unswappable $(CLUSTER_OPENROAD_COMMAND) flow/cluster/scan_replace.tcl > $(CLUSTER_FAULTS)/unswappable.log 2>&1
	grep -q '^non-scan register .*DFFLQNx1' $(CLUSTER_FAULTS)/unswappable.log
	! $(CLUSTER_ENV) BUILD_DIR=$(CLUSTER_FAULTS)/missing_tile $(CLUSTER_OPENROAD_COMMAND) flow/cluster/floorplan.tcl > $(CLUSTER_FAULTS)/missing_tile.log 2>&1
	grep -q 'expected 16 tiles and 6 SRAMs, found 15' $(CLUSTER_FAULTS)/missing_tile.log
	! $(CLUSTER_ENV) BUILD_DIR=$(CLUSTER_FAULTS)/pin_on_strap $(CLUSTER_OPENROAD_COMMAND) flow/cluster/pdn.tcl > $(CLUSTER_FAULTS)/pin_on_strap.log 2>&1
	grep -q '^pin scan_en on M6 touches a strap' $(CLUSTER_FAULTS)/pin_on_strap.log
	mkdir -p $(CLUSTER_FAULTS)/off_track/reports
	ln -sfn $(abspath $(CLUSTER_BUILD)/2_1_scan.odb) $(CLUSTER_FAULTS)/off_track/2_1_scan.odb
	! $(CLUSTER_ENV) BUILD_DIR=$(CLUSTER_FAULTS)/off_track TILE_GRID=0.27 $(CLUSTER_OPENROAD_COMMAND) flow/cluster/floorplan.tcl > $(CLUSTER_FAULTS)/off_track.log 2>&1
	grep -q 'ports off their routing tracks' $(CLUSTER_FAULTS)/off_track.log
	mkdir -p $(CLUSTER_FAULTS)/sram_off_track/reports
	ln -sfn $(abspath $(CLUSTER_BUILD)/2_1_scan.odb) $(CLUSTER_FAULTS)/sram_off_track/2_1_scan.odb
	! $(CLUSTER_ENV) BUILD_DIR=$(CLUSTER_FAULTS)/sram_off_track SRAM_GRID=0.27 $(CLUSTER_OPENROAD_COMMAND) flow/cluster/floorplan.tcl > $(CLUSTER_FAULTS)/sram_off_track.log 2>&1
	grep -q 'SRAM pins off their routing tracks' $(CLUSTER_FAULTS)/sram_off_track.log
	mkdir -p $(CLUSTER_FAULTS)/port_under_sram/reports
	ln -sfn $(abspath $(CLUSTER_BUILD)/2_1_scan.odb) $(CLUSTER_FAULTS)/port_under_sram/2_1_scan.odb
	! $(CLUSTER_ENV) BUILD_DIR=$(CLUSTER_FAULTS)/port_under_sram HOST_GROUP_SHIFT=40 $(CLUSTER_OPENROAD_COMMAND) flow/cluster/floorplan.tcl > $(CLUSTER_FAULTS)/port_under_sram.log 2>&1
	grep -q 'ports under an SRAM or its halo' $(CLUSTER_FAULTS)/port_under_sram.log
	@echo "cluster stages refused all six broken copies"

# clock tree and timing repair
CLUSTER_STAGE_SCRIPTS = flow/cluster/flow_exceptions.tcl flow/cluster/stage_report.tcl flow/cluster/cell_report.tcl flow/cluster/timing_report.tcl
cluster_cts: $(CLUSTER_BUILD)/4_cts.odb
$(CLUSTER_BUILD)/4_cts.odb: $(CLUSTER_BUILD)/3_place.odb flow/cluster/cts.tcl flow/cluster/clock_trunk.tcl $(CLUSTER_STAGE_SCRIPTS) \
  $(CLUSTER_CONSTRAINTS) $(CLUSTER_SETTINGS)
	$(CLUSTER_OPENROAD) flow/cluster/cts.tcl 2>&1 | tee $(CLUSTER_BUILD)/logs/4_cts.log

# global route
cluster_groute: $(CLUSTER_BUILD)/5_1_groute.odb
$(CLUSTER_BUILD)/5_1_groute.odb: $(CLUSTER_BUILD)/4_cts.odb flow/cluster/global_route.tcl $(CLUSTER_STAGE_SCRIPTS) $(CLUSTER_CONSTRAINTS) $(CLUSTER_SETTINGS)
	$(CLUSTER_OPENROAD) flow/cluster/global_route.tcl 2>&1 | tee $(CLUSTER_BUILD)/logs/5_1_groute.log

# detailed route, fill and extraction
cluster_route: $(CLUSTER_BUILD)/5_3_fill.odb
$(CLUSTER_BUILD)/5_route.odb $(CLUSTER_BUILD)/5_3_fill.odb $(CLUSTER_BUILD)/5_3_fill.spef &: $(CLUSTER_BUILD)/5_1_groute.odb flow/cluster/detail_route.tcl $(CLUSTER_SETTINGS)
	$(CLUSTER_ENV) THREADS=$(CLUSTER_ROUTE_THREADS) $(CLUSTER_TIME) openroad -no_init -no_splash -exit -threads $(CLUSTER_ROUTE_THREADS) flow/cluster/detail_route.tcl 2>&1 | tee $(CLUSTER_BUILD)/logs/5_route.log

# worst interface paths with their clock paths, on a database named by INTERFACE_DB
.PHONY: cluster_interface_report
cluster_interface_report:
	$(CLUSTER_ENV) INTERFACE_DB=$(INTERFACE_DB) INTERFACE_SPEF=$(INTERFACE_SPEF) $(CLUSTER_OPENROAD_COMMAND) \
	  flow/cluster/interface_report.tcl 2>&1 | tee $(CLUSTER_BUILD)/logs/interface_report.log

# threshold flavour swaps
cluster_eco_flavour: $(CLUSTER_BUILD)/6_2_flavour.odb
# The chain step times the tile inputs wired straight to ports flat once, in sta, with the tile's
# final netlist and extraction.
$(CLUSTER_BUILD)/6_2_flavour.odb: $(CLUSTER_BUILD)/5_3_fill.odb $(CLUSTER_BUILD)/5_3_fill.spef $(CLUSTER_ECO_VIEWS) \
  $(abspath $(TILE_BUILD))/6_final.v $(abspath $(TILE_BUILD))/6_final.spef \
  flow/cluster/eco_flavour.tcl flow/cluster/flat_interface.tcl flow/cluster/eco_route.tcl $(CLUSTER_STAGE_SCRIPTS) $(CLUSTER_CONSTRAINTS) $(CLUSTER_SETTINGS)
	$(CLUSTER_ECO_ENV) $(CLUSTER_TIME) $(CLUSTER_OPENROAD_COMMAND) flow/cluster/eco_flavour.tcl 2>&1 | tee $(CLUSTER_BUILD)/logs/6_flavour.log

# hold repair on the extraction, which times TT as well
cluster_eco_hold: $(CLUSTER_BUILD)/6_final.odb
$(CLUSTER_BUILD)/6_final.odb $(CLUSTER_BUILD)/6_final.def $(CLUSTER_BUILD)/6_final.v &: $(CLUSTER_BUILD)/6_2_flavour.odb $(CLUSTER_BUILD)/5_3_fill.spef \
  $(CLUSTER_ECO_VIEWS) flow/cluster/eco_hold.tcl flow/cluster/eco_route.tcl $(CLUSTER_STAGE_SCRIPTS) $(CLUSTER_CONSTRAINTS) $(CLUSTER_SETTINGS)
	$(CLUSTER_ECO_ENV) THREADS=$(CLUSTER_ROUTE_THREADS) /usr/bin/time -f '%e s, %M kB' -o $(CLUSTER_BUILD)/logs/6_hold.time \
	  openroad -no_init -no_splash -exit -threads $(CLUSTER_ROUTE_THREADS) flow/cluster/eco_hold.tcl 2>&1 | tee $(CLUSTER_BUILD)/logs/6_hold.log

# parasitics and final reports
cluster_final: $(CLUSTER_BUILD)/6_final.spef
$(CLUSTER_BUILD)/6_final.spef: $(CLUSTER_BUILD)/6_final.odb $(CLUSTER_ECO_VIEWS) flow/cluster/final_report.tcl $(CLUSTER_STAGE_SCRIPTS) \
  $(CLUSTER_CONSTRAINTS) $(CLUSTER_SETTINGS)
	$(CLUSTER_ECO_ENV) $(CLUSTER_TIME) $(CLUSTER_OPENROAD_COMMAND) flow/cluster/final_report.tcl 2>&1 | tee $(CLUSTER_BUILD)/logs/6_final.log

# layout stream
CLUSTER_PLATFORM = $(FLOW_HOME)/platforms/asap7
TILE_GDS ?= $(abspath $(TILE_BUILD))/6_final.gds
cluster_gds: $(CLUSTER_BUILD)/6_final.gds
$(CLUSTER_BUILD)/6_final.gds: $(CLUSTER_BUILD)/6_final.def $(TILE_GDS) flow/cluster/stream_gds.py
	$(CLUSTER_TIME) $(PYTHON) flow/cluster/stream_gds.py --def $< --tech $(CLUSTER_PLATFORM)/KLayout/asap7.lyt \
	  --lef $(CLUSTER_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  $(foreach flavour,L R SL,--lef $(CLUSTER_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	  --lef $(CLUSTER_PLATFORM)/lef/fakeram7_256x32.lef --lef $(TILE_VIEWS)/cdr_tile.lef \
	  $(foreach flavour,L R SL,--gds $(CLUSTER_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	  --block-gds $(TILE_GDS) --empty fakeram7_256x32 --top $(CLUSTER_TOP) --output $@ 2>&1 | tee $(CLUSTER_BUILD)/logs/6_gds.log

# routed pictures, whole column and north end
cluster_routed_image: $(CLUSTER_BUILD)/reports/6_final.png $(CLUSTER_BUILD)/reports/6_final_north.png
$(CLUSTER_BUILD)/reports/6_final.png: $(CLUSTER_BUILD)/6_final.gds flow/routed_image.py
	$(PYTHON) flow/routed_image.py --gds $< --rotate --width 1600 --output $@
$(CLUSTER_BUILD)/reports/6_final_north.png: $(CLUSTER_BUILD)/6_final.gds flow/routed_image.py
	$(PYTHON) flow/routed_image.py --gds $< --rotate --window 0 1150 64 1536 --width 1200 --output $@

# cluster views, one corner a session
CLUSTER_OWN_VIEWS = $(addprefix $(CLUSTER_BUILD)/views/$(CLUSTER_TOP),.lef .v .sdc .spef _ss.lib)
cluster_top_views: $(CLUSTER_OWN_VIEWS) $(CLUSTER_BUILD)/views/$(CLUSTER_TOP)_tt.lib $(CLUSTER_BUILD)/views/$(CLUSTER_TOP)_ff.lib
$(CLUSTER_OWN_VIEWS) &: $(CLUSTER_BUILD)/6_final.spef flow/cluster/top_views.tcl $(CLUSTER_CONSTRAINTS) constraints/cdr_cluster_func.sdc \
  $(CLUSTER_FINAL_VIEWS)
	$(CLUSTER_FINAL_ENV) VIEW_CORNER=ss $(CLUSTER_OPENROAD_COMMAND) flow/cluster/top_views.tcl 2>&1 | tee $(CLUSTER_BUILD)/logs/6_views_ss.log
$(CLUSTER_BUILD)/views/$(CLUSTER_TOP)_%.lib: $(CLUSTER_BUILD)/6_final.spef flow/cluster/top_views.tcl $(CLUSTER_CONSTRAINTS) \
  constraints/cdr_cluster_func.sdc $(CLUSTER_FINAL_VIEWS)
	$(CLUSTER_FINAL_ENV) VIEW_CORNER=$* $(CLUSTER_OPENROAD_COMMAND) flow/cluster/top_views.tcl 2>&1 | tee $(CLUSTER_BUILD)/logs/6_views_$*.log

# sign-off supply points under the bumps
cluster_bump_sources: signoff/cdr_cluster_bumps.toml
signoff/cdr_cluster_bumps.toml: $(CLUSTER_BUILD)/2_3_pdn.odb flow/cluster/bump_sources.py
	$(CLUSTER_ODB_PYTHON) flow/cluster/bump_sources.py $< $(CLUSTER_BUILD)/reports/2_3_bumps.csv $@

# full sign-off
cluster_signoff: $(CLUSTER_BUILD)/6_final.gds $(CLUSTER_BUILD)/6_final.odb signoff/cdr_cluster_bumps.toml
	signoff run signoff/cdr_cluster.toml -j $(CLUSTER_THREADS) --out $(CLUSTER_BUILD)/signoff_full
