HANDOFF := build/handoff
HANDOFF_TILE := $(HANDOFF)/cdr_tile
HANDOFF_CLUSTER := $(HANDOFF)/$(CLUSTER_TOP)
HANDOFF_THREADS := 2
HANDOFF_OPENROAD = openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_MODES := func shift
SPEF_CORNERS := ss tt ff

.PHONY: handoff
handoff: $(HANDOFF)/MANIFEST

# tile products, from the tile's own rules
# the final stage writes its netlist and parasitics after the database, so they hang on it.
$(TILE_BUILD)/6_final.v $(TILE_BUILD)/6_final.spef: $(TILE_BUILD)/6_final.odb ;

HANDOFF_TILE_COPIES := $(addprefix $(HANDOFF_TILE)/cdr_tile,.odb .gds .lef .v _ss.lib _tt.lib _ff.lib) \
  $(foreach corner,$(SPEF_CORNERS),$(HANDOFF_TILE)/cdr_tile_$(corner).spef)
$(HANDOFF_TILE)/cdr_tile.odb: $(TILE_BUILD)/6_final.odb
$(HANDOFF_TILE)/cdr_tile.gds: $(TILE_BUILD)/6_final.gds
$(HANDOFF_TILE)/cdr_tile.lef: $(TILE_VIEWS)/cdr_tile.lef
$(HANDOFF_TILE)/cdr_tile.v: $(TILE_BUILD)/6_final.v
$(HANDOFF_TILE)/cdr_tile_ss.lib: $(TILE_VIEWS)/cdr_tile_ss.lib
$(HANDOFF_TILE)/cdr_tile_tt.lib: $(TILE_VIEWS)/cdr_tile_tt.lib
$(HANDOFF_TILE)/cdr_tile_ff.lib: $(TILE_VIEWS)/cdr_tile_ff.lib
$(foreach corner,$(SPEF_CORNERS),$(HANDOFF_TILE)/cdr_tile_$(corner).spef): $(TILE_BUILD)/6_final.spef

# cluster products
HANDOFF_CLUSTER_COPIES := $(addprefix $(HANDOFF_CLUSTER)/$(CLUSTER_TOP),.odb .gds .lef .v _ss.lib _tt.lib _ff.lib) \
  $(foreach corner,$(SPEF_CORNERS),$(HANDOFF_CLUSTER)/$(CLUSTER_TOP)_$(corner).spef)
$(HANDOFF_CLUSTER)/$(CLUSTER_TOP).odb: $(CLUSTER_BUILD)/6_final.odb
$(HANDOFF_CLUSTER)/$(CLUSTER_TOP).gds: $(CLUSTER_BUILD)/6_final.gds
$(HANDOFF_CLUSTER)/$(CLUSTER_TOP).lef: $(CLUSTER_BUILD)/views/$(CLUSTER_TOP).lef
$(HANDOFF_CLUSTER)/$(CLUSTER_TOP).v: $(CLUSTER_BUILD)/views/$(CLUSTER_TOP).v
$(HANDOFF_CLUSTER)/$(CLUSTER_TOP)_ss.lib: $(CLUSTER_BUILD)/views/$(CLUSTER_TOP)_ss.lib
$(HANDOFF_CLUSTER)/$(CLUSTER_TOP)_tt.lib: $(CLUSTER_BUILD)/views/$(CLUSTER_TOP)_tt.lib
$(HANDOFF_CLUSTER)/$(CLUSTER_TOP)_ff.lib: $(CLUSTER_BUILD)/views/$(CLUSTER_TOP)_ff.lib
$(foreach corner,$(SPEF_CORNERS),$(HANDOFF_CLUSTER)/$(CLUSTER_TOP)_$(corner).spef): $(CLUSTER_BUILD)/6_final.spef

# copies
# the kit has one set of extraction rules, so one extraction serves as the SPEF of every corner.
# The sign-off's per-corner parasitics differ from it in the date line only.
$(HANDOFF_TILE_COPIES) $(HANDOFF_CLUSTER_COPIES):
	mkdir -p $(@D)
	cp $< $@

# constraints of each mode
# the port budgets are written against the register nearest the mean arrival of the routed tree.
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TILE)/cdr_tile_$(mode).sdc $(HANDOFF_CLUSTER)/$(CLUSTER_TOP)_$(mode).sdc)
$(HANDOFF)/logs:
	mkdir -p $@

$(HANDOFF_TILE)/cdr_tile_%.sdc: $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.spef flow/handoff_sdc.tcl \
  constraints/cdr_tile.sdc constraints/cdr_tile_%.sdc | $(HANDOFF)/logs
	mkdir -p $(@D)
	LEVEL=cdr_tile TOP=cdr_tile BUILD_DIR=$(TILE_BUILD) THREADS=$(HANDOFF_THREADS) HANDOFF_MODE=$* HANDOFF_SDC=$@ \
	  $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee $(HANDOFF)/logs/cdr_tile_$*_sdc.log

$(HANDOFF_CLUSTER)/$(CLUSTER_TOP)_%.sdc: $(CLUSTER_BUILD)/6_final.odb $(CLUSTER_BUILD)/6_final.spef flow/handoff_sdc.tcl \
  constraints/cdr_cluster.sdc constraints/cdr_cluster_%.sdc $(CLUSTER_FINAL_VIEWS) | $(HANDOFF)/logs
	mkdir -p $(@D)
	$(CLUSTER_FINAL_ENV) THREADS=$(HANDOFF_THREADS) HANDOFF_MODE=$* HANDOFF_SDC=$@ \
	  $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee $(HANDOFF)/logs/$(CLUSTER_TOP)_$*_sdc.log

# file list with sizes and checksums
HANDOFF_FILES := $(HANDOFF_TILE_COPIES) $(HANDOFF_CLUSTER_COPIES) $(HANDOFF_SDC)
$(HANDOFF)/MANIFEST: $(HANDOFF_FILES)
	cd $(HANDOFF) && { \
	  printf 'file\tbytes\tsha256\n'; \
	  for file in $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)); do \
	    printf '%s\t%s\t%s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1); \
	  done; \
	} > MANIFEST
	cat $@
