source flow/engine/settings.tcl
set read_lefs 0
source flow/common/libraries.tcl
source flow/engine/macros.tcl
source flow/common/constraints.tcl
source flow/engine/query.tcl
source flow/engine/clock_arrivals.tcl
source flow/engine/clock_nets.tcl
source flow/common/stages.tcl
read_db $build_dir/cts.odb
file mkdir $build_dir/reports
set ::clock_tree_built 1
read_constraints $engine_sdc $build_dir/logs/global_route.sdc.log
unset_case_analysis [get_ports {scan_en test_mode}]
source flow/common/optimization.tcl

# LAYERS
# M2 carries most of the pin access under the M1 rails, so the router gets less of it.
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# The band between the tile rows holds the SRAM pin channels and, after hold repair, thousands
# of buffers. Long nets whose repeaters sit in the channels between tiles must leave them
# through the band, and the router needs extra iterations to take them round the tiles
# (congestion_passes). A route that still overflows is kept with its overflow, and the
# congestion report shows where. The clock nets lose their double spacing up front rather
# than one by one, since each set of iterations otherwise ends by dropping one of them.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
pin_access
file delete -force $build_dir/reports/congestion.rpt
global_route -congestion_iterations $congestion_passes -allow_congestion -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# OVERFLOW
# Repair reroutes incrementally, which on an overflowing route ran for over 15 minutes without
# progress. A route with overflow is saved as it is, for its reports, and detailed routing
# refuses it.
set overflow 0
if {[file exists $build_dir/reports/congestion.rpt]} {
  set overflow [regexp -all {violation type} [read [open $build_dir/reports/congestion.rpt]]]
}
if {$overflow > 0} {
  puts "global_route: $overflow congested cells, saved without repair"
  write_db $build_dir/global_route.odb
  exit
}

# CLOCK TRUNKS ROUTED AGAIN
# Routed with the signals, the clock trunks in the band between the lower tile row and the SRAM
# row left it over the SRAMs and came back (clknet_0_clk_regs: 70 um apart, 231 um routed, up
# to y = 169 um), and on run leaf-parents' tree the registers came 102 ps later on average
# than the tree stage estimated. Each clock net longer than clock_trunk_length whose loads are
# only buffers and macro clock pins is made anew and routed again after the rest, which took
# the registers' mean 62 ps earlier on that tree. The incremental router keeps the main
# route's layer ranges; the new routes used M2 to M5.
set clock_trunk_length 30 ;# um, half-perimeter
set clock_trunks {}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
      set output [$inst findITerm GCLK]
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    lappend nets [$output getNet]
    if {[$inst findITerm Y] eq "NULL"} continue
    set trunk [$output getNet]
    set xs {}
    set ys {}
    set buffers_only 1
    foreach load [$trunk getITerms] {
      lassign [$load getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      if {![$load isInputSignal]} continue
      set master [[$load getInst] getMaster]
      if {![$master isBlock] && ([$master isSequential] || ![string match BUF* [$master getName]])} {
        set buffers_only 0
      }
    }
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$buffers_only && $length >= $clock_trunk_length} {
      lappend clock_trunks [$trunk getName]
    }
  }
}
report_engine_clock
global_route -start_incremental
foreach name $clock_trunks {
  remake_net $name
}
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_clock_trunks.rpt
estimate_parasitics -global_routing
puts "global_route: [llength $clock_trunks] clock trunks longer than $clock_trunk_length um routed again"

# INCREMENTAL ROUNDS
# insert_buffer legalizes the new buffer with the detailed placer, which must have run in the
# session: without it the first insert_buffer stopped on a division by zero (pointOffMacro, run
# slvt-rebuild). The placement is legal already, so the first legalization moves nothing.
proc gr_begin {} {
  global_route -start_incremental
  if {![info exists ::gr_placer_ready]} {
    detailed_placement
    set ::gr_placer_ready 1
  }
}
# A buffer taken out through the database left the estimator with nets to update, and the next
# insert_buffer stopped with EST-0104 (inconsistent parasitics state, run slvt-rebuild), even
# after the parasitics were estimated again. Buffers are taken out through the resizer here, one
# name at a time: remove_buffers with no name takes out every buffer.
proc gr_remove {inst} {
  set name [$inst getName]
  if {$name eq ""} {
    error "gr_remove: no buffer named"
  }
  remove_buffers $name
  # A buffer left in place would break what the caller relies on (no register later than the
  # round's latest, a balance step undone), so the stage stops.
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    error "global_route: $name could not be taken out"
  }
}
proc gr_end {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# TILE CLOCK PINS ON GLOBAL-ROUTE WIRES
# The tree stage sizes the tile trims on placement estimates, on which the lower row's paths
# are the shorter. On global-route wires the lower row's branches detour round the band, and
# tiles[0]'s pin came 100 ps later than estimated while tiles[6]'s came 6 ps earlier, with chain
# neighbours 41.9 ps apart (probe on run leaf-parents' placement, trunks routed again). The
# ECO can only take trims out. So the trims are taken out here and chosen again on these
# wires: each pin more than tile_clock_tolerance before the latest untrimmed pin gets a trim
# beside it, of the size whose delay measured in the rounds so far comes nearest its gap
# without passing it by more than tile_clock_tolerance, in up to gr_trim_rounds rounds. A
# larger buffer drives the tile's pin faster (on run walker-pace's tree BUFx2, BUFx4 and BUFx6f
# SLVT gave 30, 23 and 10 ps), so until a size is measured it is taken at gr_trim_first_delay
# for the smallest and at the next smaller size's delay over gr_trim_step for the others. A trim
# that still takes its pin more than tile_clock_tolerance past the target is taken out again.
# Chosen by nearest gap alone, a 30 ps BUFx2 went to pins 20 ps early and was taken out again in
# every round, and five pins stayed 20 ps early (first build of run clock-trunks).
set gr_trim_rounds 8
set gr_trim_first_delay 30.0 ;# ps at SS, BUFx2 SLVT at a tile's clock pin
set gr_trim_step 1.3
proc tile_pin_trims {tile} {
  set trims {}
  set net [[[[ord::get_db_block] findInst $tile] findITerm clk] getNet]
  while {1} {
    set inst [[$net getFirstOutput] getInst]
    if {![string match *_trim_* [$inst getName]]} break
    lappend trims $inst
    set net [[$inst findITerm A] getNet]
  }
  return $trims
}
gr_begin
set trims_out 0
foreach tile [tile_instances] {
  foreach inst [tile_pin_trims $tile] {
    remove_buffer $inst
    incr trims_out
  }
}
gr_end
# Buffers taken out through the database leave the estimator with stale nets (EST-0104 at the
# next insert_buffer); estimating from placement and then from the routes again clears that.
estimate_parasitics -placement
estimate_parasitics -global_routing
set untrimmed [lmap tile [tile_instances] {pin_arrival $tile/clk}]
set trim_target [tcl::mathfunc::max {*}$untrimmed]
puts [format "global_route: %d tile trims taken out, untrimmed pins %s ps at SS, target %.1f ps" \
  $trims_out [join [lmap time $untrimmed {format %.1f $time}] " "] $trim_target]
set trim_delays {}
for {set round 0} {$round < $gr_trim_rounds} {incr round} {
  # each size at its measured delay, or at its smaller neighbour's over gr_trim_step
  set choices {}
  set delay [expr {$gr_trim_first_delay * $gr_trim_step}]
  foreach master $tile_clock_trims {
    if {[dict exists $trim_delays $master]} {
      set delay [lindex [dict get $trim_delays $master] 0]
    } else {
      set delay [expr {$delay / $gr_trim_step}]
    }
    dict set choices $master $delay
  }
  set added {}
  gr_begin
  foreach tile [tile_instances] {
    set before [pin_arrival $tile/clk]
    set gap [expr {$trim_target - $before}]
    if {$gap <= $tile_clock_tolerance} continue
    set chosen {}
    set best_miss $gap
    dict for {master delay} $choices {
      if {$delay <= $gap + $tile_clock_tolerance && abs($gap - $delay) < $best_miss} {
        set best_miss [expr {abs($gap - $delay)}]
        set chosen $master
      }
    }
    if {$chosen eq ""} continue
    set name [string map {\\ {} [ _ ] _ . _} $tile]_trim_gr_$round
    set net [[[[ord::get_db_block] findInst $tile] findITerm clk] getNet]
    insert_buffer -net [$net getName] -load_pins [list [sta::get_full_name [sta::find_pin $tile/clk]]] \
      -buffer_cell $chosen -buffer_name ${name}_ -net_name ${name}_net
    lappend added [list $tile $chosen $before $name]
  }
  if {![llength $added]} {
    global_route -end_incremental
    break
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match *_trim_gr_${round}_* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  gr_end
  set measured {}
  set over {}
  foreach entry $added {
    lassign $entry tile master before name
    set after [pin_arrival $tile/clk]
    dict lappend measured $master [expr {$after - $before}]
    if {$after > $trim_target + $tile_clock_tolerance} {
      foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${name}_* [$inst getName]]} {
          lappend over $inst
        }
      }
    }
  }
  dict for {master delays} $measured {
    set all $delays
    if {[dict exists $trim_delays $master]} {
      set all [concat [lrange [dict get $trim_delays $master] 1 end] $all]
    }
    dict set trim_delays $master [concat [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] $all]
  }
  if {[llength $over]} {
    gr_begin
    foreach inst $over {
      gr_remove $inst
    }
    gr_end
  }
  puts [format "global_route: trim round %d, %d trims towards %.1f ps, %d taken out again past it; measured %s" \
    $round [llength $added] $trim_target [llength $over] \
    [join [lmap {master delays} $trim_delays {format "%s %.1f ps" $master [lindex $delays 0]}] ", "]]
}
puts [format "global_route: tile pins %s ps at SS after the trim rounds" \
  [join [lmap tile [tile_instances] {format %.1f [pin_arrival $tile/clk]}] " "]]
report_engine_clock

# CLOCK ON GLOBAL-ROUTE WIRES
# The tree stage balanced the registers on placement estimates. Routed and extracted, most of
# the engine's register clock pins came 37 ps earlier than estimated and the latest 3 ps later,
# which spread the engine's registers from 49.9 to 98.3 ps at SS (run clean-rebuild). They are
# judged again here on global-route wires, at both corners: the tree stage's rounds look at SS
# alone, and left the engine's registers spread over 56.7 ps at SS but 68.5 ps at FF (run
# slvt-rebuild). A register more than the early window ahead of the early percentile's arrival
# at either corner gets a delay buffer in front of it, where at both corners it stays at least
# one buffer's delay (gr_buffer_delay) ahead of the latest register; up to gr_early_rounds
# rounds. The two levels are then balanced again. Each change is legalized and its nets routed
# again incrementally.
#
# The rounds aim at the 90th percentile, not at the tree stage's 99th: on global-route wires the
# 99th percentile stood 36 ps after the 90th (probe on run leaf-parents' placement, with the
# trunks routed again), so an aim there delayed more than nine registers in ten by a buffer or
# more, and on run leaf-parents four rounds took the registers' mean from 558.0 to 631.4 ps.
set gr_early_rounds 4
set gr_early_percentile 90
set gr_early_window {ss 30 ff 20} ;# ps
set gr_buffer_delay {ss 25 ff 15} ;# ps, a delay buffer at a leaf, with its wire
report_engine_clock
report_sram_advances ss
for {set round 0} {$round < $gr_early_rounds} {incr round} {
  set at {}
  set aim {}
  set latest {}
  foreach corner {ss ff} {
    dict set at $corner [register_arrivals $corner]
    set times [lsort -real [lmap {pin entry} [dict get $at $corner] {lindex $entry 0}]]
    dict set aim $corner [lindex $times [expr {int($gr_early_percentile / 100.0 * ([llength $times] - 1))}]]
    dict set latest $corner [lindex $times end]
  }
  set early {}
  dict for {pin entry} [dict get $at ss] {
    set net [lindex $entry 1]
    set is_early 0
    set has_room 1
    foreach corner {ss ff} {
      set time [lindex [dict get $at $corner $pin] 0]
      if {[dict get $aim $corner] - $time > [dict get $gr_early_window $corner]} {
        set is_early 1
      }
      if {$time + [dict get $gr_buffer_delay $corner] > [dict get $latest $corner]} {
        set has_room 0
      }
    }
    if {$is_early && $has_room} {
      dict lappend early $net $pin
    }
  }
  if {![dict size $early]} break
  gr_begin
  set index 0
  dict for {net pins} $early {
    insert_buffer -net $net -load_pins $pins -buffer_cell $clock_delay_buffer \
      -buffer_name clock_gr_${round}_${index}_ -net_name clock_gr_${round}_${index}_net
    incr index
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match clock_gr_${round}_* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  gr_end
  # A buffer drives its group with more or less delay than gr_buffer_delay: with no check, four
  # rounds took the latest register at SS from 538.9 to 574.2 ps (run slvt-rebuild). A buffer
  # whose registers now come after the round's latest register at either corner is taken out.
  set over {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_gr_${round}_* [$inst getName]]} continue
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {[pin_arrival $name ss] > [dict get $latest ss] || [pin_arrival $name ff] > [dict get $latest ff]} {
        lappend over $inst
        break
      }
    }
  }
  if {[llength $over]} {
    gr_begin
    foreach inst $over {
      gr_remove $inst
    }
    gr_end
  }
  puts [format "global_route: clock round %d, %d early registers with room at both corners (aims %.1f and %.1f ps, latest %.1f and %.1f ps), %d delay buffers, %d taken out again" \
    $round [llength [concat {*}[dict values $early]]] [dict get $aim ss] [dict get $aim ff] \
    [dict get $latest ss] [dict get $latest ff] $index [llength $over]]
  report_engine_clock
}
balance_levels $clock_delay_buffer gr_begin gr_end clock_balance_gr 16 gr_remove
report_engine_clock

# SRAM CLOCKS ON GLOBAL-ROUTE WIRES
# On global-route wires three traceback banks joined on the tiles' trunk nets stood 152.0, 126.8
# and 17.7 ps ahead of their writers at SS, against the tree stage's 60 to 80 (run
# slvt-rebuild). Each SRAM more than sram_clock_window_high ahead gets delay buffers at its
# clock pin, one for each gr_buffer_delay that it is ahead of sram_clock_advance, in up to three
# rounds. One less than sram_clock_window_low ahead is left as it is and reported: taking out
# the delay buffer next to its pin during incremental routing stopped the stage in the global
# router (a segmentation fault in removeNet, run slvt-rebuild), and hold repair covers its
# inputs.
set sram_clock_window_low 60 ;# ps at SS
set sram_clock_window_high 80 ;# ps at SS
for {set round 0} {$round < 3} {incr round} {
  set early {}
  set late {}
  dict for {sram advance} [sram_advances ss] {
    if {$advance > $sram_clock_window_high} {
      dict set early $sram [expr {max(1, int(round(($advance - $sram_clock_advance) / [dict get $gr_buffer_delay ss])))}]
    } elseif {$advance < $sram_clock_window_low} {
      dict set late $sram 1
    }
  }
  if {![dict size $early]} break
  gr_begin
  set added 0
  dict for {sram count} $early {
    set base [string map {/ _ . _ \\ {} [ _ ] _} $sram]_clock_gr
    for {set index 0} {$index < $count} {incr index} {
      set net [[[[ord::get_db_block] findInst $sram] findITerm clk] getNet]
      insert_buffer -net [$net getName] -load_pins [list [sta::get_full_name [sta::find_pin $sram/clk]]] \
        -buffer_cell $clock_delay_buffer -buffer_name ${base}_${round}_${index}_ -net_name ${base}_${round}_${index}_net
      [[[[ord::get_db_block] findInst $sram] findITerm clk] getNet] setSigType CLOCK
      incr added
    }
  }
  gr_end
  puts [format "global_route: SRAM clock round %d, %d delay buffers added ahead of %d early SRAMs; %d less than %d ps ahead: %s" \
    $round $added [dict size $early] [dict size $late] $sram_clock_window_low [dict keys $late]]
}
report_sram_advances ss
report_sram_advances ff

# REPAIR
# Slew is repaired to 80% of the limit: on the detail-routed engine 35 pins exceeded the 320 ps
# limit at SS that global-route wires had kept within it (run engine-24pe-col).
repair_global_route $build_dir/reports 20 $setup_margin $hold_margin

# RING INPUT HOLD
# Ring inputs lost about 16 ps of hold from global route to the extracted routed engine, and
# 9 of them missed at FF by up to 7.9 ps (run engine-24pe-col). Each register that a ring input
# feeds with less than ring_hold_target of hold slack at FF gets one more delay buffer in front
# of its data pin, where its setup slack at SS is more than ring_setup_reserve.
set ring_hold_target 25 ;# ps at FF
set ring_setup_reserve 60 ;# ps at SS
set ring_hold_buffer BUFx2_ASAP7_75t_R
set ring_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match {feed_in_*} [$bterm getName]] && ![string match {result_in_*} [$bterm getName]]} continue
  foreach inst [port_load_cells $bterm] {
    if {![[$inst getMaster] isSequential]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
        dict set ring_pins [$inst getName]/D $iterm
      }
    }
  }
}
set delayed 0
set short 0
dict for {name iterm} $ring_pins {
  set pin [sta::find_pin $name]
  set hold [get_property $pin slack_min]
  if {$hold >= $ring_hold_target} continue
  incr short
  if {[get_property $pin slack_max] <= $ring_setup_reserve} continue
  insert_buffer -net [sta::get_full_name [$pin net]] -load_pins [list [sta::get_full_name $pin]] -buffer_cell $ring_hold_buffer \
    -buffer_name ring_hold_${delayed}_ -net_name ring_hold_${delayed}_net
  incr delayed
}
puts [format "global_route: %d ring input registers, %d with less than %d ps of hold, %d delayed" \
  [dict size $ring_pins] $short $ring_hold_target $delayed]
reroute_repaired $build_dir/reports

write_db $build_dir/global_route.odb
