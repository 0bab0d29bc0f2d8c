source flow/engine/settings.tcl
set read_lefs 0
source flow/common/libraries.tcl
source flow/engine/macros.tcl
source flow/common/constraints.tcl
source flow/engine/query.tcl
source flow/engine/clock_arrivals.tcl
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

# EARLY REGISTERS
# Registers clocked well ahead of the aim get a delay buffer in front of each group that shares
# a leaf, round by round. The aim is a high percentile of the arrivals rather than the latest
# one, so that a single late leaf does not pull the whole tree towards it: aimed at the latest,
# the rounds kept finding new early groups and did not settle in four rounds.
for {set round 0} {$round < 4} {incr round} {
  set arrivals [register_arrivals]
  set times [lsort -real [lmap {pin entry} $arrivals {lindex $entry 0}]]
  set aim [lindex $times [expr {int($clock_early_percentile / 100.0 * ([llength $times] - 1))}]]
  set early {}
  dict for {pin entry} $arrivals {
    lassign $entry time net
    if {$aim - $time > $clock_early_window} {
      dict lappend early $net $pin
    }
  }
  if {![dict size $early]} break
  set index 0
  dict for {net pins} $early {
    insert_buffer -net $net -load_pins $pins -buffer_cell $clock_delay_buffer \
      -buffer_name clock_delay_${round}_$index -net_name clock_delay_${round}_$index
    incr index
  }
  puts [format "cts: round %d, %d registers more than %d ps ahead of the %d%% arrival %.1f ps (latest %.1f ps), %d delay buffers" \
    $round [llength [concat {*}[dict values $early]]] $clock_early_window $clock_early_percentile $aim [lindex $times end] $index]
  detailed_placement
  estimate_parasitics -placement
}
report_engine_clock

write_db $build_dir/clock_registers.odb
