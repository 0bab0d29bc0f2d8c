source flow/tile/settings.tcl
set read_lefs 0
source flow/common/libraries.tcl
source flow/common/constraints.tcl
source flow/tile/clock_arrivals.tcl
read_db $build_dir/detail_route.odb
source flow/common/optimization.tcl
file mkdir $build_dir/reports
set eco_output eco

# PARASITICS
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/detail_route.spef
}
set ::clock_tree_built 1
read_constraints constraints/tile_func.sdc $build_dir/logs/eco.sdc.log

source flow/common/eco.tcl
eco_figures "routed"
report_clock_arrivals

# LATEST REGISTER AFTER TB_DATA
# The tree stage holds every register within 20 ps after the earliest tb_data register on
# estimated wires, and routing added 7 to 11 ps to that gap (runs tile-24pe-route and
# clean-rebuild). On the extracted wires, while the gap exceeds clock_late_aim at either
# corner, the driver of the earliest tb_data register's leaf and that of the latest
# register's leaf are each tried in every leaf buffer size, and the size that narrows the gap
# most is kept.
set clock_late_aim 17.0 ;# ps, against 20 allowed
proc traceback_gap {} {
  set gap 0.0
  dict for {corner figures} [clock_arrivals] {
    set gap [expr {max($gap, [dict get $figures after_traceback])}]
  }
  return $gap
}
# Leaf nets are named by the tree builder, without brackets, so the database finds them by the
# timer's name.
proc leaf_driver {net} {
  set db_net [[ord::get_db_block] findNet $net]
  if {$db_net eq "NULL"} {
    error "eco: no net $net"
  }
  return [[$db_net getFirstOutput] getInst]
}
for {set round 0} {$round < 4} {incr round} {
  set gap [traceback_gap]
  if {$gap <= $clock_late_aim} break
  set arrivals [register_arrivals ss]
  set ordered [lsort -real -index 1 [lmap {pin entry} $arrivals {list $pin {*}$entry}]]
  set latest [lindex $ordered end 2]
  set earliest_traceback [lindex [lsearch -inline -glob -index 0 $ordered traceback_word*] 2]
  set best_gap $gap
  set best {}
  foreach net [list $earliest_traceback $latest] {
    set driver [leaf_driver $net]
    set original [[$driver getMaster] getName]
    if {$original ni $clock_leaf_buffers} continue
    foreach master $clock_leaf_buffers {
      if {$master eq $original} continue
      replace_cell [$driver getName] $master
      set trial [traceback_gap]
      if {$trial < $best_gap} {
        set best_gap $trial
        set best [list $driver $master]
      }
    }
    replace_cell [$driver getName] $original
  }
  if {![llength $best]} {
    puts [format "eco: round %d: no leaf size narrows the gap of %.1f ps" $round $gap]
    break
  }
  lassign $best driver master
  replace_cell [$driver getName] $master
  puts [format "eco: round %d: %s to %s, latest register after tb_data %.1f to %.1f ps" \
    $round [$driver getName] $master $gap $best_gap]
}
report_clock_arrivals

# REPAIR AND ROUTES
# The tile is small enough to route again whole on its guides.
set removed 0
set eco_reroute_all 1
global_route -start_incremental
source flow/common/eco_repair.tcl
