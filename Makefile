include flow/common/common.mk
include flow/tile/tile.mk
-include flow/engine/engine.mk
include flow/engine/views.mk
include flow/common/signoff.mk
include flow/common/flat.mk
include flow/common/own_checks.mk
include flow/common/scan_shift.mk
include flow/common/handoff.mk
include flow/common/tests.mk

# ENGINE ON EARLY TILE VIEWS
# The engine can be placed before the tile is routed, on an abstract and timing views written
# from the tile's clock-tree database.
TILE_EARLY_VIEWS = $(TILE_BUILD)/early
ENGINE_EARLY_BUILD = build/engine_early

$(TILE_EARLY_VIEWS)/aln_tile.lef: $(TILE_BUILD)/cts.odb flow/tile/early_views.tcl
	mkdir -p $(@D)
	VIEW_CORNER=abstract VIEW_DIR=$(@D) $(OPENROAD) flow/tile/early_views.tcl

$(TILE_EARLY_VIEWS)/aln_tile_%.lib: $(TILE_BUILD)/cts.odb flow/tile/early_views.tcl flow/common/views.tcl constraints/tile_views.sdc
	mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_DIR=$(@D) $(OPENROAD) flow/tile/early_views.tcl

$(TILE_EARLY_VIEWS)/aln_tile_%_early.lib: $(TILE_EARLY_VIEWS)/aln_tile_%.lib
	test -f $@

.PHONY: engine-place-early
engine-place-early: $(TILE_EARLY_VIEWS)/aln_tile.lef $(foreach corner,ss ff,$(TILE_EARLY_VIEWS)/aln_tile_$(corner).lib $(TILE_EARLY_VIEWS)/aln_tile_$(corner)_early.lib)
	$(MAKE) --no-print-directory engine-place ENGINE_BUILD=$(ENGINE_EARLY_BUILD) \
		ENGINE_TILE_LEF=$(TILE_EARLY_VIEWS)/aln_tile.lef \
		ENGINE_TILE_LIB_SS=$(TILE_EARLY_VIEWS)/aln_tile_ss.lib ENGINE_TILE_LIB_FF=$(TILE_EARLY_VIEWS)/aln_tile_ff.lib

# MODEL AND OWN SIMULATIONS
.PHONY: cases model-check model-self-test xcheck
cases:
	python3 model/make_cases.py

model-check:
	python3 model/check_fullmatrix.py

# Breaks one rule of the model at a time; each broken copy must fail the check.
model-self-test:
	python3 model/check_fullmatrix.py --self-test

xcheck:
	scripts/xcheck.sh

# CI
# Each level's makefile adds its own flow checks and early sign-off run to CI_TARGETS. The
# tile is tested through the engine's bench, so its own run needs no bench.
SIGNOFF_OUT ?= build/signoff
.PHONY: ci
ci: model-check xcheck $(CI_TARGETS)
	signoff run signoff/engine.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(SIGNOFF_OUT)/engine_ci
	signoff run signoff/tile.toml --only lock,design -j $(NUM_CORES) --out $(SIGNOFF_OUT)/tile_ci

.PHONY: clean-tile
clean-tile:
	rm -rf $(TILE_BUILD)
