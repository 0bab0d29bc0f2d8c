source flow/engine/settings.tcl
set read_lefs 0
source flow/common/libraries.tcl
source flow/engine/macros.tcl
source flow/common/constraints.tcl
source flow/engine/clock_arrivals.tcl
source flow/engine/query.tcl
read_db $build_dir/$eco_input.odb
source flow/common/optimization.tcl
file mkdir $build_dir/reports

# PARASITICS
# Extracted from the routed database in a session of its own (extract.tcl), and read once for
# each corner. With the extraction run in this session, the detailed router then saw hundreds
# of thousands of violations; what the extractor changed was not read.
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/$eco_input.spef
}
set ::clock_tree_built 1
read_constraints $engine_sdc $build_dir/logs/$eco_output.sdc.log
unset_case_analysis [get_ports {scan_en test_mode}]

source flow/common/eco.tcl
eco_figures "routed"
report_engine_clock
report_sram_advances ss
report_sram_advances ff
