source flow/tile/settings.tcl
set read_lefs 0
source flow/common/libraries.tcl
source flow/common/constraints.tcl
source flow/tile/clock_arrivals.tcl
source flow/common/stages.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "resize"}]
read_db $build_dir/$stage.odb
source flow/common/optimization.tcl

# PARASITICS
# The final tile is timed on its extracted wires, one read for each corner.
switch $stage {
  resize -
  detail_place {
    estimate_parasitics -placement
  }
  cts {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_route {
    estimate_parasitics -global_routing
  }
  final {
    foreach corner {ss ff} {
      read_spef -corner $corner $build_dir/final.spef
    }
  }
}
set ::clock_tree_built [expr {$stage ni {resize detail_place}}]
read_constraints constraints/tile_func.sdc $build_dir/logs/report_$stage.sdc.log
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
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    incr by_vt($vt)
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [open $reports/timing.rpt w]
puts $summary [format "setup WNS at SS   %8.1f ps" $setup_wns]
puts $summary [format "setup TNS at SS   %8.1f ps" $setup_tns]
puts $summary [format "hold WNS at FF    %8.1f ps" $hold_wns]
puts $summary [format "hold TNS at FF    %8.1f ps" $hold_tns]
puts $summary [format "cells             %8d (taps and fill aside)" $cells]
puts $summary [format "cell area         %8.1f um2 (taps included)" $area]
puts $summary [format "RVT LVT SLVT      %d %d %d, SLVT %.1f%%" $by_vt(R) $by_vt(L) $by_vt(SL) [expr {100.0 * $by_vt(SL) / $cells}]]
puts $summary [format "core              %.2f x %.2f um" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $summary [format "utilization       %.1f%% (cells and taps over the core)" [expr {100 * $area / $core_area}]]
if {$::clock_tree_built} {
  dict for {corner figures} [clock_arrivals] {
    puts $summary [format "clock at %s        insertion %.1f ps, skew %.1f ps, latest register %.1f ps after tb_data" \
      $corner [dict get $figures insertion] [dict get $figures skew] [dict get $figures after_traceback]]
  }
}
close $summary
puts [exec cat $reports/timing.rpt]

# CLOCK FIGURES FOR THE ENGINE
# The engine's tree clocks the traceback SRAMs against the tile's tb_data registers, so it
# reads these figures, in ps from the tile's clock pin.
# The port's driving cell is taken out: the figures start at the first clock buffer's input.
if {$::clock_tree_built} {
  set first [lindex [[[$block findBTerm clk] getNet] getITerms] 0]
  set figures [clock_arrivals]
  dict for {corner values} $figures {
    dict set figures $corner port [pin_arrival [[$first getInst] getName]/[[$first getMTerm] getName] $corner]
  }
  set channel [open $reports/clock.tcl w]
  puts $channel "set tile_clock [list $figures]"
  close $channel
}
