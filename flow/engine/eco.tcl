source flow/engine/settings.tcl
set read_lefs 0
source flow/common/libraries.tcl
source flow/engine/macros.tcl
source flow/common/constraints.tcl
read_db $build_dir/detail_route.odb
source flow/common/optimization.tcl
file mkdir $build_dir/reports

# ECO ON THE ROUTED ENGINE
# Slew and hold are repaired on the extracted wires of the routed engine, where global-route
# estimates had left ring inputs short of hold at FF and long nets over the slew limit at SS
# (run engine-24pe-col). Only the cells that repair adds, resizes or moves are legalized, only
# their nets lose their wires, and detailed routing routes those again.
# STATUS: outside the flow's chain ('make engine-eco'). On the routed database of run
# engine-24pe-col the repair took hold from -8.3 to +10.0 ps at FF and the slew misses from 35
# to 10, changing 247 cells and 245 nets. With the wires extracted in this same session,
# detailed routing then reported 304,168 violations at 10% of its first iteration and 427,181
# at 20%; with them read from a SPEF extracted in a session of their own, 181 at 10%. On the
# routed database of run engine-24pe-ports (157 cells, 141 nets) the reroute went from 491
# violations to 8 M2 shorts between new nets and kept wires of unchanged nets, which stayed:
# those nets have no guides here, so the router may not move them. Until the reroute ends
# clean, the margins that this stage would cover are taken at global route as well
# (flow/engine/global_route.tcl).

# PARASITICS
# Extracted from the detail-routed database in a session of its own (extract.tcl), and read once
# for each corner. With the extraction run in this session, the detailed router then saw
# hundreds of thousands of violations; what the extractor changed was not read.
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/detail_route.spef
}
set ::clock_tree_built 1
read_constraints $engine_sdc $build_dir/logs/eco.sdc.log
unset_case_analysis [get_ports {scan_en test_mode}]

proc eco_figures {label} {
  set setup [sta::worst_slack -max -scene ss]
  set hold [sta::worst_slack -min -scene ff]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts [format "eco: %s: setup %.1f ps at SS, hold %.1f ps at FF, %d slew and %d capacitance violations" \
    $label $setup $hold $slews $caps]
}
eco_figures "routed"

# SNAPSHOT
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
repair_timing -setup -setup_margin 0
eco_figures "repaired, before legalization"

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "FIRM"} continue
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
source flow/common/supplies.tcl

# ROUTES
# Every net of a changed cell loses its wires; global routing then routes it again, and
# detailed routing joins it to the wires that stay.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
}
set destroyed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts [format "eco: %d cells added, resized or moved, %d nets rerouted" [llength $changed] $destroyed]
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt

# Read from the database, every net carries its guides, and the detailed router takes every
# net that has guides as one to route: with them all, it rerouted the whole engine. The nets
# that keep their wires lose their guides, so that the router routes only the changed ones.
set kept 0
foreach net [$block getNets] {
  if {[dict exists $nets [$net getName]] || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
    incr kept
  }
}
puts [format "eco: %d nets keep their wires and lose their guides" $kept]
write_db $build_dir/eco_placed.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route \
  -output_drc $build_dir/reports/eco_route_drc.rpt \
  -output_maze $build_dir/reports/eco_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1
check_antennas -report_file $build_dir/reports/eco_antenna.rpt

write_db $build_dir/eco.odb
