# The tile's typical view, for the engine's TT model.
ENGINE_TILE_LIB_TT ?= $(TILE_BUILD)/aln_tile_tt.lib
export ENGINE_TILE_LIB_TT

ENGINE_VIEWS_COMMON = flow/engine/settings.tcl flow/engine/macros.tcl flow/common/libraries.tcl \
	flow/common/constraints.tcl flow/common/views.tcl
ENGINE_MODELS = $(foreach corner,ss tt ff,\
	$(ENGINE_BUILD)/aln_engine_$(corner).lib $(ENGINE_BUILD)/aln_engine_$(corner)_early.lib)
ENGINE_MODEL_PAIRS = $(foreach corner,ss tt ff,$(corner)=$(ENGINE_BUILD)/aln_engine_$(corner).lib)

# VIEWS
$(ENGINE_BUILD)/final.spef: $(ENGINE_BUILD)/final.odb flow/engine/extract.tcl
	mkdir -p $(ENGINE_BUILD)/logs
	$(OPENROAD) flow/engine/extract.tcl 2>&1 | tee $(ENGINE_BUILD)/logs/extract.log

$(ENGINE_BUILD)/aln_engine.lef: $(ENGINE_BUILD)/final.odb flow/engine/abstract.tcl
	mkdir -p $(ENGINE_BUILD)/logs
	$(OPENROAD) flow/engine/abstract.tcl 2>&1 | tee $(ENGINE_BUILD)/logs/abstract.log

# Each corner's timing model is written in a session with only that corner loaded, on the
# tile's view of the same corner. The same session writes the early model for hold, and the
# late one last.
$(ENGINE_BUILD)/aln_engine_ss.lib: $(ENGINE_TILE_LIB_SS)
$(ENGINE_BUILD)/aln_engine_tt.lib: $(ENGINE_TILE_LIB_TT)
$(ENGINE_BUILD)/aln_engine_ff.lib: $(ENGINE_TILE_LIB_FF)
$(ENGINE_BUILD)/aln_engine_%.lib: $(ENGINE_BUILD)/final.spef flow/engine/views.tcl \
		constraints/engine_views.sdc $(ENGINE_VIEWS_COMMON)
	VIEW_CORNER=$* $(OPENROAD) flow/engine/views.tcl 2>&1 | tee $(ENGINE_BUILD)/logs/views_$*.log

$(ENGINE_BUILD)/aln_engine_%_early.lib: $(ENGINE_BUILD)/aln_engine_%.lib
	test -f $@

# CHECKS
# The models must give the routed engine's port slacks within 10 ps at every corner, and two
# engines timed from them must close both rings.
views-agree: $(ENGINE_MODELS) $(ENGINE_BUILD)/final.spef scripts/views_agree.tcl $(ENGINE_SDC)
	tclsh scripts/views_agree.tcl -level engine -threads $(NUM_CORES) $(ENGINE_MODEL_PAIRS) 2>&1 \
		| tee $(ENGINE_BUILD)/logs/views_agree.log

abutment: $(ENGINE_MODELS) scripts/abutment.tcl constraints/derates.tcl
	ABUTMENT_MODELS="$(ENGINE_MODEL_PAIRS)" \
		sta -threads $(NUM_CORES) -no_init -exit scripts/abutment.tcl 2>&1 | tee $(ENGINE_BUILD)/logs/abutment.log

# The FF model in place of the SS one must be refused.
views-agree-bad: $(ENGINE_MODELS) $(ENGINE_BUILD)/final.spef scripts/views_agree.tcl $(ENGINE_SDC)
	! tclsh scripts/views_agree.tcl -level engine -threads $(NUM_CORES) ss=$(ENGINE_BUILD)/aln_engine_ff.lib 2>&1 \
		| tee $(ENGINE_BUILD)/logs/views_agree_bad.log
	grep -q "differ by more than" $(ENGINE_BUILD)/logs/views_agree_bad.log

# One clock-to-output arc of the SS model raised by a period must fail setup on its ring net.
abutment-bad: $(ENGINE_MODELS) scripts/abutment.tcl constraints/derates.tcl
	! ABUTMENT_MODELS="$(ENGINE_MODEL_PAIRS)" ABUTMENT_RAISE="feed_out_data[0] 1111" \
		sta -threads $(NUM_CORES) -no_init -exit scripts/abutment.tcl 2>&1 | tee $(ENGINE_BUILD)/logs/abutment_bad.log
	grep -q "^ss .*setup .*-.*east/feed_in_data\[0\]" $(ENGINE_BUILD)/logs/abutment_bad.log

# TARGETS
.PHONY: engine-views views-agree views-agree-bad abutment abutment-bad
engine-views: $(ENGINE_BUILD)/aln_engine.lef $(ENGINE_MODELS)

# CLOCK FIGURES FOR INTEGRATION
# The engine's clock arrivals at each corner (registers, tile and SRAM clock pins, ring input
# registers), on the final netlist and wires with the tiles by their views, one corner a
# session. The integration SDC's insertion table and the integration notes take them from here.
ENGINE_CLOCK_FIGURES = $(foreach corner,ss tt ff,$(ENGINE_BUILD)/clock_figures/$(corner).txt)
$(ENGINE_BUILD)/clock_figures/ss.txt: $(ENGINE_TILE_LIB_SS)
$(ENGINE_BUILD)/clock_figures/tt.txt: $(ENGINE_TILE_LIB_TT)
$(ENGINE_BUILD)/clock_figures/ff.txt: $(ENGINE_TILE_LIB_FF)
$(ENGINE_BUILD)/clock_figures/%.txt: $(ENGINE_BUILD)/final.v $(ENGINE_BUILD)/final.spef scripts/clock_figures.tcl \
		flow/common/libraries.tcl flow/common/sta_libraries.tcl constraints/engine_func.sdc constraints/engine_ports.tcl \
		constraints/derates.tcl
	mkdir -p $(@D) $(ENGINE_BUILD)/logs
	CLOCK_CORNER=$* CLOCK_DIR=$(@D) CLOCK_TILE_LIB=$(word 1,$(filter %_$*.lib,$^)) \
		sta -threads $(NUM_CORES) -no_init -no_splash -exit scripts/clock_figures.tcl 2>&1 \
		| tee $(ENGINE_BUILD)/logs/clock_figures_$*.log

.PHONY: clock-figures
clock-figures: $(ENGINE_CLOCK_FIGURES)
	cat $^

# RING PORTS AT THE CHIP'S BUDGET
# The engine's models under the integration SDC, one corner a session, for the integration
# notes. The wrapper around the model is the one that make views-agree writes.
.PHONY: integration-ports
integration-ports: $(ENGINE_MODELS) scripts/integration_ports.tcl constraints/engine_integration_func.sdc
	for corner in ss tt ff; do \
		PORTS_CORNER=$$corner PORTS_LIB=$(ENGINE_BUILD)/aln_engine_$$corner.lib \
		PORTS_WRAPPER=$(ENGINE_BUILD)/views_agree/aln_engine_model.v \
		sta -no_init -no_splash -exit scripts/integration_ports.tcl || exit 1; \
	done 2>&1 | tee $(ENGINE_BUILD)/logs/integration_ports.log
