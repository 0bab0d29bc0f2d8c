# OWN CHECKS OF THE TILE
# The tile's clock against its insertion, skew and traceback limits, on the extracted wires.
.PHONY: tile-clock-check tile-clock-bad
tile-clock-check: $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.spef
	CHECK_ODB=$(TILE_BUILD)/final.odb CHECK_SPEF=$(TILE_BUILD)/final.spef $(OPENROAD) scripts/tile_clock.tcl \
		2>&1 | tee $(TILE_BUILD)/logs/tile_clock.log

# A register clocked three buffers late must fail the check. The copy is timed on the placement
# estimate, since its new wires have no extracted parasitics.
tile-clock-bad: $(TILE_BUILD)/final.odb
	CHECK_ODB=$(TILE_BUILD)/final.odb LATE_ODB=$(TILE_BUILD)/late_register.odb $(OPENROAD) scripts/late_register.tcl
	! CHECK_ODB=$(TILE_BUILD)/late_register.odb $(OPENROAD) scripts/tile_clock.tcl

# SIGN-OFF
# Every level from the checkout to GDS and its views, the sign-off command on each level, and
# the project's own checks. A failed step does not stop the others, and the target fails at the
# end if any of them failed. It takes hours, so it stays out of CI.
SIGNOFF_OWN_CHECKS = tile-clock-check scan-shift-tile scan-shift-engine flat-timing views-agree abutment own-checks \
	tile-views-agree abstract-abutment gate-sim-random gate-sim-ones gate-sim-unknown integration-insertion

.PHONY: signoff
signoff:
	$(MAKE) tile tile-views
	$(MAKE) engine engine-views
	status=0; \
	signoff run signoff/tile.toml -j $(NUM_CORES) --record --out build/signoff/tile || status=1; \
	signoff run signoff/engine.toml -j $(NUM_CORES) --record --out build/signoff/engine || status=1; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
		$(MAKE) $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status
