# HAND-OFF
# The views that chip integration takes, collected from the engine's and the tile's build
# folders once their checks pass. HANDOFF_TILE_LIBS can name another folder for the tile's
# Liberty views.
HANDOFF_ENGINE ?= build/engine
HANDOFF_TILE ?= build/tile
HANDOFF_TILE_LIBS ?= $(HANDOFF_TILE)
HANDOFF_DIR ?= build/handoff
HANDOFF_CHECKS ?= build/handoff_checks
HANDOFF_RUN ?=

HANDOFF_CORNERS = ss tt ff
HANDOFF_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
HANDOFF_ENGINE_LIBS = $(foreach corner,$(HANDOFF_CORNERS),aln_engine_$(corner).lib aln_engine_$(corner)_early.lib)
HANDOFF_TILE_LIB_FILES = $(foreach corner,$(HANDOFF_CORNERS),aln_tile_$(corner).lib aln_tile_$(corner)_early.lib)
HANDOFF_INPUTS = $(addprefix $(HANDOFF_ENGINE)/,final.odb final.gds final.v final.spef aln_engine.lef $(HANDOFF_ENGINE_LIBS)) \
	$(addprefix $(HANDOFF_TILE)/,final.odb final.gds final.v final.spef aln_tile.lef) \
	$(addprefix $(HANDOFF_TILE_LIBS)/,$(HANDOFF_TILE_LIB_FILES))
HANDOFF_SDC = constraints/engine_integration_func.sdc constraints/engine_integration_shift.sdc

.PHONY: handoff handoff-inputs handoff-check handoff-engine-views tile-views-agree tile-views-agree-bad \
	abstract-abutment abstract-abutment-bad pin-order-bad integration-insertion integration-insertion-bad

# INPUTS
# Every view must be there before any check runs, and the manifest must name its run.
handoff-inputs:
	@test -n "$(HANDOFF_RUN)" || { echo "handoff: name the run of these databases, as in HANDOFF_RUN=engine-24pe-eco"; exit 1; }
	@missing=0; for file in $(HANDOFF_INPUTS) $(HANDOFF_SDC); do \
		test -s $$file || { echo "handoff: missing $$file"; missing=1; }; \
	done; test $$missing = 0

# ENGINE VIEWS
# The engine's own checks run on links to the release files in a folder of their own. Every
# link is marked old, so that make never rebuilds a view, nor writes into the release folder.
HANDOFF_ENGINE_STAGE = $(HANDOFF_CHECKS)/engine
HANDOFF_STAGED = final.odb final.spef $(HANDOFF_ENGINE_LIBS)

handoff-engine-views: handoff-inputs
	rm -rf $(HANDOFF_ENGINE_STAGE)
	mkdir -p $(HANDOFF_ENGINE_STAGE)/logs
	for file in $(HANDOFF_STAGED); do ln -s $(abspath $(HANDOFF_ENGINE))/$$file $(HANDOFF_ENGINE_STAGE)/$$file; done
	$(MAKE) --no-print-directory views-agree abutment ENGINE_BUILD=$(HANDOFF_ENGINE_STAGE) \
		ENGINE_TILE_LEF=$(HANDOFF_TILE)/aln_tile.lef \
		ENGINE_TILE_LIB_SS=$(HANDOFF_TILE_LIBS)/aln_tile_ss.lib ENGINE_TILE_LIB_TT=$(HANDOFF_TILE_LIBS)/aln_tile_tt.lib \
		ENGINE_TILE_LIB_FF=$(HANDOFF_TILE_LIBS)/aln_tile_ff.lib \
		$(addprefix -o $(HANDOFF_ENGINE_STAGE)/,$(HANDOFF_STAGED))

# TILE VIEWS
# The tile's models must give the routed tile's port slacks within 10 ps at every corner. The
# FF model in place of the SS one must be refused.
HANDOFF_TILE_PAIRS = $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_TILE_LIBS)/aln_tile_$(corner).lib)

tile-views-agree:
	mkdir -p $(HANDOFF_CHECKS)
	TILE_BUILD=$(HANDOFF_TILE) AGREE_DIR=$(HANDOFF_CHECKS)/tile_views_agree \
		tclsh scripts/views_agree.tcl -level tile -threads $(NUM_CORES) $(HANDOFF_TILE_PAIRS) 2>&1 \
		| tee $(HANDOFF_CHECKS)/tile_views_agree.log

tile-views-agree-bad:
	mkdir -p $(HANDOFF_CHECKS)
	! TILE_BUILD=$(HANDOFF_TILE) AGREE_DIR=$(HANDOFF_CHECKS)/tile_views_agree_bad \
		tclsh scripts/views_agree.tcl -level tile -threads $(NUM_CORES) ss=$(HANDOFF_TILE_LIBS)/aln_tile_ff.lib 2>&1 \
		| tee $(HANDOFF_CHECKS)/tile_views_agree_bad.log
	grep -q "differ by more than" $(HANDOFF_CHECKS)/tile_views_agree_bad.log

# ABSTRACTS
# Each abstract must carry pin shapes, obstructions and supply pins, and two instances placed
# side by side must meet pin for pin where their outlines touch (the engine's rings, the
# tile's chain).
abstract-abutment:
	mkdir -p $(HANDOFF_CHECKS)
	{ $(OPENROAD_PYTHON) scripts/abstract_abutment.py --tech $(HANDOFF_TECH_LEF) $(HANDOFF_ENGINE)/aln_engine.lef \
		&& $(OPENROAD_PYTHON) scripts/abstract_abutment.py --tech $(HANDOFF_TECH_LEF) $(HANDOFF_TILE)/aln_tile.lef; } 2>&1 \
		| tee $(HANDOFF_CHECKS)/abstract_abutment.log

# Copies of the engine's abstract with one ring output moved by one M4 track, without its
# obstructions and without its power pin.
HANDOFF_BAD = $(HANDOFF_CHECKS)/bad
abstract-abutment-bad:
	mkdir -p $(HANDOFF_BAD)
	awk '/^  PIN feed_out_data\[5\]$$/ {pin = 1} pin && $$1 == "RECT" {$$3 += 0.048; $$5 += 0.048; pin = 0} {print}' \
		$(HANDOFF_ENGINE)/aln_engine.lef > $(HANDOFF_BAD)/shifted.lef
	! $(OPENROAD_PYTHON) scripts/abstract_abutment.py --tech $(HANDOFF_TECH_LEF) $(HANDOFF_BAD)/shifted.lef 2>&1 \
		| tee $(HANDOFF_BAD)/shifted.log
	grep -q "feed_out_data\[5\] at M4 .* faces feed_in_data\[5\]" $(HANDOFF_BAD)/shifted.log
	awk '/^  OBS$$/ {skip = 1} !skip {print} skip && /^  END$$/ {skip = 0}' \
		$(HANDOFF_ENGINE)/aln_engine.lef > $(HANDOFF_BAD)/no_obstructions.lef
	! $(OPENROAD_PYTHON) scripts/abstract_abutment.py --tech $(HANDOFF_TECH_LEF) $(HANDOFF_BAD)/no_obstructions.lef 2>&1 \
		| tee $(HANDOFF_BAD)/no_obstructions.log
	grep -q "has no obstructions" $(HANDOFF_BAD)/no_obstructions.log
	awk '/^  PIN VDD$$/ {skip = 1} !skip {print} skip && /^  END VDD$$/ {skip = 0}' \
		$(HANDOFF_ENGINE)/aln_engine.lef > $(HANDOFF_BAD)/no_power.lef
	! $(OPENROAD_PYTHON) scripts/abstract_abutment.py --tech $(HANDOFF_TECH_LEF) $(HANDOFF_BAD)/no_power.lef 2>&1 \
		| tee $(HANDOFF_BAD)/no_power.log
	grep -q "has no power pin" $(HANDOFF_BAD)/no_power.log

# The floorplan database has no pins placed yet, and the pin order must refuse it.
pin-order-bad:
	mkdir -p $(HANDOFF_BAD)
	! $(OPENROAD_PYTHON) scripts/pin_order.py $(HANDOFF_TILE)/floorplan.odb $(HANDOFF_BAD)/pins.txt 2>&1 \
		| tee $(HANDOFF_BAD)/pins.log
	grep -q "has no placed shape" $(HANDOFF_BAD)/pins.log

# INTEGRATION SDC
# The insertion table of both integration SDCs must give the released engine's mean clock
# arrivals (make clock-figures) at every corner. A copy with one figure 1 ps off must fail.
HANDOFF_CLOCK_FIGURES = $(HANDOFF_ENGINE)/clock_figures
integration-insertion:
	mkdir -p $(HANDOFF_CHECKS)
	$(MAKE) --no-print-directory clock-figures ENGINE_BUILD=$(HANDOFF_ENGINE) \
		ENGINE_TILE_LIB_SS=$(HANDOFF_TILE_LIBS)/aln_tile_ss.lib ENGINE_TILE_LIB_TT=$(HANDOFF_TILE_LIBS)/aln_tile_tt.lib \
		ENGINE_TILE_LIB_FF=$(HANDOFF_TILE_LIBS)/aln_tile_ff.lib
	python3 scripts/integration_insertion.py $(HANDOFF_CLOCK_FIGURES) $(HANDOFF_SDC) 2>&1 \
		| tee $(HANDOFF_CHECKS)/integration_insertion.log

integration-insertion-bad:
	mkdir -p $(HANDOFF_BAD)
	awk '/^  tt \{clk / {$$3 += 1.0} {print}' constraints/engine_integration_func.sdc > $(HANDOFF_BAD)/func_off.sdc
	! python3 scripts/integration_insertion.py $(HANDOFF_CLOCK_FIGURES) $(HANDOFF_BAD)/func_off.sdc 2>&1 \
		| tee $(HANDOFF_BAD)/integration_insertion.log
	grep -q "tt clk .* DIFFERS" $(HANDOFF_BAD)/integration_insertion.log

handoff-check: handoff-inputs
	$(MAKE) --no-print-directory handoff-engine-views tile-views-agree abstract-abutment integration-insertion

# COLLECTION
# Files are renamed after their design. The manifest names the commit, whether the checkout
# differed from it, the run and the source folders, and gives every file's size and SHA-256.
handoff: handoff-check
	rm -rf $(HANDOFF_DIR)/engine $(HANDOFF_DIR)/tile $(HANDOFF_DIR)/checks $(HANDOFF_DIR)/MANIFEST.txt
	mkdir -p $(HANDOFF_DIR)/engine $(HANDOFF_DIR)/tile $(HANDOFF_DIR)/checks
	cp $(HANDOFF_ENGINE)/final.gds $(HANDOFF_DIR)/engine/aln_engine.gds
	cp $(HANDOFF_ENGINE)/final.v $(HANDOFF_DIR)/engine/aln_engine.v
	cp $(HANDOFF_ENGINE)/final.spef $(HANDOFF_DIR)/engine/aln_engine.spef
	cp $(HANDOFF_ENGINE)/aln_engine.lef $(addprefix $(HANDOFF_ENGINE)/,$(HANDOFF_ENGINE_LIBS)) $(HANDOFF_DIR)/engine/
	cp constraints/engine_integration_func.sdc $(HANDOFF_DIR)/engine/aln_engine_func.sdc
	cp constraints/engine_integration_shift.sdc $(HANDOFF_DIR)/engine/aln_engine_shift.sdc
	$(OPENROAD_PYTHON) scripts/pin_order.py $(HANDOFF_ENGINE)/final.odb $(HANDOFF_DIR)/engine/aln_engine_pins.txt
	cp $(HANDOFF_TILE)/final.gds $(HANDOFF_DIR)/tile/aln_tile.gds
	cp $(HANDOFF_TILE)/final.v $(HANDOFF_DIR)/tile/aln_tile.v
	cp $(HANDOFF_TILE)/final.spef $(HANDOFF_DIR)/tile/aln_tile.spef
	cp $(HANDOFF_TILE)/aln_tile.lef $(addprefix $(HANDOFF_TILE_LIBS)/,$(HANDOFF_TILE_LIB_FILES)) $(HANDOFF_DIR)/tile/
	$(OPENROAD_PYTHON) scripts/pin_order.py $(HANDOFF_TILE)/final.odb $(HANDOFF_DIR)/tile/aln_tile_pins.txt
	cp $(HANDOFF_ENGINE_STAGE)/logs/views_agree.log $(HANDOFF_ENGINE_STAGE)/logs/abutment.log \
		$(HANDOFF_CHECKS)/tile_views_agree.log $(HANDOFF_CHECKS)/abstract_abutment.log \
		$(HANDOFF_CHECKS)/integration_insertion.log $(HANDOFF_DIR)/checks/
	{ echo "# Hand-off of aln_engine and aln_tile, generated by make handoff"; \
	  echo "run     $(HANDOFF_RUN)"; \
	  echo "commit  $$(git rev-parse HEAD)"; \
	  echo "tree    $$(test -z "$$(git status --porcelain)" && echo clean || echo "dirty (differs from the commit)")"; \
	  echo "engine  $(HANDOFF_ENGINE)"; \
	  echo "tile    $(HANDOFF_TILE), Liberty from $(HANDOFF_TILE_LIBS)"; \
	  echo; \
	  cd $(HANDOFF_DIR) && find engine tile checks -type f | sort | while read -r file; do \
		printf "%12d  %s  %s\n" "$$(stat -c %s "$$file")" "$$(sha256sum "$$file" | cut -d ' ' -f 1)" "$$file"; \
	  done; } > $(HANDOFF_DIR)/MANIFEST.txt
	cat $(HANDOFF_DIR)/MANIFEST.txt
