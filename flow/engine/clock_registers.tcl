source flow/engine/settings.tcl
set read_lefs 0
source flow/common/libraries.tcl
source flow/engine/macros.tcl
source flow/common/constraints.tcl
source flow/engine/query.tcl
source flow/engine/clock_arrivals.tcl
source flow/common/stages.tcl
read_db $build_dir/detail_place.odb
read_constraints $engine_sdc $build_dir/logs/clock_registers.sdc.log
unset_case_analysis [get_ports {scan_en test_mode}]
source flow/common/optimization.tcl
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# Each tile carries its own tree of about 250 ps, and the builder balances a macro tree against
# the register tree of the same net with chains of delay buffers on both. The tiles and the
# SRAMs are taken off the clock, the register tree is built alone, and each macro's clock pin
# is then hung on the net of that tree that clocks it at its own target.
set block [ord::get_db_block]
set srams {}
set tiles {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram_* $master]} {
    [$inst findITerm clk] disconnect
    lappend srams $inst
  } elseif {$master eq "aln_tile"} {
    [$inst findITerm clk] disconnect
    lappend tiles $inst
  }
}
puts "cts: [llength $tiles] tile and [llength $srams] SRAM clock pins taken off the clock"

# CLOCK GATES
# The RTL instantiates the kit's RVT clock gate. The tree below each gate is SLVT, as are the
# tiles' trees, so that every register's arrival shrinks alike from SS to FF; the gates take the
# SLVT cell of the same footprint.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(ICGx[0-9]+)_ASAP7_75t_R$} $master -> size]} {
    $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
    incr swapped
  }
}
puts "cts: $swapped clock gates swapped to SLVT"

# REGISTER TREE
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_engine_clock

# LEAF PARENTS
# The tree builder hung some leaf groups on a branch across the die: the west region's ring
# input and result FIFO leaves came from a level-4 branch 370 um east, through three long-wire
# buffers, about 170 ps after the median leaf (run zdrop-rebuild). Each leaf buffer that starts
# later than the median leaf by more than leaf_parent_gain is tried on the nearest earlier
# branch nets, straight or through a new repeater, and takes the one that brings its start
# nearest the median without pushing its input slew (or the repeater's) over leaf_parent_slew.
# Buffers left driving nothing are taken out.
#
# A leaf hung straight on a distant branch puts its wire on that branch net and delays every
# other load of it: clknet_3_1_1_clk_regs, which reached 110 um west to a moved leaf, cost 96 ps
# on global-route wires (run leaf-parents). A straight hang is therefore tried only within
# leaf_parent_direct of the branch driver, and the repeater stands beside that driver, so that
# the branch net takes one buffer input and the long wire is the repeater's own. A move that
# delays any other load of the branch net by more than leaf_parent_harm is refused.
#
# The estimate runs a wire straight across a tile, whose blockages the router must go round:
# clock_leaf_repeater_10, in the channel between tiles[0] and tiles[1], drove a leaf 114 um west
# across tiles[0] and came 83 ps later on global-route wires than estimated (probe on run
# leaf-parents' placement). A branch is not tried for a leaf when both L-shaped paths between
# the branch driver and the leaf cross a tile.
set leaf_parent_reach 12 ;# nearest earlier branch nets tried for each late leaf
set leaf_parent_gain 10 ;# ps, least gain for a move
set leaf_parent_slew 100 ;# ps at SS, about the worst leaf input slew that the tree builder left (97 ps)
set leaf_parent_direct 30 ;# um from the branch driver, the cluster diameter
set leaf_parent_harm 3 ;# ps at SS, on the other loads of the branch net
proc tree_buffers {} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend found $inst
      lappend nets $output
    }
  }
  return $found
}
proc branch_arrival {net} {
  set driver [$net getFirstOutput]
  return [pin_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
}
proc input_slew {inst} {
  return [get_property [sta::find_pin [$inst getName]/A] slew_max]
}
proc leaf_start {inst} {
  return [pin_arrival [$inst getName]/A]
}
proc estimate_nets {args} {
  foreach net $args {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
}
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "aln_tile"} continue
  set box [$inst getBBox]
  lappend tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $tile_boxes]} {
  error "clock_registers: no aln_tile instance found"
}
proc segment_crosses_tile {x0 y0 x1 y1} {
  foreach box $::tile_boxes {
    lassign $box left bottom right top
    if {$y0 == $y1} {
      if {$y0 > $bottom && $y0 < $top && max($x0, $x1) > $left && min($x0, $x1) < $right} {
        return 1
      }
    } elseif {$x0 > $left && $x0 < $right && max($y0, $y1) > $bottom && min($y0, $y1) < $top} {
      return 1
    }
  }
  return 0
}
proc path_crosses_tile {x0 y0 x1 y1} {
  set across_first [expr {[segment_crosses_tile $x0 $y0 $x1 $y0] || [segment_crosses_tile $x1 $y0 $x1 $y1]}]
  set up_first [expr {[segment_crosses_tile $x0 $y0 $x0 $y1] || [segment_crosses_tile $x0 $y1 $x1 $y1]}]
  return [expr {$across_first && $up_first}]
}
proc load_arrivals {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    dict set result $name [pin_arrival $name]
  }
  return $result
}
proc worst_harm {before} {
  set worst 0.0
  dict for {name time} $before {
    set worst [expr {max($worst, [pin_arrival $name] - $time)}]
  }
  return $worst
}
set leaves {}
set branches {}
foreach inst [tree_buffers] {
  set name [$inst getName]
  if {[string match clkbuf_leaf_* $name]} {
    lappend leaves $inst
  } elseif {[string match *_clk_regs $name] || [string match wire* $name] || [string match max_length* $name]} {
    set net [[$inst findITerm Y] getNet]
    lappend branches [list $net [branch_arrival $net] $inst]
  }
}
set starts [lsort -real [lmap leaf $leaves {leaf_start $leaf}]]
set median [lindex $starts [expr {[llength $starts] / 2}]]
set ordered [lsort -real -decreasing -index 1 [lmap leaf $leaves {list $leaf [leaf_start $leaf]}]]
set repeater_master [[ord::get_db] findMaster [lindex $clock_buffers end]]
set dbu [$block getDbUnitsPerMicron]
set moved 0
set repeaters 0
set refused 0
set across 0
foreach entry $ordered {
  lassign $entry leaf start
  if {$start < $median + $leaf_parent_gain} break
  set input [$leaf findITerm A]
  set original [$input getNet]
  lassign [$leaf getLocation] leaf_x leaf_y
  set candidates {}
  foreach branch $branches {
    lassign $branch net time driver
    if {$net eq $original || $time > $start - 2 * $leaf_parent_gain} continue
    lassign [$driver getLocation] x y
    if {[path_crosses_tile $x $y $leaf_x $leaf_y]} {
      incr across
      continue
    }
    lappend candidates [list $net [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}] $x $y]
  }
  set candidates [lsort -integer -index 1 $candidates]
  set slew_cap [expr {max([input_slew $leaf], $leaf_parent_slew)}]
  set repeater [odb::dbInst_create $block $repeater_master clock_leaf_repeater_$repeaters]
  set repeater_net [odb::dbNet_create $block clock_leaf_repeater_${repeaters}_net]
  $repeater_net setSigType CLOCK
  [$repeater findITerm Y] connect $repeater_net
  set best [list $original 0 $start]
  foreach candidate [lrange $candidates 0 [expr {$leaf_parent_reach - 1}]] {
    lassign $candidate net distance x y
    set before [load_arrivals $net]
    foreach through {0 1} {
      if {!$through && $distance > $leaf_parent_direct * $dbu} continue
      $input disconnect
      if {$through} {
        $repeater setLocation $x $y
        $repeater setPlacementStatus PLACED
        [$repeater findITerm A] connect $net
        $input connect $repeater_net
        estimate_nets $original $net $repeater_net
        set slew [expr {max([input_slew $leaf], [input_slew $repeater])}]
      } else {
        $input connect $net
        estimate_nets $original $net
        set slew [input_slew $leaf]
      }
      set time [leaf_start $leaf]
      set harm [worst_harm $before]
      if {$time < $start - $leaf_parent_gain && $slew <= $slew_cap && $harm > $leaf_parent_harm} {
        incr refused
      }
      if {$time < $start - $leaf_parent_gain && $slew <= $slew_cap && $harm <= $leaf_parent_harm
          && abs($time - $median) < abs([lindex $best 2] - $median)} {
        set best [list $net $through $time]
      }
      $input disconnect
      if {$through} {
        [$repeater findITerm A] disconnect
      }
      $input connect $original
      estimate_nets $original $net
      if {!$through && $slew <= $slew_cap && $harm <= $leaf_parent_harm} break
    }
  }
  lassign $best net through time
  if {$net eq $original} {
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $repeater_net
    continue
  }
  $input disconnect
  if {$through} {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    $repeater setLocation $x $y
    [$repeater findITerm A] connect $net
    $input connect $repeater_net
    incr repeaters
  } else {
    $input connect $net
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $repeater_net
  }
  estimate_nets $original $net
  incr moved
  puts [format "cts: %s moved from %s to %s%s, %.1f to %.1f ps" [$leaf getName] [$original getName] \
    [$net getName] [expr {$through ? " through a repeater" : ""}] $start $time]
}
puts [format "cts: %d hangs refused for delaying another load of the branch net by more than %d ps, %d branches not tried across a tile" \
  $refused $leaf_parent_harm $across]

# BUFFERS LEFT IDLE
# A buffer whose loads are all gone, or are only the tree builder's dummy loads, is removed with
# them.
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [tree_buffers] {
    set output [[$inst findITerm Y] getNet]
    set loads {}
    set real 0
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      lappend loads $load
      set load_output [$load findITerm Y]
      if {![string match BUF* [[$load getMaster] getName]] || $load_output eq "NULL" || [$load_output getNet] ne "NULL"} {
        incr real
      }
    }
    if {$real} continue
    foreach load $loads {
      odb::dbInst_destroy $load
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set changed 1
  }
}
puts [format "cts: %d of %d leaves later than %.1f ps moved to an earlier branch (%d through a repeater), %d idle buffers taken out" \
  $moved [llength $leaves] [expr {$median + $leaf_parent_gain}] $repeaters $removed]
detailed_placement
estimate_parasitics -placement
report_engine_clock

# LATE LEAVES
# A few leaves end well after the rest. Each is tried with every leaf buffer and keeps the one
# that clocks its latest register earliest.
proc latest_on {net} {
  set times {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lappend times [pin_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return [tcl::mathfunc::max {*}$times]
}
set arrivals [register_arrivals]
set times [lsort -real [lmap {pin entry} $arrivals {lindex $entry 0}]]
set typical [lindex $times [expr {int(0.9 * [llength $times])}]]
set late {}
dict for {pin entry} $arrivals {
  lassign $entry time net
  if {$time > $typical + $clock_late_window} {
    dict set late $net 1
  }
}
set resized 0
foreach name [dict keys $late] {
  set net [$block findNet $name]
  set driver [[$net getFirstOutput] getInst]
  set original [[$driver getMaster] getName]
  if {$original ni $clock_leaf_buffers} continue
  set chosen $original
  set best [latest_on $net]
  foreach master $clock_leaf_buffers {
    replace_cell [$driver getName] $master
    estimate_parasitics -placement
    set time [latest_on $net]
    if {$time < $best} {
      set best $time
      set chosen $master
    }
  }
  replace_cell [$driver getName] $chosen
  estimate_parasitics -placement
  if {$chosen ne $original} {
    incr resized
  }
}
puts [format "cts: %d of %d leaves later than %.1f ps resized" $resized [dict size $late] [expr {$typical + $clock_late_window}]]
detailed_placement
estimate_parasitics -placement

# DELAY BUFFER SIZE
# A delay buffer drives a whole leaf group: at the smallest size some groups' clock pins
# slewed up to 126 ps at TT (run engine-24pe-col; 60 ps allowed). Each new one grows, through
# the tree's buffers, until its clock pins slew no more than clock_slew_aim at SS; the next
# round delays again whatever the stronger buffer left early.
proc worst_load_slew {inst} {
  set worst 0.0
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
proc size_for_slew {cells} {
  global clock_buffers clock_slew_aim
  set grown 0
  set left 0
  foreach cell $cells {
    set name [get_full_name $cell]
    set inst [[ord::get_db_block] findInst $name]
    set sizes [lrange $clock_buffers [expr {[lsearch -exact $clock_buffers [[$inst getMaster] getName]] + 1}] end]
    set slew [worst_load_slew $inst]
    foreach master $sizes {
      if {$slew <= $clock_slew_aim} break
      replace_cell $name $master
      estimate_parasitics -placement
      set slew [worst_load_slew $inst]
      incr grown
    }
    if {$slew > $clock_slew_aim} {
      incr left
    }
  }
  puts [format "cts: %d delay buffers, %d size steps for slew, %d still over %d ps" [llength $cells] $grown $left $clock_slew_aim]
}

# EARLY REGISTERS
# The aim is a high percentile of the arrivals rather than the latest one, so that a single late
# leaf does not pull the whole tree towards it: aimed at the latest, the rounds kept finding new
# early groups and did not settle in four rounds. Each round's buffers then grow for slew. A
# round delays a group by one buffer, about 15 ps at SS, and after four rounds 3,279 registers
# were still more than 30 ps ahead of the aim, the earliest 91 ps (run clean-rebuild), so the
# rounds go on until none is left or eight have run.
set early_rounds 8
proc size_round_for_slew {round} {
  size_for_slew [get_cells clock_delay_${round}_*]
}
delay_early_registers $clock_delay_buffer $clock_early_window $clock_early_percentile $early_rounds size_round_for_slew

# PORT REGISTERS
# Sign-off holds the registers on the ring and scan ports within 5% of the period (55.6 ps)
# of their mean arrival at every corner. The output registers at the east end come last, and
# at FF they stood 60.7 ps after the mean (run engine-24pe-col). The port registers clocked
# more than port_clock_window before the latest one at both corners get delay buffers, which
# draws the mean towards the late ones; the late ones cannot be made earlier here without
# moving the whole east branch.
set port_clock_window 40 ;# ps before the latest port register, at SS and at FF
proc port_clock_pins {arrivals} {
  set clock_pins {}
  foreach inst [port_registers] {
    set pin [sta::find_pin [$inst getName]/CLK]
    if {$pin eq "NULL" || $pin eq ""} continue
    set clock_pin [sta::get_full_name $pin]
    if {[dict exists $arrivals $clock_pin]} {
      dict set clock_pins $clock_pin 1
    }
  }
  return [dict keys $clock_pins]
}
proc port_spread {ports arrivals} {
  set times [lmap pin $ports {lindex [dict get $arrivals $pin] 0}]
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  set latest [tcl::mathfunc::max {*}$times]
  set earliest [tcl::mathfunc::min {*}$times]
  return [list $mean $earliest $latest]
}
for {set round 0} {$round < 3} {incr round} {
  set at_ss [register_arrivals ss]
  set at_ff [register_arrivals ff]
  set ports [port_clock_pins $at_ss]
  lassign [port_spread $ports $at_ss] mean_ss earliest_ss latest_ss
  lassign [port_spread $ports $at_ff] mean_ff earliest_ff latest_ff
  puts [format "cts: %d port registers, SS %.1f to %.1f ps (mean %.1f), FF %.1f to %.1f ps (mean %.1f)" \
    [llength $ports] $earliest_ss $latest_ss $mean_ss $earliest_ff $latest_ff $mean_ff]
  set early {}
  foreach pin $ports {
    lassign [dict get $at_ss $pin] time_ss net
    set time_ff [lindex [dict get $at_ff $pin] 0]
    if {$latest_ss - $time_ss > $port_clock_window && $latest_ff - $time_ff > $port_clock_window} {
      dict lappend early $net $pin
    }
  }
  if {![dict size $early]} break
  set index 0
  dict for {net pins} $early {
    insert_buffer -net $net -load_pins $pins -buffer_cell $clock_delay_buffer \
      -buffer_name clock_port_${round}_${index}_ -net_name clock_port_${round}_${index}_net
    incr index
  }
  puts [format "cts: port round %d, %d port registers more than %d ps before the latest, %d delay buffers" \
    $round [llength [concat {*}[dict values $early]]] $port_clock_window $index]
  detailed_placement
  estimate_parasitics -placement
  size_for_slew [get_cells clock_port_${round}_*]
}
set at_ss [register_arrivals ss]
set at_ff [register_arrivals ff]
set ports [port_clock_pins $at_ss]
lassign [port_spread $ports $at_ss] mean_ss earliest_ss latest_ss
lassign [port_spread $ports $at_ff] mean_ff earliest_ff latest_ff
puts [format "cts: port registers after the rounds, SS %.1f to %.1f ps (mean %.1f), FF %.1f to %.1f ps (mean %.1f)" \
  $earliest_ss $latest_ss $mean_ss $earliest_ff $latest_ff $mean_ff]
report_engine_clock

write_db $build_dir/clock_registers.odb
