ENGINE_BUILD ?= build/engine
ENGINE_RTL ?= $(if $(wildcard designs/engine.json),\
	$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/engine.json"))["files"]))'),\
	$(sort $(wildcard rtl/*.sv)))
ENGINE_SDC ?= constraints/engine_func.sdc
ENGINE_SHIFT_SDC ?= constraints/engine_shift.sdc

# The tile's abstract and timing views, one Liberty file a corner.
ENGINE_TILE_LEF ?= $(TILE_BUILD)/aln_tile.lef
ENGINE_TILE_LIB_SS ?= $(TILE_BUILD)/aln_tile_ss.lib
ENGINE_TILE_LIB_FF ?= $(TILE_BUILD)/aln_tile_ff.lib
TILE_CLOCK ?= $(TILE_BUILD)/reports/final/clock.tcl
export ENGINE_BUILD ENGINE_SDC TILE_CLOCK ENGINE_TILE_LEF ENGINE_TILE_LIB_SS ENGINE_TILE_LIB_FF

# SYNTHESIS
# Only the netlist is taken from ORFS: its database step would need the tile's
# abstract, which the floorplan reads instead. ORFS does not track the hook, so
# every run starts clean.
ENGINE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/engine/config.mk WORK_HOME=$(CURDIR)/$(ENGINE_BUILD)/orfs \
	PROJECT_ROOT=$(CURDIR) ENGINE_RTL="$(ENGINE_RTL)" ENGINE_SDC=$(ENGINE_SDC) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)"
ENGINE_NETLIST = $(CURDIR)/$(ENGINE_BUILD)/orfs/results/asap7/engine/base/1_2_yosys.v

$(ENGINE_BUILD)/synth.v: $(ENGINE_RTL) $(ENGINE_SDC) flow/engine/config.mk flow/engine/synth_canonicalize.tcl \
		flow/common/orfs.mk flow/common/common.mk
	mkdir -p $(ENGINE_BUILD)/logs
	$(ENGINE_ORFS) clean_synth
	$(ENGINE_ORFS) $(ENGINE_NETLIST) 2>&1 | tee $(ENGINE_BUILD)/logs/synth.log
	cp $(ENGINE_NETLIST) $@
	grep -A3 "Chip area" $(ENGINE_BUILD)/orfs/reports/asap7/engine/base/synth_stat.txt || true

# OWN STAGES
# Each stage reads the database of the one before, so any of them can be run again alone.
ENGINE_STAGES = floorplan pdn pins scan global_place stitch resize detail_place \
	clock_registers cts global_route detail_route eco eco_retime eco_flavour final
ENGINE_COMMON = flow/engine/settings.tcl flow/engine/macros.tcl flow/engine/query.tcl flow/common/libraries.tcl \
	flow/common/constraints.tcl flow/common/optimization.tcl flow/common/supplies.tcl \
	flow/common/checks.tcl flow/common/scan.tcl flow/common/stages.tcl $(ENGINE_SDC)

ENGINE_TILE_LIBS = $(foreach lib,$(ENGINE_TILE_LIB_SS) $(ENGINE_TILE_LIB_FF),$(lib) $(basename $(lib))_early.lib)

$(ENGINE_BUILD)/floorplan.odb: $(ENGINE_BUILD)/synth.v $(ENGINE_TILE_LEF) $(ENGINE_TILE_LIBS)
$(ENGINE_BUILD)/pdn.odb: $(ENGINE_BUILD)/floorplan.odb
$(ENGINE_BUILD)/pins.odb: $(ENGINE_BUILD)/pdn.odb
$(ENGINE_BUILD)/scan.odb: $(ENGINE_BUILD)/pins.odb
$(ENGINE_BUILD)/global_place.odb: $(ENGINE_BUILD)/scan.odb
$(ENGINE_BUILD)/stitch.odb: $(ENGINE_BUILD)/global_place.odb
$(ENGINE_BUILD)/resize.odb: $(ENGINE_BUILD)/stitch.odb
$(ENGINE_BUILD)/detail_place.odb: $(ENGINE_BUILD)/resize.odb
$(ENGINE_BUILD)/clock_registers.odb: $(ENGINE_BUILD)/detail_place.odb flow/engine/clock_arrivals.tcl $(TILE_BUILD)/reports/final/timing.rpt
$(ENGINE_BUILD)/cts.odb: $(ENGINE_BUILD)/clock_registers.odb flow/engine/clock_arrivals.tcl $(TILE_BUILD)/reports/final/timing.rpt
$(ENGINE_BUILD)/global_route.odb: $(ENGINE_BUILD)/cts.odb flow/engine/clock_arrivals.tcl flow/engine/clock_nets.tcl \
	$(TILE_BUILD)/reports/final/timing.rpt
$(ENGINE_BUILD)/detail_route.odb: $(ENGINE_BUILD)/global_route.odb
# The ECO judges the routed engine on its extracted wires, which extract.tcl writes in a
# session of its own (see flow/engine/eco.tcl).
$(ENGINE_BUILD)/detail_route.spef: $(ENGINE_BUILD)/detail_route.odb flow/engine/extract.tcl
	EXTRACT_STAGE=detail_route $(OPENROAD) flow/engine/extract.tcl 2>&1 | tee $(ENGINE_BUILD)/logs/extract_detail_route.log
ENGINE_ECO = flow/engine/eco_opens.tcl flow/engine/eco_session.tcl flow/common/eco.tcl flow/common/eco_repair.tcl flow/engine/clock_arrivals.tcl \
	flow/engine/clock_nets.tcl \
	$(TILE_BUILD)/reports/final/timing.rpt
$(ENGINE_BUILD)/eco.odb: $(ENGINE_BUILD)/detail_route.odb $(ENGINE_BUILD)/detail_route.spef $(ENGINE_ECO)
# A second round times the first one's routes on their own extracted wires and repairs what
# misses there.
$(ENGINE_BUILD)/eco.spef: $(ENGINE_BUILD)/eco.odb flow/engine/extract.tcl
	EXTRACT_STAGE=eco $(OPENROAD) flow/engine/extract.tcl 2>&1 | tee $(ENGINE_BUILD)/logs/extract_eco.log
$(ENGINE_BUILD)/eco_retime.odb: $(ENGINE_BUILD)/eco.odb $(ENGINE_BUILD)/eco.spef $(ENGINE_ECO)
# A third step swaps cell flavours (threshold voltages) on the same footprints and wires: port
# register clock buffers and hold paths to slower ones, setup and slew paths to faster ones.
$(ENGINE_BUILD)/eco_retime.spef: $(ENGINE_BUILD)/eco_retime.odb flow/engine/extract.tcl
	EXTRACT_STAGE=eco_retime $(OPENROAD) flow/engine/extract.tcl 2>&1 | tee $(ENGINE_BUILD)/logs/extract_eco_retime.log
$(ENGINE_BUILD)/eco_flavour.odb: $(ENGINE_BUILD)/eco_retime.odb $(ENGINE_BUILD)/eco_retime.spef $(ENGINE_ECO)
$(ENGINE_BUILD)/final.odb: $(ENGINE_BUILD)/eco_flavour.odb

$(ENGINE_BUILD)/%.odb: flow/engine/%.tcl $(ENGINE_COMMON)
	mkdir -p $(ENGINE_BUILD)/logs
	$(OPENROAD) flow/engine/$*.tcl 2>&1 | tee $(ENGINE_BUILD)/logs/$*.log

$(ENGINE_BUILD)/reports/placed.rpt: $(ENGINE_BUILD)/detail_place.odb flow/engine/report.tcl $(ENGINE_COMMON)
	mkdir -p $(ENGINE_BUILD)/reports
	$(OPENROAD) flow/engine/report.tcl 2>&1 | tee $(ENGINE_BUILD)/logs/report.log

$(ENGINE_BUILD)/engine_placed.png: $(ENGINE_BUILD)/detail_place.odb flow/common/image.tcl
	IMAGE_ODB=$< IMAGE_PNG=$(ENGINE_BUILD)/engine_placed_full.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit \
		flow/common/image.tcl 2>&1 | tee $(ENGINE_BUILD)/logs/image.log
	convert $(ENGINE_BUILD)/engine_placed_full.png -resize 1200x -colors 64 $@

# ROUTED STAGES
# The tile's final report also writes its clock figures, which the engine's tree is built to.
$(ENGINE_BUILD)/reports/%/timing.rpt: $(ENGINE_BUILD)/%.odb flow/engine/stage_report.tcl flow/engine/clock_arrivals.tcl $(ENGINE_COMMON)
	mkdir -p $(ENGINE_BUILD)/reports
	REPORT_STAGE=$* $(OPENROAD) flow/engine/stage_report.tcl 2>&1 | tee $(ENGINE_BUILD)/logs/report_$*.log

$(ENGINE_BUILD)/reports/final/timing.rpt: $(ENGINE_BUILD)/final.spef
$(ENGINE_BUILD)/final.def $(ENGINE_BUILD)/final.v: $(ENGINE_BUILD)/final.odb

# GDS
# The tiles' GDS is merged in with the kit's cells. The kit's SRAMs have an abstract and no
# layout, so they stay empty cells, as black boxes.
ENGINE_LEFS = $(TILE_LEFS) $(ASAP7_DIR)/lef/fakeram_256x128.lef $(ASAP7_DIR)/lef/fakeram_256x64.lef $(ENGINE_TILE_LEF)
ENGINE_CELL_GDS = $(TILE_CELL_GDS) $(TILE_BUILD)/final.gds

$(ENGINE_BUILD)/klayout.lyt: $(ASAP7_DIR)/KLayout/asap7.lyt $(ENGINE_TILE_LEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(ENGINE_LEFS) --reference-dir $(ENGINE_BUILD)

$(ENGINE_BUILD)/final.gds: $(ENGINE_BUILD)/final.def $(ENGINE_BUILD)/klayout.lyt $(TILE_BUILD)/final.gds
	GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz -rd design_name=aln_engine -rd in_def=$(ENGINE_BUILD)/final.def \
		-rd in_files="$(ENGINE_CELL_GDS)" -rd seal_file= -rd layer_map= \
		-rd tech_file=$(ENGINE_BUILD)/klayout.lyt -rd out_file=$@ \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ENGINE_BUILD)/logs/gds.log

$(ENGINE_BUILD)/engine.png: $(ENGINE_BUILD)/final.odb flow/common/image.tcl
	IMAGE_ODB=$< IMAGE_PNG=$(ENGINE_BUILD)/engine_full.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit \
		flow/common/image.tcl 2>&1 | tee $(ENGINE_BUILD)/logs/image_final.log
	convert $(ENGINE_BUILD)/engine_full.png -resize 1200x -colors 64 $@

# TARGETS
.PHONY: engine engine-route engine-gds engine-synth engine-floorplan engine-place engine-report engine-image engine-ci engine-check-floorplan \
	$(addprefix engine-,$(ENGINE_STAGES))
engine-synth: $(ENGINE_BUILD)/synth.v
engine-floorplan: $(ENGINE_BUILD)/pins.odb
engine-place: $(ENGINE_BUILD)/detail_place.odb engine-report engine-image
engine-report: $(ENGINE_BUILD)/reports/placed.rpt
engine-image: $(ENGINE_BUILD)/engine_placed.png
engine-route: $(ENGINE_BUILD)/final.odb $(ENGINE_BUILD)/reports/cts/timing.rpt $(ENGINE_BUILD)/reports/global_route/timing.rpt \
	$(ENGINE_BUILD)/reports/final/timing.rpt
engine-gds: $(ENGINE_BUILD)/final.gds
engine: engine-route engine-gds $(ENGINE_BUILD)/engine.png
$(addprefix engine-,$(ENGINE_STAGES)): engine-%: $(ENGINE_BUILD)/%.odb

# Re-runs one stage from the database before it, whatever its date.
engine-redo-%:
	rm -f $(ENGINE_BUILD)/$*.odb
	$(MAKE) --no-print-directory $(ENGINE_BUILD)/$*.odb

# CI
# The flow through global placement and the chain stitch must leave every endpoint
# constrained in both modes, every constraint matching, macros legal and every supply pin
# connected.
engine-ci: $(ENGINE_BUILD)/stitch.odb
	CHECK_ODB=$(ENGINE_BUILD)/stitch.odb CHECK_SDC=$(ENGINE_SDC) $(OPENROAD) flow/engine/check.tcl 2>&1 | tee $(ENGINE_BUILD)/logs/check_func.log
	CHECK_ODB=$(ENGINE_BUILD)/stitch.odb CHECK_SDC=$(ENGINE_SHIFT_SDC) $(OPENROAD) flow/engine/check.tcl 2>&1 | tee $(ENGINE_BUILD)/logs/check_shift.log
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --level engine --stage global $(ENGINE_BUILD)/stitch.odb

engine-check-floorplan: $(ENGINE_BUILD)/detail_place.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --level engine $(ENGINE_BUILD)/detail_place.odb

# CI does not place the engine, so its settings are checked alone and its constraints on the
# synthesized netlist.
CI_TARGETS += engine-check-settings engine-check-settings-bad engine-early
.PHONY: engine-check-settings engine-check-settings-bad engine-early

engine-check-settings:
	python3 scripts/check_settings.py

# The settings check must refuse each of these edits.
ENGINE_BAD_SETTINGS = $(ENGINE_BUILD)/settings_bad
engine-check-settings-bad:
	mkdir -p $(ENGINE_BAD_SETTINGS)
	sed -e 's/^set tile_channel .*/set tile_channel 12.0/' -e 's/^set max_routing_layer .*/set max_routing_layer M8/' \
		-e '/^set scan_chains /d' flow/engine/settings.tcl > $(ENGINE_BAD_SETTINGS)/settings.tcl
	sed 's/edge_pins $$east $$layer east/edge_pins $$east $$layer south/' flow/engine/pins.tcl > $(ENGINE_BAD_SETTINGS)/pins.tcl
	sed 's/-orientation R180/-orientation R0/' flow/engine/floorplan.tcl > $(ENGINE_BAD_SETTINGS)/floorplan.tcl
	sed 's/^set tile_chains .*/set tile_chains 3/' flow/engine/stitch.tcl > $(ENGINE_BAD_SETTINGS)/stitch.tcl
	! python3 scripts/check_settings.py --settings $(ENGINE_BAD_SETTINGS)/settings.tcl --pins $(ENGINE_BAD_SETTINGS)/pins.tcl \
		--floorplan $(ENGINE_BAD_SETTINGS)/floorplan.tcl --stitch $(ENGINE_BAD_SETTINGS)/stitch.tcl > $(ENGINE_BAD_SETTINGS)/check.log
	cat $(ENGINE_BAD_SETTINGS)/check.log
	for fault in 'channels: tile_channel 12' 'routing: max_routing_layer M8' 'settings: scan_chains is not set' \
			'pins: feed_out_data goes on the south edge' 'macros: the top row of tiles is R0' 'scan: the engine stitches 3 chains'; do \
		grep -qF "FAIL $$fault" $(ENGINE_BAD_SETTINGS)/check.log || { echo "not refused: $$fault"; exit 1; }; \
	done

# Without the tile's views, paths into and out of the tiles are left to the full run. The
# early run's best verdict is PARTIAL, and OPEN exits 0 too, so the verdict line is read.
engine-early: $(ENGINE_BUILD)/synth.v
	mkdir -p $(ENGINE_BUILD)/logs
	signoff run signoff/engine.toml --early $< --out $(SIGNOFF_OUT)/engine_early -j $(NUM_CORES) 2>&1 | tee $(ENGINE_BUILD)/logs/early.log
	tail -n 1 $(ENGINE_BUILD)/logs/early.log | grep -q '^SIGNOFF PARTIAL '

.PHONY: clean-engine
clean-engine:
	rm -rf $(ENGINE_BUILD)
