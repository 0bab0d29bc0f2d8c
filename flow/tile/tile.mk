TILE_BUILD ?= build/tile
TILE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tile.json"))["files"]))')
export TILE_BUILD

# SYNTHESIS
TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk WORK_HOME=$(CURDIR)/$(TILE_BUILD)/orfs \
	PROJECT_ROOT=$(CURDIR) TILE_RTL="$(TILE_RTL)" NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)"

$(TILE_BUILD)/synth.v: $(TILE_RTL) constraints/tile_func.sdc constraints/tile_ports.tcl \
		flow/tile/config.mk flow/common/orfs.mk flow/common/common.mk
	mkdir -p $(TILE_BUILD)/logs
	$(TILE_ORFS) synth 2>&1 | tee $(TILE_BUILD)/logs/synth.log
	cp $(TILE_BUILD)/orfs/results/asap7/tile/base/1_2_yosys.v $@
	awk '/design hierarchy/,0' $(TILE_BUILD)/orfs/reports/asap7/tile/base/synth_stat.txt | grep -E "cells$$|Chip area for top"

# OWN STAGES
# Each stage reads the database of the one before, so any of them can be run again alone.
TILE_STAGES = floorplan pins pdn taps scan global_place stitch detail_place resize \
	cts global_route detail_route eco final
TILE_COMMON = flow/tile/settings.tcl flow/common/libraries.tcl flow/common/constraints.tcl \
	flow/tile/clock_arrivals.tcl flow/common/stages.tcl \
	flow/common/optimization.tcl flow/common/supplies.tcl flow/common/scan.tcl \
	constraints/tile_func.sdc constraints/tile_ports.tcl constraints/derates.tcl

$(TILE_BUILD)/floorplan.odb: $(TILE_BUILD)/synth.v
$(TILE_BUILD)/pins.odb: $(TILE_BUILD)/floorplan.odb
$(TILE_BUILD)/pdn.odb: $(TILE_BUILD)/pins.odb
$(TILE_BUILD)/taps.odb: $(TILE_BUILD)/pdn.odb
$(TILE_BUILD)/scan.odb: $(TILE_BUILD)/taps.odb
$(TILE_BUILD)/global_place.odb: $(TILE_BUILD)/scan.odb
$(TILE_BUILD)/stitch.odb: $(TILE_BUILD)/global_place.odb
$(TILE_BUILD)/detail_place.odb: $(TILE_BUILD)/stitch.odb
$(TILE_BUILD)/resize.odb: $(TILE_BUILD)/detail_place.odb
$(TILE_BUILD)/cts.odb: $(TILE_BUILD)/resize.odb
$(TILE_BUILD)/global_route.odb: $(TILE_BUILD)/cts.odb
$(TILE_BUILD)/detail_route.odb: $(TILE_BUILD)/global_route.odb
# The ECO stage judges the routed tile on its extracted wires, written in a session of its own.
$(TILE_BUILD)/detail_route.spef: $(TILE_BUILD)/detail_route.odb flow/tile/extract.tcl
	EXTRACT_STAGE=detail_route $(OPENROAD) flow/tile/extract.tcl 2>&1 | tee $(TILE_BUILD)/logs/extract_detail_route.log
$(TILE_BUILD)/eco.odb: $(TILE_BUILD)/detail_route.odb $(TILE_BUILD)/detail_route.spef flow/common/eco.tcl flow/common/eco_repair.tcl
$(TILE_BUILD)/final.odb: $(TILE_BUILD)/eco.odb

$(TILE_BUILD)/%.odb: flow/tile/%.tcl $(TILE_COMMON)
	mkdir -p $(TILE_BUILD)/logs
	$(OPENROAD) flow/tile/$*.tcl 2>&1 | tee $(TILE_BUILD)/logs/$*.log

$(TILE_BUILD)/reports/%/timing.rpt: $(TILE_BUILD)/%.odb flow/tile/report.tcl $(TILE_COMMON)
	mkdir -p $(TILE_BUILD)/reports
	REPORT_STAGE=$* $(OPENROAD) flow/tile/report.tcl 2>&1 | tee $(TILE_BUILD)/logs/report_$*.log

# The final tile is timed on its extracted wires.
$(TILE_BUILD)/reports/final/timing.rpt: $(TILE_BUILD)/final.spef

# VIEWS
# The database and the DEF are written before extraction, which drops the router's patches.
$(TILE_BUILD)/final.def $(TILE_BUILD)/final.v: $(TILE_BUILD)/final.odb

$(TILE_BUILD)/final.spef: $(TILE_BUILD)/final.odb flow/tile/extract.tcl
	$(OPENROAD) flow/tile/extract.tcl 2>&1 | tee $(TILE_BUILD)/logs/extract.log

$(TILE_BUILD)/aln_tile.lef: $(TILE_BUILD)/final.odb flow/tile/abstract.tcl
	$(OPENROAD) flow/tile/abstract.tcl 2>&1 | tee $(TILE_BUILD)/logs/abstract.log

# Each corner's timing model is written in a session with only that corner loaded. The same
# session writes the early model for hold, and the late one last.
$(TILE_BUILD)/aln_tile_%.lib: $(TILE_BUILD)/final.spef flow/tile/views.tcl flow/common/views.tcl \
		constraints/tile_views.sdc $(TILE_COMMON)
	VIEW_CORNER=$* $(OPENROAD) flow/tile/views.tcl 2>&1 | tee $(TILE_BUILD)/logs/views_$*.log

$(TILE_BUILD)/aln_tile_%_early.lib: $(TILE_BUILD)/aln_tile_%.lib
	test -f $@

# GDS
# Streamed through the platform's layer map, with the kit's cells as instances. KLayout finds
# the LEFs relative to the DEF's folder, so the technology file is written there.
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
TILE_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_CELL_GDS = $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE_BUILD)/klayout.lyt: $(ASAP7_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TILE_LEFS) --reference-dir $(TILE_BUILD)

$(TILE_BUILD)/final.gds: $(TILE_BUILD)/final.def $(TILE_BUILD)/klayout.lyt
	klayout -zz -rd design_name=aln_tile -rd in_def=$(TILE_BUILD)/final.def \
		-rd in_files="$(TILE_CELL_GDS)" -rd seal_file= -rd layer_map= \
		-rd tech_file=$(TILE_BUILD)/klayout.lyt -rd out_file=$@ \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TILE_BUILD)/logs/gds.log

# PICTURE
# Drawn at 0.05 um a pixel without a display, then scaled to 600 pixels for the documents.
$(TILE_BUILD)/tile.png: $(TILE_BUILD)/final.odb flow/common/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$< IMAGE_PNG=$(TILE_BUILD)/tile_full.png openroad -no_init -exit flow/common/image.tcl 2>&1 | tee $(TILE_BUILD)/logs/image.log
	convert $(TILE_BUILD)/tile_full.png -resize 600x600 -colors 64 $@

# TARGETS
.PHONY: tile tile-route tile-views tile-gds tile-synth tile-place tile-report tile-ci tile-check-floorplan tile-check-floorplan-bad tile-check-constraints-bad tile-early $(addprefix tile-,$(TILE_STAGES))
tile-synth: $(TILE_BUILD)/synth.v
tile-place: $(TILE_BUILD)/resize.odb tile-report
tile-report: $(TILE_BUILD)/reports/resize/timing.rpt
tile-route: $(TILE_BUILD)/final.odb $(TILE_BUILD)/reports/global_route/timing.rpt $(TILE_BUILD)/reports/final/timing.rpt
tile-views: $(TILE_BUILD)/aln_tile.lef $(foreach corner,ss tt ff,$(TILE_BUILD)/aln_tile_$(corner).lib $(TILE_BUILD)/aln_tile_$(corner)_early.lib)
tile-gds: $(TILE_BUILD)/final.gds
tile: tile-route tile-views tile-gds $(TILE_BUILD)/tile.png
$(addprefix tile-,$(TILE_STAGES)): tile-%: $(TILE_BUILD)/%.odb

# Runs one stage again from the database before it.
tile-redo-%:
	rm -f $(TILE_BUILD)/$*.odb
	$(MAKE) --no-print-directory $(TILE_BUILD)/$*.odb

# CI
CI_TARGETS += tile-ci tile-early tile-check-floorplan-bad tile-check-constraints-bad

# The flow through global placement and the chain stitch must leave every endpoint
# constrained in both modes, every constraint matching, macros legal and every supply pin
# connected.
tile-ci: $(TILE_BUILD)/stitch.odb
	CHECK_ODB=$(TILE_BUILD)/stitch.odb CHECK_SDC=constraints/tile_func.sdc $(OPENROAD) flow/tile/check.tcl 2>&1 | tee $(TILE_BUILD)/logs/check_func.log
	CHECK_ODB=$(TILE_BUILD)/stitch.odb CHECK_SDC=constraints/tile_shift.sdc $(OPENROAD) flow/tile/check.tcl 2>&1 | tee $(TILE_BUILD)/logs/check_shift.log
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --level tile --stage global $(TILE_BUILD)/stitch.odb

tile-check-floorplan: $(TILE_BUILD)/resize.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --level tile $(TILE_BUILD)/resize.odb

# The floorplan check must refuse a flow whose settings leave the targets.
tile-check-floorplan-bad: $(TILE_BUILD)/stitch.odb
	sed -e 's/^set core_utilization .*/set core_utilization 0.70/' -e 's/^set max_routing_layer .*/set max_routing_layer M7/' \
		flow/tile/settings.tcl > $(TILE_BUILD)/settings_wrong.tcl
	! $(OPENROAD_PYTHON) scripts/check_floorplan.py --level tile --stage global --settings $(TILE_BUILD)/settings_wrong.tcl $(TILE_BUILD)/stitch.odb

# The CI check must refuse a constraint that matches nothing and an unconstrained endpoint.
tile-check-constraints-bad: $(TILE_BUILD)/stitch.odb
	cat constraints/tile_func.sdc > $(TILE_BUILD)/unmatched.sdc
	echo 'set_false_path -hold -from [get_ports no_such_port]' >> $(TILE_BUILD)/unmatched.sdc
	! CHECK_ODB=$< CHECK_SDC=$(TILE_BUILD)/unmatched.sdc $(OPENROAD) flow/tile/check.tcl
	grep -v 'set_output_delay' constraints/tile_ports.tcl > $(TILE_BUILD)/no_outputs.tcl
	sed 's#constraints/tile_ports.tcl#$(TILE_BUILD)/no_outputs.tcl#' constraints/tile_func.sdc > $(TILE_BUILD)/unconstrained.sdc
	! CHECK_ODB=$< CHECK_SDC=$(TILE_BUILD)/unconstrained.sdc $(OPENROAD) flow/tile/check.tcl

# Constraints and taps of the placed tile as signoff reads them.
tile-early: $(TILE_BUILD)/stitch.odb
	signoff run signoff/tile.toml --early $(TILE_BUILD)/stitch.odb --out $(SIGNOFF_OUT)/tile_early -j $(NUM_CORES) 2>&1 \
		| tee $(TILE_BUILD)/logs/early.log
	tail -n 1 $(TILE_BUILD)/logs/early.log | grep -q '^SIGNOFF PARTIAL '
