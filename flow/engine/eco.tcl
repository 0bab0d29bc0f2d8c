set eco_input detail_route
set eco_output eco
source flow/engine/eco_session.tcl
source flow/engine/clock_nets.tcl

# ECO ON THE ROUTED ENGINE
# The tree and the repairs before routing were judged on estimated wires. This stage judges them
# again on the extracted wires of the routed engine and mends what misses there: the tiles'
# clock pins, register clock pins over the clock slew limit, long nets over the slew limit,
# and setup and hold. Only the cells that it adds, resizes or moves are legalized; their nets
# and the nets that pass over them near the cells' pins are routed again, the rest keep their
# wires.

# LATE CLOCK TRUNK
# Sign-off holds the registers on the ring and scan ports within 5% of the period (55.6 ps) of
# the mean arrival over all registers, at every corner. The ring output registers at the east
# edge came 69.9 ps after it at FF and 62.0 ps at TT (run engine-24pe-ports): their branch
# crosses 320 um of the engine on two nets routed mostly on M4 (20 ohm/um), whose wire delay
# does not shrink from SS to FF as the cells' does. Those nets, on the clock path of port
# registers more than port_late_window after the mean at FF and longer than trunk_length, below
# the last buffer of the built tree, are routed again on M6 and M7 (12 ohm/um). Until the router
# has run, the timer is told their new delays, scaled from the extracted ones by the ratio of
# the new route's resistance to the old one's, and their wire capacitance.
set port_late_window 40 ;# ps after the mean register arrival at FF
set trunk_length 100 ;# um, half-perimeter
set trunk_layers M6-M7
proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}
# Resistance in ohm and wire capacitance in fF of a net's route, from the router's layer lengths.
proc route_rc {net} {
  set tech [ord::get_db_tech]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set scene [sta::find_scene ss]
  set r 0.0
  set c 0.0
  foreach layer [$tech getLayers] length [grt::route_layer_lengths $net] {
    if {$layer eq "" || $length eq "" || [$layer getType] ne "ROUTING"} continue
    set metres [expr {$length / double($dbu) * 1e-6}]
    set r [expr {$r + $metres * [est::layer_resistance $layer $scene]}]
    set c [expr {$c + $metres * [est::layer_capacitance $layer $scene] * 1e15}]
  }
  return [list $r $c]
}
# The same holds for any register that comes more than skew_aim after the earliest register of
# either level at FF: on global-route wires of run slvt-rebuild the engine's registers spread
# over 338.7 to 395.3 ps at FF, the tile registers from 320 ps, and the latest were the ones
# that held the skew over both levels at 74.2 ps at FF against 41.3 ps at SS.
set skew_aim 85 ;# ps at FF, over the registers of both levels
set at_ff [register_arrivals ff]
set mean_ff [expr {[tcl::mathop::+ {*}[lmap {pin entry} $at_ff {lindex $entry 0}]] / [dict size $at_ff]}]
set figures_ff [dict get [engine_clock_figures] ff]
set earliest_ff [expr {[dict get $figures_ff insertion] - [dict get $figures_ff skew]}]
set late_clock_pins {}
foreach inst [port_registers] {
  set pin [sta::get_full_name [sta_pin [$inst getName]/CLK]]
  if {[dict exists $at_ff $pin] && [lindex [dict get $at_ff $pin] 0] - $mean_ff > $port_late_window} {
    dict set late_clock_pins $pin 1
  }
}
dict for {pin entry} $at_ff {
  if {[lindex $entry 0] - $earliest_ff > $skew_aim} {
    dict set late_clock_pins $pin 1
  }
}
puts [format "eco: %d register clock pins more than %.0f ps after the mean (port registers) or %.0f ps after the earliest register at FF" \
  [dict size $late_clock_pins] $port_late_window $skew_aim]
set late_insts {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  if {[catch {sta::get_full_name [sta_pin [$inst getName]/CLK]} pin]} continue
  if {[dict exists $late_clock_pins $pin]} {
    lappend late_insts $inst
  }
}
if {[llength $late_insts] != [dict size $late_clock_pins]} {
  error "eco: [dict size $late_clock_pins] late clock pins, [llength $late_insts] found in the database"
}
set trunks {}
foreach inst $late_insts {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && ![dict exists $trunks [$net getName]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [regexp {^clkbuf_[0-9]} [[$driver getInst] getName]]} break
    if {[llength [lmap iterm [$net getITerms] {expr {[string match *_clock_join [[$iterm getInst] getName]] ? 1 : [continue]}}]]} break
    if {[half_perimeter $net] >= $trunk_length} {
      dict set trunks [$net getName] 1
    }
    # Up through buffers only: a clock gate's output ends the walk.
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
}
set trunk_delays {}
set trunk_old {}
dict for {name flag} $trunks {
  set net [$block findNet $name]
  set driver [iterm_name [$net getFirstOutput]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [iterm_name $iterm]
    foreach corner {ss ff} {
      dict set trunk_delays $name $load $corner [expr {[arrival $load $corner] - [arrival $driver $corner]}]
    }
  }
}
# Each trunk is made anew (remake_net), in a round of its own with only the upper layers.
set_routing_layers -signal $trunk_layers -clock $trunk_layers
global_route -start_incremental
dict for {name flag} $trunks {
  dict set trunk_old $name [route_rc [$block findNet $name]]
  remake_net $name
}
global_route -end_incremental
source flow/common/optimization.tcl
dict for {name flag} $trunks {
  set net [$block findNet $name]
  lassign [dict get $trunk_old $name] r_old c_old
  lassign [route_rc $net] r_new c_new
  set scale [expr {$r_new / $r_old}]
  set driver [iterm_name [$net getFirstOutput]]
  dict for {load corners} [dict get $trunk_delays $name] {
    foreach corner {ss ff} {
      set_assigned_delay -net -scene $corner -from [sta_pin $driver] -to [sta_pin $load] \
        [expr {$scale * [dict get $corners $corner]}]
    }
  }
  set_load $c_new [sta_net $name]
  puts [format "eco: clock trunk %s, %.0f um, routed again on %s: %.0f to %.0f ohm, %.1f to %.1f fF, wire delays scaled by %.2f" \
    $name [half_perimeter $net] $trunk_layers $r_old $r_new $c_old $c_new $scale]
}
report_engine_clock

global_route -start_incremental

# TILE CLOCK PINS
# The trimming buffers in front of the tiles' clock pins were chosen on estimated wires. On the
# extracted engine the upper row's pins came 25 to 40 ps before the lower row's, and the chain
# neighbours tiles 5 and 6 stood 23.6 ps apart (review R2 allows 20; run engine-24pe-ports).
# A trim can only be taken out here: each tile whose pin is more than tile_clock_tolerance
# after the target loses the set of its trims whose delays at SS bring it nearest the target.
# The target is the earliest tile pin plus tile_clock_tolerance. Taking out a trim ahead of an
# SRAM's clock join would move that SRAM too (run engine-24pe-eco: traceback[6].even_bank came
# 14 ps earlier), so a trim with a join behind it is kept. The tree stage no longer joins SRAMs
# behind a trim, so none is expected.
proc tile_trims {tile} {
  set trims {}
  set carries 0
  set load [[[ord::get_db_block] findInst $tile] findITerm clk]
  set net [$load getNet]
  while {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && $iterm ne $load} {
        set carries 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match *_trim_* [$inst getName]]} break
    if {$carries} {
      puts "eco: [$inst getName] kept, since a clock join hangs behind it"
    } else {
      lappend trims $inst
    }
    set load [$inst findITerm A]
    set net [$load getNet]
  }
  return $trims
}
proc trim_delay {trim} {
  set load [lindex [lmap iterm [[[$trim findITerm Y] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }] 0]
  return [expr {[arrival [[$load getInst] getName]/[[$load getMTerm] getName]] - [arrival [$trim getName]/A]}]
}
proc remove_trim {trim} {
  global block merged
  set input [[$trim findITerm A] getNet]
  set output [[$trim findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach load $loads {
    $load disconnect
    $load connect $input
  }
  odb::dbInst_destroy $trim
  odb::dbNet_destroy $output
  dict set merged [$input getName] 1
}
set tiles [tile_instances]
set times [lmap tile $tiles {arrival $tile/clk}]
set target [expr {[tcl::mathfunc::min {*}$times] + $tile_clock_tolerance}]
set removed 0
# A trim's delay is read before it goes, and the stage before it then drives a different load, so
# the gain falls short of the sum: the pins are read again after each round.
for {set round 0} {$round < 3} {incr round} {
  set taken 0
  foreach tile $tiles time $times {
    if {$time - $target <= $tile_clock_tolerance} continue
    set trims [tile_trims $tile]
    set delays [lmap trim $trims {trim_delay $trim}]
    set best_miss [expr {abs($time - $target)}]
    set best_set {}
    for {set subset 1} {$subset < (1 << [llength $trims])} {incr subset} {
      set gain 0.0
      set members {}
      foreach trim $trims delay $delays index [lsearch -all $trims *] {
        if {$subset & (1 << $index)} {
          set gain [expr {$gain + $delay}]
          lappend members $trim
        }
      }
      set miss [expr {abs($time - $gain - $target)}]
      if {$miss < $best_miss} {
        set best_miss $miss
        set best_set $members
      }
    }
    if {![llength $best_set]} continue
    set names [lmap trim $best_set {$trim getName}]
    foreach trim $best_set {
      remove_trim $trim
      incr removed
      incr taken
    }
    puts [format "eco: round %d: %s clock pin at %.1f ps, target %.1f ps, trims taken out: %s" \
      $round $tile $time $target $names]
  }
  if {!$taken} break
  set times [lmap tile $tiles {arrival $tile/clk}]
}
puts [format "eco: %d trims taken out; tile pins now %s ps at SS" $removed \
  [join [lmap tile $tiles {format %.1f [arrival $tile/clk]}] " "]]

mend_clock_slew eco
report_engine_clock
report_sram_advances ss
report_sram_advances ff
eco_figures "clock mended"

# The round's detailed route stopped with DRT-1231 (result_station/fifo/storage[6][16]/SI
# without an access point) after ripping up a kept net beside a rerouted one, the tile's
# failure of run clean-rebuild (run zdrop-branch). Every net is routed again on its guides.
set eco_reroute_all 1
source flow/common/eco_repair.tcl
source flow/engine/eco_opens.tcl
