source flow/tile/settings.tcl
set read_lefs 0
source flow/common/libraries.tcl
source flow/common/constraints.tcl
source flow/tile/clock_arrivals.tcl
source flow/common/stages.tcl
read_db $build_dir/resize.odb
read_constraints constraints/tile_func.sdc $build_dir/logs/cts.sdc.log
source flow/common/optimization.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, a thin low layer. The tree is routed on
# M4 to M6, so it is estimated with M5's resistance and capacitance.
set_wire_rc -clock -layer M5

# CLOCK GATE
# The PE array's gate sits at the centre of its 1,488 registers, so that its subtree starts
# where the ungated trunk ends and both branches have the same depth.
set block [ord::get_db_block]
set gate [$block findInst $clock_gate]
set sum_x 0
set sum_y 0
set sinks 0
foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
  if {[$iterm getInst] eq $gate} continue
  lassign [[$iterm getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
  incr sinks
}
$gate setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
$gate swapMaster [[ord::get_db] findMaster $clock_gate_cell]
detailed_placement
puts "cts: $clock_gate moved to [$gate getLocation] as $clock_gate_cell, at the centre of its $sinks registers"

# TREE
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
report_clock_arrivals

# EARLY REGISTERS
# The builder hangs a few registers on trunk nets or short branches, 50 to 70 ps ahead of the
# rest, so they are delayed towards the latest register.
delay_early_registers $clock_delay_buffer $clock_early_window 100 4
report_clock_arrivals

# LEAF DRIVERS
# The engine clocks the traceback SRAMs 60 to 80 ps ahead of the tb_data registers, within its
# skew limit of 100 ps, so no register of the tile may be clocked more than 20 ps after those.
# The builder drives every leaf with the same buffer, so a leaf's arrival follows its load, and
# many tb_data registers sit on light leaves that are clocked early. The driver of each early
# tb_data leaf, and then of each leaf within a few ps of the latest, is tried in every size and
# keeps the best. Delay does not follow drive strength in this library, so each size is timed.
proc leaf_trial {driver net masters goal} {
  set parent [sta::find_net [[[$driver findITerm A] getNet] getName]]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [$iterm getName]
    }
  }
  set chosen [[$driver getMaster] getName]
  set best ""
  foreach master $masters {
    replace_cell [$driver getName] $master
    est::estimate_parasitic_net [sta::find_net [$net getName]]
    est::estimate_parasitic_net $parent
    set times [lmap pin $pins {pin_arrival [string map {\\ {}} $pin]}]
    set score [{*}$goal $pins $times]
    if {$score ne "" && ($best eq "" || $score > $best)} {
      set best $score
      set chosen $master
    }
  }
  replace_cell [$driver getName] $chosen
  est::estimate_parasitic_net [sta::find_net [$net getName]]
  est::estimate_parasitic_net $parent
  return $chosen
}

# Early tb_data leaves: the latest tb_data arrival, as long as the leaf stays within the latest.
proc traceback_goal {pins times} {
  if {[tcl::mathfunc::max {*}$times] > $::latest} {
    return ""
  }
  set traceback {}
  foreach pin $pins time $times {
    if {[string match traceback_word* $pin]} {
      lappend traceback $time
    }
  }
  return [tcl::mathfunc::min {*}$traceback]
}

# Late leaves: the earliest arrival, as long as no register falls below the tb_data registers.
proc late_goal {pins times} {
  if {[tcl::mathfunc::min {*}$times] < $::traceback_floor} {
    return ""
  }
  return [expr {-[tcl::mathfunc::max {*}$times]}]
}

set block [ord::get_db_block]
set arrivals [register_arrivals]
set ::latest [tcl::mathfunc::max {*}[lmap {pin entry} $arrivals {lindex $entry 0}]]
set early {}
dict for {pin entry} $arrivals {
  lassign $entry time net
  if {[string match traceback_word* $pin] && $::latest - $time > $traceback_window} {
    dict set early $net [expr {[dict exists $early $net] ? min([dict get $early $net], $time) : $time}]
  }
}
set resized 0
foreach {net time} [concat {*}[lsort -real -index 1 [lmap {net time} $early {list $net $time}]]] {
  set db_net [$block findNet $net]
  set driver [[$db_net getFirstOutput] getInst]
  if {[[$driver getMaster] getName] ni $clock_leaf_buffers} continue
  set original [[$driver getMaster] getName]
  if {[leaf_trial $driver $db_net $clock_leaf_buffers traceback_goal] ne $original} {
    incr resized
  }
}
puts "cts: $resized of [dict size $early] early tb_data leaves resized"
report_clock_arrivals

set arrivals [register_arrivals]
set ::traceback_floor [tcl::mathfunc::min {*}[dict values [dict map {pin entry} [dict filter $arrivals key traceback_word*] {lindex $entry 0}]]]
set latest [tcl::mathfunc::max {*}[lmap {pin entry} $arrivals {lindex $entry 0}]]
set late {}
dict for {pin entry} $arrivals {
  lassign $entry time net
  if {$time - $::traceback_floor > $traceback_window && $latest - $time < $clock_late_window} {
    dict set late $net [expr {[dict exists $late $net] ? max([dict get $late $net], $time) : $time}]
  }
}
set resized 0
foreach {net time} [concat {*}[lsort -real -decreasing -index 1 [lmap {net time} $late {list $net $time}]]] {
  set db_net [$block findNet $net]
  set driver [[$db_net getFirstOutput] getInst]
  if {[[$driver getMaster] getName] ni $clock_leaf_buffers} continue
  set original [[$driver getMaster] getName]
  if {[leaf_trial $driver $db_net $clock_leaf_buffers late_goal] ne $original} {
    incr resized
  }
}
puts "cts: $resized of [dict size $late] late leaves resized"
detailed_placement
estimate_parasitics -placement
report_clock_arrivals

# PORT BUDGETS
# Sourced again now that the tree is built, so that port delays count from the registers'
# mean clock arrival at each corner.
set ::clock_tree_built 1
read_constraints constraints/tile_func.sdc $build_dir/logs/cts.sdc.log
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min

write_db $build_dir/cts_tree.odb

# REPAIR
repair_after_tree $setup_margin $hold_margin

estimate_parasitics -placement
report_clock_arrivals
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build_dir/cts.odb
