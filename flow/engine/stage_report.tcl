source flow/engine/settings.tcl
set read_lefs 0
source flow/common/libraries.tcl
source flow/engine/macros.tcl
source flow/common/constraints.tcl
source flow/engine/clock_arrivals.tcl
source flow/common/stages.tcl
set stage $::env(REPORT_STAGE)
read_db $build_dir/$stage.odb
source flow/common/optimization.tcl

# PARASITICS
# The final engine is timed on its extracted wires, one read for each corner.
switch $stage {
  cts {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_route {
    estimate_parasitics -global_routing
  }
  final {
    foreach corner {ss ff} {
      read_spef -corner $corner $build_dir/$stage.spef
    }
  }
}
set ::clock_tree_built 1
read_constraints $engine_sdc $build_dir/logs/report_$stage.sdc.log
set reports $build_dir/reports/$stage
file mkdir $reports

# TIMING
lassign [write_timing_reports $reports] setup_wns setup_tns hold_wns hold_tns

# CELLS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set by_vt {R 0 L 0 SL 0}
set cells 0
set area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $cell_area}]
    continue
  }
  if {[string match FILLER* [$master getName]]} continue
  set area [expr {$area + $cell_area}]
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    incr by_vt($vt)
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [open $reports/timing.rpt w]
puts $summary [format "setup WNS at SS   %8.1f ps" $setup_wns]
puts $summary [format "setup TNS at SS   %8.1f ps" $setup_tns]
puts $summary [format "hold WNS at FF    %8.1f ps" $hold_wns]
puts $summary [format "hold TNS at FF    %8.1f ps" $hold_tns]
puts $summary [format "cells             %8d (taps and fill aside)" $cells]
puts $summary [format "cell area         %8.1f um2 (taps included), macros %.1f um2" $area $macro_area]
puts $summary [format "RVT LVT SLVT      %d %d %d, SLVT %.1f%%" $by_vt(R) $by_vt(L) $by_vt(SL) [expr {100.0 * $by_vt(SL) / $cells}]]
puts $summary [format "die               %.2f x %.2f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $summary [format "utilization       %.1f%% of the core outside macros" [expr {100 * $area / ($core_area - $macro_area)}]]
dict for {corner figures} [engine_clock_figures] {
  dict with figures {
    puts $summary [format "clock at %s        insertion %.1f ps, skew %.1f ps over both levels, tile pins %.1f to %.1f ps, neighbours within %.1f ps" \
      $corner $insertion $skew $tile_pin_earliest $tile_pin_latest $neighbour_step]
  }
}
close $summary
puts [exec cat $reports/timing.rpt]
