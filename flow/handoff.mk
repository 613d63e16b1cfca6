# hand-off of the base revision to chip integration: each level's routed database, DEF, GDS, netlist and
# extracted parasitics, the slice's abstract and timing views of its routed layout (SS, TT and FF, each written
# in a session of its own from constraints without a driving cell on the clock), and the constraints of both
# modes, copied from the build with a manifest of their checksums. The kit's extraction rules are typical only,
# so one parasitics file serves every corner, as at sign-off. Generated files are never committed.
HANDOFF := build/handoff/base
.PHONY: handoff

handoff: $(SLICE)/final.odb $(SLICE)/final.spef $(SLICE_ROUTED_VIEWS) $(TOP)/final.odb $(TOP)/final.spef
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/vrf_slice $(HANDOFF)/vrf_top
	for level in vrf_slice vrf_top; do \
	  for kind in odb def gds v spef; do cp build/$$level/final.$$kind $(HANDOFF)/$$level/$$level.$$kind || exit 1; done; \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF)/$$level/ || exit 1; \
	done
	cp $(SLICE_ROUTED_VIEWS) $(HANDOFF)/vrf_slice/
	cd $(HANDOFF) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
	@echo "hand-off in $(HANDOFF): $$(wc -l < $(HANDOFF)/MANIFEST) files"
