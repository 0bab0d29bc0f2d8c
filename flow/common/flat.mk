# FLAT TIMING
# The engine is timed flat in OpenSTA on both levels' final netlists and extracted wires, one
# corner a session: setup at SS, hold at FF.
ENGINE_BUILD ?= build/engine
TILE_BUILD ?= build/tile
FLAT_BUILD = build/flat
FLAT_STA = sta -threads 2 -no_init -no_splash -exit
FLAT_INPUTS = $(ENGINE_BUILD)/final.v $(ENGINE_BUILD)/final.spef $(TILE_BUILD)/final.v $(TILE_BUILD)/final.spef
FLAT_SOURCES = scripts/flat_timing.tcl flow/common/libraries.tcl flow/common/sta_libraries.tcl constraints/engine_func.sdc \
	constraints/engine_ports.tcl constraints/engine_crossings.tcl constraints/derates.tcl

# The options of a development run are cleared, so that these reports always rest on both SPEFs.
FLAT_RUN = env -u FLAT_ESTIMATE -u FLAT_SKIP_TILE_SPEF \
	FLAT_ENGINE_NETLIST=$(ENGINE_BUILD)/final.v FLAT_ENGINE_SPEF=$(ENGINE_BUILD)/final.spef \
	FLAT_TILE_NETLIST=$(TILE_BUILD)/final.v FLAT_TILE_SPEF=$(TILE_BUILD)/final.spef

$(FLAT_BUILD)/%.rpt $(FLAT_BUILD)/%.summary: $(FLAT_INPUTS) $(FLAT_SOURCES)
	mkdir -p $(FLAT_BUILD)
	$(FLAT_RUN) FLAT_CORNER=$* FLAT_DIR=$(FLAT_BUILD) $(FLAT_STA) scripts/flat_timing.tcl 2>&1 | tee $(FLAT_BUILD)/$*.log

$(FLAT_BUILD)/summary.txt: $(FLAT_BUILD)/ss.summary $(FLAT_BUILD)/ff.summary
	! grep -q ESTIMATE $^
	{ echo "Flat timing of aln_engine, written by scripts/flat_timing.tcl (make flat-timing)"; cat $^; } > $@

.PHONY: flat-timing flat-timing-bad flat-timing-estimate
flat-timing: $(FLAT_BUILD)/summary.txt
	cat $<
	! grep -q MISS $<

# One tile instance is left without its SPEF, and the run must stop on the open nets.
flat-timing-bad: $(FLAT_INPUTS) $(FLAT_SOURCES)
	mkdir -p $(FLAT_BUILD)/bad
	! $(FLAT_RUN) FLAT_SKIP_TILE_SPEF=7 FLAT_CORNER=ss FLAT_DIR=$(FLAT_BUILD)/bad $(FLAT_STA) scripts/flat_timing.tcl \
		> $(FLAT_BUILD)/bad/ss.log 2>&1
	grep -E '^tiles\[7\]\.tile: [1-9][0-9]* drivers without parasitics' $(FLAT_BUILD)/bad/ss.log

# Before the engine is routed: its nets carry no parasitics, and the reports say so.
FLAT_ESTIMATE_NETLIST ?= $(ENGINE_BUILD)/synth.v
flat-timing-estimate: $(TILE_BUILD)/final.v $(TILE_BUILD)/final.spef $(FLAT_SOURCES)
	mkdir -p $(FLAT_BUILD)/estimate
	for corner in ss ff; do \
		FLAT_ESTIMATE=1 FLAT_CORNER=$$corner FLAT_DIR=$(FLAT_BUILD)/estimate FLAT_ENGINE_NETLIST=$(FLAT_ESTIMATE_NETLIST) \
			FLAT_TILE_NETLIST=$(TILE_BUILD)/final.v FLAT_TILE_SPEF=$(TILE_BUILD)/final.spef \
			$(FLAT_STA) scripts/flat_timing.tcl 2>&1 | tee $(FLAT_BUILD)/estimate/$$corner.log || exit 1; \
	done
