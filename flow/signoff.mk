SIGNOFF_THREADS ?= 8

.PHONY: signoff signoff_tile signoff_cluster signoff_handoff signoff_verdicts

signoff: signoff_tile signoff_cluster signoff_handoff checks signoff_verdicts

# a failing level still lets the next one run, and the verdicts are judged at the end
signoff_tile:
	$(MAKE) LEVEL=cdr_tile gds views routed_image
	-$(SIGNOFF) run signoff/cdr_tile.toml -j $(SIGNOFF_THREADS)

signoff_cluster: signoff_tile
	$(MAKE) cluster_gds cluster_top_views cluster_bump_sources cluster_routed_image
	-$(SIGNOFF) run signoff/cdr_cluster.toml -j $(SIGNOFF_THREADS)

# hand-off views
signoff_handoff: signoff_cluster
	$(MAKE) LEVEL=cdr_tile handoff

signoff_verdicts: signoff_tile signoff_cluster
	@for level in cdr_tile cdr_cluster; do \
	  python3 -c "import json, sys; print('$$level', json.load(open('build/signoff/$$level/report.json'))['verdict'])" || exit 1; \
	done
	@for level in cdr_tile cdr_cluster; do \
	  python3 -c "import json, sys; sys.exit(json.load(open('build/signoff/$$level/report.json'))['verdict'] != 'PASS')" || { echo "$$level is not signed off"; exit 1; }; \
	done
