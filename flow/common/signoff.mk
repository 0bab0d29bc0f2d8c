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

# OWN CHECKS OF THE ENGINE
# No timing path from rst_n may end at a ring output register, on the synthesized netlist.
RING_RESET_STA = sta -threads 2 -no_init -no_splash -exit
RING_RESET_BUILD ?= build/ringreset
.PHONY: ring-reset-timing ring-reset-timing-bad
ring-reset-timing: $(ENGINE_BUILD)/synth.v scripts/ring_reset_timing.tcl flow/common/sta_libraries.tcl
	mkdir -p $(ENGINE_BUILD)/logs
	RING_NETLIST=$< $(RING_RESET_STA) scripts/ring_reset_timing.tcl 2>&1 | tee $(ENGINE_BUILD)/logs/ring_reset_timing.log

# The engine of commit aa4dafb, whose stations decided on a reset that asserts with the pin, must fail, and so
# must a run without a netlist. A file is rewritten only when it changed, so the synthesis is not repeated.
RING_RESET_OLD = $(RING_RESET_BUILD)/old
RING_RESET_COMMIT = aa4dafb
ring-reset-timing-bad: scripts/ring_reset_timing.tcl flow/common/sta_libraries.tcl
	mkdir -p $(RING_RESET_OLD)/logs
	files=$$(git show $(RING_RESET_COMMIT):designs/engine.json | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))') || exit 1; \
	rtl=; \
	for file in $$files; do \
		copy=$(RING_RESET_OLD)/$$(basename $$file); \
		git show $(RING_RESET_COMMIT):$$file > $$copy.new || exit 1; \
		if cmp -s $$copy.new $$copy; then rm $$copy.new; else mv $$copy.new $$copy; fi; \
		rtl="$$rtl $$copy"; \
	done; \
	$(MAKE) --no-print-directory $(RING_RESET_OLD)/synth.v ENGINE_BUILD=$(RING_RESET_OLD) ENGINE_RTL="$$rtl"
	! RING_NETLIST=$(RING_RESET_OLD)/synth.v $(RING_RESET_STA) scripts/ring_reset_timing.tcl > $(RING_RESET_OLD)/logs/ring_reset_timing.log 2>&1
	cat $(RING_RESET_OLD)/logs/ring_reset_timing.log
	grep -q '^FAIL ring_reset_timing: [1-9][0-9]* timing paths from rst_n end at ring output registers' $(RING_RESET_OLD)/logs/ring_reset_timing.log
	! RING_NETLIST=$(RING_RESET_OLD)/missing.v $(RING_RESET_STA) scripts/ring_reset_timing.tcl > $(RING_RESET_OLD)/logs/ring_reset_missing.log 2>&1
	grep -q '^FAIL ring_reset_timing: no netlist' $(RING_RESET_OLD)/logs/ring_reset_missing.log
	@echo "ring-reset-timing-bad: the stations' old reset path and the missing netlist were caught"

# SIGN-OFF
# Every level from the checkout to GDS and its views, the sign-off command on each level, and
# the project's own checks. A failed step does not stop the others, and the target fails at the
# end if any of them failed. It takes hours, so it stays out of CI.
SIGNOFF_OWN_CHECKS = tile-clock-check scan-shift-tile scan-shift-engine flat-timing views-agree abutment own-checks \
	tile-views-agree abstract-abutment gate-sim-random gate-sim-ones gate-sim-unknown integration-insertion ring-reset-timing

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
