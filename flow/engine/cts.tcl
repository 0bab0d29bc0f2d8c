source flow/engine/settings.tcl
set read_lefs 0
source flow/common/libraries.tcl
source flow/engine/macros.tcl
source flow/common/constraints.tcl
source flow/engine/query.tcl
source flow/engine/clock_arrivals.tcl
source flow/common/stages.tcl
read_db $build_dir/clock_registers.odb
read_constraints $engine_sdc $build_dir/logs/cts.sdc.log
unset_case_analysis [get_ports {scan_en test_mode}]
source flow/common/optimization.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MACROS
# The tiles and the SRAMs were taken off the clock before the register tree was built.
set block [ord::get_db_block]
set srams {}
set tiles {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram_* $master]} {
    lappend srams $inst
  } elseif {$master eq "aln_tile"} {
    lappend tiles $inst
  }
}

# SRAM CLOCK PROCEDURES
# An SRAM's clock pin is driven by a join buffer of its own, whose input joins the clock net
# nearby that comes nearest the pin's target without being late; delay buffers next to the pin
# make up the rest. The join buffer stands beside the driver of the net it joins, so that the
# net takes one buffer input and no long wire, and the buffer drives the wire to the pin. Hung
# on a leaf directly, a pin and its wire made that leaf's registers later (run
# engine-24pe-cts2); joined at the pin end of a long wire, the wire slowed whole branches of
# the register tree. The tiles' tree runs along the band next to the traceback banks and
# arrives well ahead of them, so its nets are candidates too. A traceback bank is aimed
# sram_clock_advance ahead of the middle of its tile's tb_data registers, which spread over
# up to 18 ps (run tile-24pe-route), a base buffer sram_clock_advance ahead of the engine's
# registers.
proc driver_arrival {net} {
  set driver [$net getFirstOutput]
  return [pin_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
}

proc sram_clock_time {inst join net {pin_name clk}} {
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  $join setLocation $x $y
  set input [$join findITerm A]
  $input connect $net
  est::estimate_parasitic_net [sta::find_net [$net getName]]
  est::estimate_parasitic_net [sta::find_net [[[$join findITerm Y] getNet] getName]]
  set time [pin_arrival [$inst getName]/$pin_name]
  $input disconnect
  est::estimate_parasitic_net [sta::find_net [$net getName]]
  return $time
}

proc hang_clock {inst target {pin_name clk}} {
  global block clock_nets clock_delay_buffer macro_clock_tolerance macro_clock_reach
  set pin [$inst findITerm $pin_name]
  lassign [$pin getAvgXY] found pin_x pin_y
  set name [string map {/ _ . _ \\ {} [ _ ] _} [$inst getName]]_clock
  set join [place_buffer ${name}_join $clock_delay_buffer $pin_x $pin_y]
  set join_net [drive $join [list $pin] ${name}_join]
  set candidates {}
  foreach {net time} $clock_nets {
    if {$time > $target} continue
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    lappend candidates [list $net [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
  }
  set candidates [lsort -integer -index 1 $candidates]
  set best ""
  set best_time 0
  foreach candidate [lrange $candidates 0 [expr {$macro_clock_reach - 1}]] {
    set net [lindex $candidate 0]
    set time [sram_clock_time $inst $join $net $pin_name]
    if {$time <= $target + $macro_clock_tolerance && ($best eq "" || $time > $best_time)} {
      set best $net
      set best_time $time
    }
  }
  # Far from every early net, the join buffer takes the earliest of those tried, and the miss is
  # printed.
  if {$best eq ""} {
    foreach candidate [lrange $candidates 0 [expr {$macro_clock_reach - 1}]] {
      set net [lindex $candidate 0]
      set time [sram_clock_time $inst $join $net $pin_name]
      if {$best eq "" || $time < $best_time} {
        set best $net
        set best_time $time
      }
    }
    utl::warn FLW 130 "no clock net tried reaches [$inst getName] by [format %.0f $target] ps, [format %.1f $best_time] ps at best"
  }
  lassign [[[$best getFirstOutput] getInst] getLocation] x y
  $join setLocation $x $y
  [$join findITerm A] connect $best
  estimate_parasitics -placement
  set net $join_net
  set delays 0
  while {[set time [pin_arrival [$inst getName]/$pin_name]] < $target - $macro_clock_tolerance && $delays < 12} {
    $pin disconnect
    set delay [place_buffer ${name}_$delays $clock_delay_buffer $pin_x $pin_y]
    [$delay findITerm A] connect $net
    set net [drive $delay [list $pin] ${name}_$delays]
    detailed_placement
    estimate_parasitics -placement
    incr delays
  }
  puts [format "cts: %s clocked at %.1f ps for %.1f ps, joined at %s through %d delay buffers" \
    [$inst getName] $time $target [$best getName] $delays]
}

# Nets of the ungated clock tree below the port, with the arrival at each driver: the register
# tree and the tiles' tree. The tiles and the SRAMs take the free-running clock, so nets behind
# a clock gate are left out. So are the nets from each tile's leaf buffer to its clock pin,
# since the ECO stage may take out the trims there: that moved an SRAM joined behind one by
# 14 ps (run engine-24pe-eco), and the port buffer's net, where the roots hang.
proc clock_net_arrivals {} {
  global block
  set result {}
  set nets [list [[$block findBTerm clk] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend nets $output
      if {[string match *_clock_join_net [$output getName]] || [$inst getName] eq "clock_port_buffer"} continue
      if {[string match *_tile_clock [$inst getName]] || [string match *_tile_trim_* [$inst getName]]} continue
      set drives_tile 0
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] eq "aln_tile"} {
          set drives_tile 1
        }
      }
      if {!$drives_tile} {
        lappend result $output [driver_arrival $output]
      }
    }
  }
  return $result
}

# TILE TREE
# The twelve clock pins face the central band in six columns, the bottom row's below the SRAM
# row and the top row's above it. A root buffer in the middle of the band's lower rows drives one
# branch buffer for each half of each row, and each branch drives a buffer next to each of its
# three pins, with repeaters on the way. The root takes the clock at the port, ahead of the
# register tree.
proc place_buffer {name master x y} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# A buffer's output net takes the buffer's name with _net added: a Verilog netlist cannot hold a
# wire and a cell of one name.
proc drive {driver loads name} {
  global block
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach load $loads {
    $load connect $net
  }
  return $net
}

set dbu [$block getDbUnitsPerMicron]

# CLOCK GATES
# The tree builder hangs the clock gates on the root of its ungated tree, which it places between
# its sinks: the streamer's gate in the west region, the walker's gate and the register tree's
# root beside the clock channel. The walker's gate, 40 um from the trunk out of the channel, then
# took its clock through about 300 um of wire, from the channel west to the root and back east
# (run gate-joins, tree stage: gate at 201.4 ps at SS on the estimates, the trunk net beside it
# at 86.9 ps). Routed, that wire came out far later than estimated and made the walker's column
# stage the latest registers, and the global-route rounds delayed the rest of the tree after them
# (run paired-runs: gate at 324.9 ps, registers at 688.6 ps). A gate more than gate_join_length from the driver of its
# clock net is joined, as an SRAM is, to the nearby ungated net that brings it nearest its
# arrival on the tree builder's balance without passing it, and delay buffers beside it make up
# the rest: buffers in place of wire keep that balance on routed wires. Buffers left driving
# nothing are taken out.
set gate_join_length 60 ;# um
set removed 0
proc clock_gate_cells {} {
  set gates {}
  set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend gates $inst
      } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $gates
}
# Manhattan distance in um from a gate's clock pin to the driver of its clock net.
proc gate_wire {inst} {
  set pin [$inst findITerm CLK]
  lassign [$pin getAvgXY] found x y
  lassign [[[[$pin getNet] getFirstOutput] getInst] getLocation] dx dy
  return [expr {(abs($x - $dx) + abs($y - $dy)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
foreach gate [clock_gate_cells] {
  set name [$gate getName]
  set before [pin_arrival $name/CLK]
  set length [gate_wire $gate]
  if {$length <= $gate_join_length} {
    puts [format "cts: clock gate %s at %.1f ps, %.0f um from its driver, left" $name $before $length]
    continue
  }
  # the nets that the gate may join, timed without its own pin
  set pin [$gate findITerm CLK]
  set old_net [$pin getNet]
  $pin disconnect
  est::estimate_parasitic_net [sta::find_net [$old_net getName]]
  set clock_nets [clock_net_arrivals]
  hang_clock $gate $before CLK
  # the buffers that drove only the gate's old net are taken out, up the chain
  set net $old_net
  while {![llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set inst [$driver getInst]
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
  puts [format "cts: clock gate %s was at %.1f ps through %.0f um of wire, now at %.1f ps" \
    $name $before $length [pin_arrival $name/CLK]]
}
detailed_placement
estimate_parasitics -placement
puts "cts: $removed idle clock buffers taken out"
report_engine_clock

# CLOCK PORT BUFFER
# The port drives one buffer beside it, and that buffer drives the roots. With the roots on the
# port net, the 93 um of wire from the south edge to the band hung on the chip's driver, and the
# engine's models, which can only give that load as one pin capacitance (20.4 fF), clocked about
# 10 ps later at SS than the routed engine under the same driver (run walker-pace, views agree).
# Behind the buffer the wire belongs to the engine and the models carry it.
set port_bterm [$block findBTerm clk]
set port_loads [lmap iterm [[$port_bterm getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
lassign [$port_bterm getFirstPinLocation] found port_x port_y
if {!$found} {
  error "cts: the clk port has no pin"
}
set port_buffer [place_buffer clock_port_buffer $tile_clock_buffer $port_x $port_y]
foreach load $port_loads {
  $load disconnect
}
[$port_buffer findITerm A] connect [$port_bterm getNet]
set port_net [drive $port_buffer $port_loads clock_port_buffer]
puts "cts: clock_port_buffer at ([format %.1f [expr {double($port_x) / $dbu}]], [format %.1f [expr {double($port_y) / $dbu}]]) um drives [llength $port_loads] loads of the clk port"
set pins {}
foreach tile $tiles {
  lassign [[$tile findITerm clk] getAvgXY] found x y
  dict set pins $tile [list $x $y]
}
set ys [lmap {tile xy} $pins {lindex $xy 1}]
set middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
set xs [lsort -integer -unique [lmap {tile xy} $pins {lindex $xy 0}]]
set centre [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
set inset [expr {2 * $dbu}]
set lower_y [expr {[tcl::mathfunc::min {*}$ys] + $inset}]
set upper_y [expr {[tcl::mathfunc::max {*}$ys] - $inset}]

# Repeaters every tile_clock_step along each branch, on the straight line between its ends.
proc repeat {net x0 y0 x1 y1 name} {
  global dbu tile_clock_buffer tile_clock_step
  set count [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / ($tile_clock_step * $dbu))}]
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    set repeater [place_buffer ${name}_$index $tile_clock_buffer \
      [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
    [$repeater findITerm A] connect $net
    set net [drive $repeater {} ${name}_$index]
  }
  return $net
}

set root [place_buffer tile_clock_root $tile_clock_buffer $centre $lower_y]
set root_net [drive $root {} tile_clock]
[$root findITerm A] connect $port_net
foreach row {lower upper} {
  set y [set ${row}_y]
  foreach half {west east} {
    set members {}
    dict for {tile xy} $pins {
      lassign $xy x pin_y
      if {($pin_y < $middle) == ($row eq "lower") && ($x < $centre) == ($half eq "west")} {
        lappend members $tile
      }
    }
    set branch_x [expr {[tcl::mathop::+ {*}[lmap tile $members {lindex [dict get $pins $tile] 0}]] / [llength $members]}]
    set branch [place_buffer tile_clock_${row}_$half $tile_clock_buffer $branch_x $y]
    [$branch findITerm A] connect [repeat $root_net $centre $lower_y $branch_x $y tile_clock_${row}_${half}_trunk]
    set branch_net [drive $branch {} tile_clock_${row}_$half]
    foreach tile $members {
      lassign [dict get $pins $tile] x pin_y
      set name [string map {\\ {} [ _ ] _ . _} [$tile getName]]_clock
      set leaf [place_buffer $name $tile_clock_buffer $x $y]
      [$leaf findITerm A] connect [repeat $branch_net $branch_x $y $x $y ${name}_trunk]
      drive $leaf [list [$tile findITerm clk]] $name
    }
  }
}

# WEST SRAM BRANCHES
# The base buffers stand at the west corners, where the register tree has no net early enough:
# joined to the nearest early nets, 130 um away, the query buffers were clocked 78 and 126 ps
# after their targets (run engine-24pe-col). A repeated branch runs along the band's lower rows
# to the west region, and from there one repeated branch goes to each pair of base buffers,
# ending in a buffer beside their clock pins whose net the join buffers can take. The branch
# takes the clock at the port through a root of its own, beside the tiles' root: hung from the
# tiles' tree, it followed the delay buffers that balance the tiles against the engine's
# registers, and the base buffers, whose writers are the engine's registers, came 43 ps later
# than aimed (run slvt-rebuild, global route). From the port, the level balance moves it with the
# register tree.
set base_pins {}
foreach sram $srams {
  if {[[$sram getMaster] getName] ne "fakeram_256x64"} continue
  lassign [[$sram findITerm clk] getAvgXY] found x y
  dict lappend base_pins [expr {$y < $middle ? "south" : "north"}] [list $x $y]
}
set west_x [expr {[tcl::mathfunc::max {*}[lmap xy [concat {*}[dict values $base_pins]] {lindex $xy 0}]] + 5 * $dbu}]
set west_root [place_buffer sram_clock_west_root $tile_clock_buffer $centre $lower_y]
[$west_root findITerm A] connect $port_net
set west_root_net [drive $west_root {} sram_clock_west_root]
set west [place_buffer sram_clock_west $tile_clock_buffer $west_x $lower_y]
[$west findITerm A] connect [repeat $west_root_net $centre $lower_y $west_x $lower_y sram_clock_west_trunk]
set west_net [drive $west {} sram_clock_west]
dict for {side xys} $base_pins {
  set end_y [expr {[tcl::mathop::+ {*}[lmap xy $xys {lindex $xy 1}]] / [llength $xys]}]
  set end [place_buffer sram_clock_$side $tile_clock_buffer $west_x $end_y]
  [$end findITerm A] connect [repeat $west_net $west_x $lower_y $west_x $end_y sram_clock_${side}_trunk]
  drive $end {} sram_clock_$side
}
source flow/common/supplies.tcl
detailed_placement
estimate_parasitics -placement

# The lower branches are shorter than the upper ones, so each early pin gets trimming buffers
# next to it, tried in every size, until it is within tile_clock_tolerance of the latest.
proc tile_pin_times {} {
  global tiles
  return [lmap tile $tiles {pin_arrival [$tile getName]/clk}]
}
for {set round 0} {$round < 6} {incr round} {
  set times [tile_pin_times]
  set latest [tcl::mathfunc::max {*}$times]
  set trimmed 0
  foreach tile $tiles time $times {
    if {$latest - $time <= $tile_clock_tolerance} continue
    set pin [$tile findITerm clk]
    set name [string map {\\ {} [ _ ] _ . _} [$tile getName]]_trim_$round
    set net [$pin getNet]
    lassign [$pin getAvgXY] found x y
    $pin disconnect
    set trim [place_buffer $name [lindex $tile_clock_trims 0] $x [expr {$y < $middle ? $lower_y : $upper_y}]]
    [$trim findITerm A] connect $net
    drive $trim [list $pin] $name
    set chosen [lindex $tile_clock_trims 0]
    set best inf
    est::estimate_parasitic_net [sta::find_net [$net getName]]
    est::estimate_parasitic_net [sta::find_net $name]
    foreach master $tile_clock_trims {
      $trim swapMaster [[ord::get_db] findMaster $master]
      set miss [expr {abs($latest - [pin_arrival [$tile getName]/clk])}]
      if {$miss < $best} {
        set best $miss
        set chosen $master
      }
    }
    $trim swapMaster [[ord::get_db] findMaster $chosen]
    incr trimmed
  }
  if {!$trimmed} break
  detailed_placement
  estimate_parasitics -placement
  puts "cts: round $round, $trimmed tile clock pins trimmed towards [format %.1f $latest] ps"
}
report_engine_clock

# BALANCE
# The engine's registers and the tile registers are brought together by delay buffers ahead of
# one tree or the other (balance_levels). Both trees are SLVT, so a balance at SS holds at FF:
# with RVT tile trees the engine's registers came 16.9 ps before the tiles' at SS and 31.2 ps
# after them at FF (run clean-rebuild).
balance_levels $clock_delay_buffer {} {detailed_placement; estimate_parasitics -placement}
report_engine_clock

# SRAM CLOCKS
set engine_mean [register_mean]
set clock_nets [clock_net_arrivals]
set targets {}
foreach tile $tiles {
  set traceback [expr {[pin_arrival [$tile getName]/clk] + ([tile_figure traceback_earliest] + [tile_figure traceback_latest]) / 2.0}]
  foreach load [block_loads [[$tile findITerm {tb_data[0]}] getNet] 3] {
    if {[[[$load getInst] getMaster] getName] eq "fakeram_256x128"} {
      dict set targets [$load getInst] [expr {$traceback - $sram_clock_advance}]
    }
  }
}
foreach sram $srams {
  if {![dict exists $targets $sram]} {
    dict set targets $sram [expr {$engine_mean - $sram_clock_advance}]
  }
}
dict for {sram target} $targets {
  hang_clock $sram $target
}
detailed_placement
estimate_parasitics -placement
report_engine_clock
report_sram_advances ss
report_sram_advances ff

# PORT BUDGETS
# Sourced again now that the tree is built, so that port delays count from the registers'
# mean clock arrival at each corner.
set ::clock_tree_built 1
read_constraints $engine_sdc $build_dir/logs/cts.sdc.log
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min

write_db $build_dir/cts_tree.odb

# REPAIR
repair_after_tree $setup_margin $hold_margin

estimate_parasitics -placement
report_engine_clock
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build_dir/cts.odb
