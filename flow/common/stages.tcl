# EARLY REGISTERS
# Registers clocked more than window ps ahead of the aim get a delay buffer in front of each group
# that shares a leaf, round by round. The aim is a percentile of the register arrivals: at 100
# it is the latest register. after_round, if given, is called with the round's number once its
# buffers are placed.
proc delay_early_registers {buffer window percentile rounds {after_round {}}} {
  for {set round 0} {$round < $rounds} {incr round} {
    set arrivals [register_arrivals]
    set times [lsort -real [lmap {pin entry} $arrivals {lindex $entry 0}]]
    set aim [lindex $times [expr {int($percentile / 100.0 * ([llength $times] - 1))}]]
    set early {}
    dict for {pin entry} $arrivals {
      lassign $entry time net
      if {$aim - $time > $window} {
        dict lappend early $net $pin
      }
    }
    if {![dict size $early]} break
    set index 0
    dict for {net pins} $early {
      insert_buffer -net $net -load_pins $pins -buffer_cell $buffer \
        -buffer_name clock_delay_${round}_${index}_ -net_name clock_delay_${round}_${index}_net
      incr index
    }
    puts [format "cts: round %d, %d registers more than %d ps ahead of the %d%% arrival %.1f ps (latest %.1f ps), %d delay buffers" \
      $round [llength [concat {*}[dict values $early]]] $window $percentile $aim [lindex $times end] $index]
    detailed_placement
    estimate_parasitics -placement
    if {$after_round ne ""} {
      {*}$after_round $round
    }
  }
}

# REPAIR AFTER THE TREE
# Setup is repaired at SS and hold at FF, with a margin for the difference between the
# placement estimate and the extracted wires.
proc repair_after_tree {setup_margin hold_margin} {
  repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
  detailed_placement
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  source flow/common/supplies.tcl
  check_placement -verbose
}

# REPAIR AFTER GLOBAL ROUTE
# Global-route wires replace the placement estimate. Only cells that repair changes are
# legalized, and only their nets are routed again. Timing repair leaves its cells unlegalized
# until reroute_repaired, so that a level can add its own buffers in between.
proc repair_global_route {reports slew_margin setup_margin hold_margin} {
  repair_design -slew_margin $slew_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

  estimate_parasitics -global_routing
  repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
}

proc reroute_repaired {reports} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
  source flow/common/supplies.tcl
  check_placement -verbose

  # The ASAP7 technology LEF has no antenna rules, so this reports nothing to repair.
  check_antennas -report_file $reports/antenna_global_route.rpt

  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# STAGE TIMING REPORTS
# Setup at SS and hold at FF, with the slew, capacitance and fanout violators. Returns the
# setup and hold WNS and TNS.
proc write_timing_reports {reports} {
  report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/timing.setup.rpt
  report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/timing.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
  return [list [sta::worst_slack -max -scene ss] [sta::total_negative_slack -max -scene ss] \
    [sta::worst_slack -min -scene ff] [sta::total_negative_slack -min -scene ff]]
}
