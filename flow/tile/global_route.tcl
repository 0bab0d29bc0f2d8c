source flow/tile/settings.tcl
set read_lefs 0
source flow/common/libraries.tcl
source flow/common/constraints.tcl
source flow/common/stages.tcl
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints constraints/tile_func.sdc $build_dir/logs/global_route.sdc.log
source flow/common/optimization.tcl

# LAYERS
# M2 carries most of the pin access under the M1 rails, so the router gets less of it.
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR
repair_global_route $build_dir/reports 0 $setup_margin $hold_margin
reroute_repaired $build_dir/reports

write_db $build_dir/global_route.odb
