# Clock arrivals across both levels. A tile register is clocked at the arrival at its tile's
# clock pin plus its delay inside the tile, which the tile flow reports from its own extracted
# tree for each corner.
set tile_clock_file [expr {[info exists ::env(TILE_CLOCK)] ? $::env(TILE_CLOCK) : "build/tile/reports/final/clock.tcl"}]
source $tile_clock_file

# Delay in ps from a tile's clock pin to its registers.
proc tile_figure {name {corner ss}} {
  return [expr {[dict get $::tile_clock $corner $name] - [dict get $::tile_clock $corner port]}]
}

proc macro_masters {} {
  return {fakeram_256x128 fakeram_256x64 aln_tile}
}

# Clock pin of each engine register, with its arrival at one corner in ps and its net.
proc register_arrivals {{corner ss} {clock clk}} {
  set result {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [macro_masters]] $clock] {
    set net [sta::get_full_name [$pin net]]
    dict set result [sta::get_full_name $pin] [list [expr {[dict get $corners $corner] * 1e12}] $net]
  }
  return $result
}

# Arrival in ps of one clock pin at one corner, after the last change.
proc pin_arrival {pin {corner ss} {clock clk}} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise]
  if {![dict exists $found $clock $corner]} {
    error "pin_arrival: $pin has no $clock arrival at $corner"
  }
  return [expr {[dict get $found $clock $corner] * 1e12}]
}

proc tile_instances {} {
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "aln_tile"} {
      lappend tiles [$inst getName]
    }
  }
  return [lsort -command {apply {{a b} {
    regexp {(\d+)} $a -> x
    regexp {(\d+)} $b -> y
    expr {$x - $y}
  }}} $tiles]
}

# Latest register of either level at SS.
proc engine_latest {arrivals} {
  set latest [tcl::mathfunc::max {*}[lmap {pin entry} $arrivals {lindex $entry 0}]]
  foreach tile [tile_instances] {
    set latest [expr {max($latest, [pin_arrival $tile/clk] + [tile_figure insertion])}]
  }
  return $latest
}

# For each corner: the engine's registers, the tile clock pins and the tile registers behind
# them, the skew over both levels, the largest step between chain neighbours and how far ahead
# of its writers each SRAM is clocked.
proc engine_clock_figures {{clock clk}} {
  set found [dict get [::clock_arrival::latencies [macro_masters]] $clock]
  set result {}
  foreach corner [dict keys [dict get $found [lindex [dict keys $found] 0]]] {
    set engine [lmap {pin corners} $found {expr {[dict get $corners $corner] * 1e12}}]
    set pins {}
    set low {}
    set high {}
    foreach tile [tile_instances] {
      if {[catch {pin_arrival $tile/clk $corner $clock} arrival]} continue
      lappend pins $arrival
      lappend low [expr {$arrival + [tile_figure earliest $corner]}]
      lappend high [expr {$arrival + [tile_figure insertion $corner]}]
    }
    set step 0.0
    foreach a [lrange $pins 0 end-1] b [lrange $pins 1 end] {
      set step [expr {max($step, abs($a - $b))}]
    }
    if {![llength $pins]} {
      set pins {0.0}
    }
    set earliest [tcl::mathfunc::min {*}$engine {*}$low]
    set latest [tcl::mathfunc::max {*}$engine {*}$high]
    dict set result $corner [dict create \
      registers [llength $engine] \
      engine_earliest [tcl::mathfunc::min {*}$engine] \
      engine_latest [tcl::mathfunc::max {*}$engine] \
      engine_mean [expr {[tcl::mathop::+ {*}$engine] / [llength $engine]}] \
      tile_pin_earliest [tcl::mathfunc::min {*}$pins] \
      tile_pin_latest [tcl::mathfunc::max {*}$pins] \
      neighbour_step $step \
      insertion $latest \
      skew [expr {$latest - $earliest}]]
  }
  return $result
}

proc report_engine_clock {{clock clk}} {
  dict for {corner figures} [engine_clock_figures $clock] {
    dict with figures {
      puts [format "clock %s at %s: %d engine registers %.1f to %.1f ps (mean %.1f), tile pins %.1f to %.1f ps (neighbours within %.1f), insertion %.1f ps, skew %.1f ps over both levels" \
        $clock $corner $registers $engine_earliest $engine_latest $engine_mean $tile_pin_earliest $tile_pin_latest $neighbour_step $insertion $skew]
    }
  }
}

# BALANCE BETWEEN THE LEVELS
# Delay buffers between the port and the register tree where the engine's registers come first,
# and between the port and the tiles' tree where the tile registers do. A buffer is kept while
# it narrows the skew over both levels by more than 1 ps, or leaves it within 1 ps and brings
# the larger of the two corners' mean gaps down. The commands in begin and end run before and after each change
# (legalization and the parasitics of the stage).
proc register_mean {{corner ss}} {
  set times [lmap {pin entry} [register_arrivals $corner] {lindex $entry 0}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
proc tile_register_mean {{corner ss}} {
  set times [lmap tile [tile_instances] {pin_arrival $tile/clk $corner}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times] + [tile_figure mean $corner]}]
}
proc corner_gaps {} {
  return [lmap corner {ss ff} {expr {[register_mean $corner] - [tile_register_mean $corner]}}]
}
proc worst_gap {gaps} {
  return [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
}
proc worst_skew {} {
  set worst 0.0
  dict for {corner figures} [engine_clock_figures] {
    set worst [expr {max($worst, [dict get $figures skew])}]
  }
  return $worst
}
# The cell on the port net through which the clock reaches the tiles' tree.
# The net that the clock roots hang on: behind the port buffer once the tree stage has placed it.
proc clock_port_net {} {
  set block [ord::get_db_block]
  set buffer [$block findInst clock_port_buffer]
  if {$buffer ne "NULL"} {
    return [[$buffer findITerm Y] getNet]
  }
  return [[$block findBTerm clk] getNet]
}
proc tile_tree_head {} {
  set block [ord::get_db_block]
  set port_net [clock_port_net]
  set inst [$block findInst tile_clock_root]
  while {[set net [[$inst findITerm A] getNet]] ne $port_net} {
    set inst [[$net getFirstOutput] getInst]
  }
  return $inst
}
# Takes a buffer out, its loads back on its input net.
proc remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
proc balance_levels {buffer begin end {prefix clock_balance} {limit 16} {remove remove_buffer}} {
  set block [ord::get_db_block]
  set port_net [clock_port_net]
  set root [$block findInst tile_clock_root]
  set gaps [corner_gaps]
  set skew [worst_skew]
  set delays {engine 0 tiles 0}
  for {set index 0} {$index < $limit} {incr index} {
    set name ${prefix}_$index
    uplevel #0 $begin
    # The side is set by the corner with the larger gap: set by SS alone, the global-route stage
    # delayed the register tree at a gap of -1.2 ps at SS while the engine's registers came
    # 13.6 ps after the tiles' at FF (run slvt-rebuild).
    lassign $gaps gap_ss gap_ff
    if {(abs($gap_ss) >= abs($gap_ff) ? $gap_ss : $gap_ff) < 0} {
      set side engine
      set head [tile_tree_head]
      set loads {}
      foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $head} {
          lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
      }
      insert_buffer -net [$port_net getName] -load_pins $loads -buffer_cell $buffer \
        -buffer_name $name -net_name ${name}_net
    } else {
      set side tiles
      insert_buffer -net [[[$root findITerm A] getNet] getName] -load_pins [list [$root getName]/A] \
        -buffer_cell $buffer -buffer_name $name -net_name ${name}_net
    }
    set inserted [lindex [lmap inst [$block getInsts] {expr {[string match ${name}* [$inst getName]] ? $inst : [continue]}}] 0]
    [[$inserted findITerm Y] getNet] setSigType CLOCK
    uplevel #0 $end
    set next [corner_gaps]
    set next_skew [worst_skew]
    # The skew over both levels is the target; the mean gaps decide between steps that leave it
    # within 1 ps. Judged on the gaps first, a buffer that took the skew from 78.1 to 68.7 ps
    # was refused (run slvt-rebuild, tree stage).
    if {!($next_skew < $skew - 1.0 || ($next_skew <= $skew + 1.0 && [worst_gap $next] < [worst_gap $gaps]))} {
      puts [format "balance: buffer %d ahead of the %s would leave gaps of %.1f and %.1f ps and skew %.1f ps, taken out" \
        $index $side {*}$next $next_skew]
      uplevel #0 $begin
      {*}$remove $inserted
      uplevel #0 $end
      break
    }
    dict incr delays $side
    set gaps $next
    set skew $next_skew
    puts [format "balance: buffer %d ahead of the %s, gaps %.1f and %.1f ps, skew %.1f ps" $index $side {*}$gaps $skew]
  }
  puts [format "balance: %d delay buffers ahead of the register tree and %d ahead of the tiles' tree, engine registers after the tile registers by %.1f ps at SS and %.1f ps at FF" \
    [dict get $delays engine] [dict get $delays tiles] {*}$gaps]
}

# SRAM CLOCK ADVANCE
# How far each SRAM's clock pin comes ahead of its writers at one corner: a traceback bank ahead
# of the middle of its tile's tb_data registers, a base buffer ahead of the engine registers'
# mean, as the tree stage aims them (sram_clock_advance).
proc sram_advances {{corner ss}} {
  set block [ord::get_db_block]
  set writers {}
  foreach tile [tile_instances] {
    set inst [$block findInst $tile]
    set middle [expr {[pin_arrival $tile/clk $corner] + ([tile_figure traceback_earliest $corner] + [tile_figure traceback_latest $corner]) / 2.0}]
    foreach load [block_loads [[$inst findITerm {tb_data[0]}] getNet] 3] {
      if {[[[$load getInst] getMaster] getName] eq "fakeram_256x128"} {
        dict set writers [[$load getInst] getName] $middle
      }
    }
  }
  set mean [register_mean $corner]
  set result {}
  foreach inst [$block getInsts] {
    if {![string match fakeram_* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set writer [expr {[dict exists $writers $name] ? [dict get $writers $name] : $mean}]
    dict set result $name [expr {$writer - [pin_arrival $name/clk $corner]}]
  }
  return $result
}
proc report_sram_advances {{corner ss}} {
  set advances [sram_advances $corner]
  set values [dict values $advances]
  puts [format "clock clk at %s: %d SRAM clock pins %.1f to %.1f ps ahead of their writers" \
    $corner [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  dict for {name advance} $advances {
    puts [format "  %-40s %6.1f ps" $name $advance]
  }
}
