SIGNOFF_THREADS ?= 8
# The cluster's sign-off runs alone at the end of a run, so it takes every core but one.
CLUSTER_SIGNOFF_THREADS ?= 14
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the same runs
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff_tile_views signoff_tile_flow signoff_tile signoff_tile_eco_views signoff_cluster_route \
  signoff_cluster_flow signoff_cluster_products \
  signoff_cluster signoff_handoff signoff_checks signoff_verdicts

signoff: signoff_tile signoff_cluster signoff_handoff signoff_checks signoff_verdicts

# Each level's sign-off report is a file target, so that a run that was stopped takes up again at
# the first stage whose inputs changed. The sign-off reads the level's products and every source
# that its configuration names. A failing level still lets the next one run, and the verdicts are
# judged at the end.
SIGNOFF_SOURCES = $(wildcard designs/*.json constraints/*.sdc rtl/* tb/* sim/* tests/cases/* signoff/*.toml)
TILE_SIGNOFF_REPORT := build/signoff/cdr_tile/report.json
CLUSTER_SIGNOFF_REPORT := build/signoff/cdr_cluster/report.json

# the tile's views from before its trim, which the cluster's flow stages read
signoff_tile_views:
	$(MAKE) LEVEL=cdr_tile flow_views

signoff_tile_flow: signoff_tile_views
	$(MAKE) LEVEL=cdr_tile gds views flow_views routed_image

signoff_tile: signoff_tile_flow
	$(MAKE) $(TILE_SIGNOFF_REPORT)

$(TILE_SIGNOFF_REPORT): $(TILE_BUILD)/1_synth.v $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.gds $(SIGNOFF_SOURCES)
	-$(SIGNOFF) run signoff/cdr_tile.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# The cluster's flow stages up to routing need only the tile's views from before its trim, so under
# make -j 2 they run beside the tile's trim, layout stream and sign-off. The stages on the
# extraction read the final views with the tile's own derate, which wait for the tile's flow. The
# cluster's layout stream and its own views take in the tile's final products. The supply points
# come first, because the tile's sign-off reads them too and would otherwise be taken as stale and
# run again.
signoff_cluster_route: signoff_tile_views
	$(MAKE) cluster_bump_sources cluster_route

signoff_tile_eco_views: signoff_tile_flow
	$(MAKE) LEVEL=cdr_tile views_ocv

signoff_cluster_flow: signoff_cluster_route signoff_tile_eco_views
	$(MAKE) cluster_final

signoff_cluster_products: signoff_cluster_flow signoff_tile_flow
	$(MAKE) cluster_gds cluster_top_views cluster_routed_image

# The cluster's levels check and its power read the tile's own sign-off of the same GDS, so the
# cluster's sign-off waits for the tile's.
signoff_cluster: signoff_cluster_products signoff_tile
	$(MAKE) $(CLUSTER_SIGNOFF_REPORT)

$(CLUSTER_SIGNOFF_REPORT): $(CLUSTER_BUILD)/1_synth.v $(CLUSTER_BUILD)/6_final.odb $(CLUSTER_BUILD)/6_final.gds \
  $(TILE_VIEWS)/cdr_tile.lef $(TILE_VIEWS)/cdr_tile_ss.lib $(TILE_VIEWS)/cdr_tile_tt.lib $(TILE_VIEWS)/cdr_tile_ff.lib \
  $(TILE_BUILD)/6_final.gds $(TILE_SIGNOFF_REPORT) $(SIGNOFF_SOURCES)
	-$(SIGNOFF) run signoff/cdr_cluster.toml -j $(CLUSTER_SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# hand-off views
signoff_handoff: signoff_cluster
	$(MAKE) LEVEL=cdr_tile handoff

# The project's own checks read the sign-off's netlists and parasitics. They are independent of
# each other, so four run at a time, and a failing one lets the others finish.
CHECK_JOBS ?= 4
signoff_checks: signoff_tile signoff_cluster
	$(MAKE) -k -j $(CHECK_JOBS) checks

signoff_verdicts: signoff_tile signoff_cluster signoff_checks
	@for level in cdr_tile cdr_cluster; do \
	  python3 -c "import json, sys; print('$$level', json.load(open('build/signoff/$$level/report.json'))['verdict'])" || exit 1; \
	done
	@for level in cdr_tile cdr_cluster; do \
	  python3 -c "import json, sys; sys.exit(json.load(open('build/signoff/$$level/report.json'))['verdict'] != 'PASS')" || { echo "$$level is not signed off"; exit 1; }; \
	done
