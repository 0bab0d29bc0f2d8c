set eco_input eco_retime
set eco_output eco_flavour
source flow/engine/eco_session.tcl

# THRESHOLD-VOLTAGE SWAPS
# A cell of another threshold voltage has the footprint and pins of the one it replaces, so a
# swap needs no placement and no routing. Three steps, in this order: the clock buffers of early
# port register groups go to a slower flavour, cells of setup paths and drivers of pins over
# their slew limit to a faster one, cells of hold paths to a slower one. Each swap is kept only
# when it leaves the timing state (worst setup at SS, worst hold at FF, slew and capacitance
# violation counts) no worse than before it, or setup or hold above the step's floor.
proc slower_flavour {master} {
  foreach {faster slower} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$faster $master]} {
      return [string range $master 0 end-[string length $faster]]$slower
    }
  }
  return ""
}

# Cells of the clock trees keep their flavour: the port registers' arrivals and the skew were
# set by the tree stages.
proc on_clock_net {inst} {
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Cells of the worst path to an endpoint, endpoint first, clock tree cells left out.
proc path_cells {endpoint delay corner} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -to [sta::find_pin $endpoint] \
    -group_path_count 1 -endpoint_path_count 1]
  set cells {}
  if {![llength $paths]} {
    return $cells
  }
  foreach pin [lreverse [[[lindex $paths 0] path] pins]] {
    set inst [$pin instance]
    if {$inst eq "NULL" || [$inst liberty_cell] eq "NULL" || [on_clock_net $inst]} continue
    set name [sta::get_full_name $inst]
    if {$name ni $cells} {
      lappend cells $name
    }
  }
  return $cells
}

proc timing_state {} {
  return [list [sta::worst_slack -max -scene ss] [sta::worst_slack -min -scene ff] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# A floor of Inf holds that figure to no worse than before.
proc state_no_worse {after before setup_floor hold_floor} {
  lassign $after setup hold slews caps
  lassign $before setup_before hold_before slews_before caps_before
  return [expr {$setup >= min($setup_before, $setup_floor) - 1e-3 && $hold >= min($hold_before, $hold_floor) - 1e-3 \
    && $slews <= $slews_before && $caps <= $caps_before}]
}

# PORT REGISTER CLOCKS BY THRESHOLD VOLTAGE
# Sign-off holds the ring and scan port registers within 5% of the period (55.6 ps) of the
# mean clock arrival over the engine's registers at every corner. The global-route stage's
# last early-register round left groups of port registers behind its own delay buffers up to
# 69.5 ps before the mean at SS (run walker-pace). Unlike the swaps below, this step changes
# clock cells: the buffer that drives such a group is tried in the next slower flavour, twice
# at most. A swap is kept when the group's earliest register comes nearer the mean at SS and
# at FF, no register of the group passes the mean by more than port_clock_aim, its clock pins
# stay under the ECO's register clock slew bound at SS, and the worst setup at SS, the worst
# hold at FF and the violation counts are no worse than before it, or above their floors.
set port_clock_aim 45.0 ;# ps from the mean, at SS and at FF
set port_clock_setup_floor 3.0 ;# ps at SS

proc mean_arrival {corner} {
  set times [lmap {pin value} [register_arrivals $corner] {lindex $value 0}]
  return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

# Earliest and latest clock arrival of a net's loads against the mean, and their worst slew.
proc group_offsets {net means} {
  set offsets {}
  set slew 0.0
  foreach corner {ss ff} {
    set times {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [catch {arrival [iterm_name $iterm] $corner} time]} continue
      lappend times $time
      if {$corner eq "ss"} {
        set slew [expr {max($slew, [get_property [sta_pin [iterm_name $iterm]] slew_max])}]
      }
    }
    lappend offsets [expr {[tcl::mathfunc::min {*}$times] - [dict get $means $corner]}] \
      [expr {[tcl::mathfunc::max {*}$times] - [dict get $means $corner]}]
  }
  return [list {*}$offsets $slew]
}

set means [dict create ss [mean_arrival ss] ff [mean_arrival ff]]
set early_nets {}
foreach inst [port_registers] {
  set name [$inst getName]/CLK
  foreach corner {ss ff} {
    # Registers of the cfg_clk chain have no clk arrival.
    if {[catch {arrival $name $corner} time]} continue
    if {$time < [dict get $means $corner] - $port_clock_aim} {
      dict set early_nets [[[$inst findITerm CLK] getNet] getName] 1
    }
  }
}
set port_swapped 0
foreach net_name [dict keys $early_nets] {
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![single_input $driver]} {
    puts "eco: port register clock net $net_name has no single-input driver, left as it is"
    continue
  }
  set name [$driver getName]
  foreach step {1 2} {
    lassign [group_offsets $net $means] early_ss late_ss early_ff late_ff slew
    if {$early_ss >= -$port_clock_aim && $early_ff >= -$port_clock_aim} break
    set master [[$driver getMaster] getName]
    set slower [slower_flavour $master]
    if {$slower eq "" || [get_lib_cells */$slower] eq ""} break
    set before [timing_state]
    replace_cell $name $slower
    lassign [group_offsets $net $means] early_ss_after late_ss_after early_ff_after late_ff_after slew_after
    if {$early_ss_after > $early_ss && $early_ff_after > $early_ff && $late_ss_after <= $port_clock_aim \
        && $late_ff_after <= $port_clock_aim && $slew_after <= $clock_slew_fix && [state_no_worse [timing_state] $before $port_clock_setup_floor Inf]} {
      puts [format "eco: %s %s to %s, port registers on %s from %.1f to %.1f ps of the mean at SS, %.1f to %.1f at FF" \
        $name $master $slower $net_name $early_ss $early_ss_after $early_ff $early_ff_after]
      incr port_swapped
    } else {
      puts [format "eco: %s %s to %s not kept, port registers on %s at %.1f ps of the mean at SS, %.1f at FF" \
        $name $master $slower $net_name $early_ss_after $early_ff_after]
      replace_cell $name $master
      break
    }
  }
}
set left 0
foreach inst [port_registers] {
  foreach corner {ss ff} {
    if {[catch {arrival [$inst getName]/CLK $corner} time]} continue
    if {abs($time - [dict get $means $corner]) > $port_clock_aim} {
      incr left
      break
    }
  }
}
puts [format "eco: %d port register clock nets early, %d buffers swapped to a slower flavour, %d port registers still more than %.0f ps from the mean" \
  [dict size $early_nets] $port_swapped $left $port_clock_aim]

# PORT REGISTER CLOCKS FOR SETUP
# The ring output registers of the result station take their data from the result FIFO across
# the die, through the station's output logic and about 520 ps of repeated wire, and are clocked
# with the port registers near the mean, while the FIFO registers come later: on global-route
# wires result_out_data[7] missed by 22.3 ps, launched at 544.3 ps and captured at 466.9 ps at
# SS (run gate-joins), and every cell of such a path was already SLVT in run paired-runs. A port
# register whose setup at SS is under port_setup_target has the buffer that drives its clock net
# tried in the next slower flavour, twice at most, before the data path swaps below. A swap is
# kept when that register's setup rises, no register of the group passes the mean by more than
# port_clock_aim at SS or FF, its clock pins stay under the ECO's register clock slew bound at
# SS, and the worst setup at SS, the worst hold at FF (or port_clock_hold_floor) and the
# violation counts are no worse than before it.
set port_setup_target 1.0 ;# ps at SS
set port_clock_hold_floor 3.0 ;# ps at FF
set late_nets {}
foreach inst [port_registers] {
  set pin [sta::find_pin [$inst getName]/D]
  if {$pin eq "NULL" || $pin eq "" || [catch {get_property $pin slack_max} slack]} continue
  if {$slack < $port_setup_target} {
    dict lappend late_nets [[[$inst findITerm CLK] getNet] getName] [$inst getName]/D
  }
}
set late_swapped 0
dict for {net_name endpoints} $late_nets {
  set net [$block findNet $net_name]
  set output [$net getFirstOutput]
  if {$output eq "NULL" || ![single_input [$output getInst]]} {
    puts "eco: port register clock net $net_name has no single-input driver, left as it is"
    continue
  }
  set driver [$output getInst]
  set name [$driver getName]
  foreach step {1 2} {
    set worst [tcl::mathfunc::min {*}[lmap endpoint $endpoints {get_property [sta::find_pin $endpoint] slack_max}]]
    if {$worst >= $port_setup_target} break
    set master [[$driver getMaster] getName]
    set slower [slower_flavour $master]
    if {$slower eq "" || [get_lib_cells */$slower] eq ""} break
    set before [timing_state]
    replace_cell $name $slower
    set worst_after [tcl::mathfunc::min {*}[lmap endpoint $endpoints {get_property [sta::find_pin $endpoint] slack_max}]]
    lassign [group_offsets $net $means] early_ss late_ss early_ff late_ff slew
    if {$worst_after > $worst && $late_ss <= $port_clock_aim && $late_ff <= $port_clock_aim \
        && $slew <= $clock_slew_fix && [state_no_worse [timing_state] $before Inf $port_clock_hold_floor]} {
      puts [format "eco: %s %s to %s, setup of the port registers on %s %.1f to %.1f ps, group %.1f to %.1f ps of the mean at SS" \
        $name $master $slower $net_name $worst $worst_after $early_ss $late_ss]
      incr late_swapped
    } else {
      puts [format "eco: %s %s to %s not kept, setup of the port registers on %s %.1f to %.1f ps, group up to %.1f ps past the mean at SS, %.1f at FF" \
        $name $master $slower $net_name $worst $worst_after $late_ss $late_ff]
      replace_cell $name $master
      break
    }
  }
}
puts [format "eco: %d port register clock nets under %.1f ps of setup, %d buffers swapped to a slower flavour" \
  [dict size $late_nets] $port_setup_target $late_swapped]

# SETUP AND SLEW BY THRESHOLD VOLTAGE
# The second round's reroute can leave a few paths and pins just over their limits (run
# walker-pace: setup -2.6 ps at SS on nine band controller endpoints, ten walker pins up to
# 1.5 ps over the 320 ps slew limit). Before the hold swaps, each endpoint under
# setup_vt_target at SS has the cells of its worst setup path tried one at a time, endpoint
# first, in the next faster flavour (RVT to LVT, LVT to SLVT), and the driver of each pin over
# its slew limit likewise. A swap is kept when it raises that endpoint's setup or lowers that
# pin's slew, keeps the worst hold at FF above setup_vt_hold_floor (or no worse, where it was
# below), and leaves the worst setup at SS and the slew and capacitance violation counts no
# worse than before it.
set setup_vt_target 1.0 ;# ps at SS
set setup_vt_hold_floor 3.0 ;# ps at FF
set setup_vt_endpoints 50

proc faster_flavour {master} {
  foreach {slower faster} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$slower $master]} {
      return [string range $master 0 end-[string length $slower]]$faster
    }
  }
  return ""
}

# Pins over their slew limit, read from the timer's violator report.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    utl::error FLW 160 "[sta::max_slew_violation_count] slew violations, but [llength $pins] read from the violator report"
  }
  return $pins
}

proc try_faster {name measure better} {
  upvar setup_swapped swapped setup_tried tried
  set master [[[sta::find_instance $name] liberty_cell] name]
  set faster [faster_flavour $master]
  if {$faster eq "" || [get_lib_cells */$faster] eq ""} {
    return 0
  }
  set value_before [uplevel 1 $measure]
  set before [timing_state]
  replace_cell $name $faster
  incr tried
  set value_after [uplevel 1 $measure]
  if {[expr $better] && [state_no_worse [timing_state] $before Inf $::setup_vt_hold_floor]} {
    puts [format "eco: %s %s to %s, %.1f to %.1f ps" $name $master $faster $value_before $value_after]
    incr swapped
    return 1
  }
  replace_cell $name $master
  return 0
}

set setup_swapped 0
set setup_tried 0
foreach pass {1 2} {
  set ends [find_timing_paths -path_delay max -scenes ss -slack_max $setup_vt_target \
    -group_path_count $setup_vt_endpoints -endpoint_path_count 1 -sort_by_slack]
  foreach endpoint [lrange [lmap path_end $ends {sta::get_full_name [$path_end pin]}] 0 [expr {$setup_vt_endpoints - 1}]] {
    set cells [path_cells $endpoint max ss]
    foreach name $cells {
      if {[get_property [sta::find_pin $endpoint] slack_max] >= $setup_vt_target} break
      try_faster $name {get_property [sta::find_pin $endpoint] slack_max} {$value_after > $value_before}
    }
  }
  foreach pin [slew_violators] {
    set net [get_nets -of_objects [get_pins $pin]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set inst [$driver instance]
      if {$inst eq "NULL" || [on_clock_net $inst]} continue
      try_faster [sta::get_full_name $inst] {get_property [get_pins $pin] slew_max} {$value_after < $value_before}
    }
  }
}
puts [format "eco: %d cells swapped to a faster flavour of %d tried, %d pins over their slew limit" \
  $setup_swapped $setup_tried [llength [slew_violators]]]
eco_figures "after the faster swaps"

# HOLD BY THRESHOLD VOLTAGE
# The ring input registers hold setup and hold in one window of about 30 ps: the port's
# delay is fixed, and a buffer ahead of the pin costs twice at SS what it gives at FF (run
# zdrop-branch, second build: feed_station/in_data[127] left at -3.2 ps of hold with 30.5 ps of
# setup after repair). Each endpoint under hold_vt_target at FF has the cells of its worst
# hold path tried one at a time, endpoint first, in the next slower flavour (SLVT to LVT, LVT
# to RVT). A swap is kept when it raises that endpoint's hold, keeps the worst setup at SS
# above hold_vt_setup_floor (or no worse, where it was below), and leaves the worst hold at FF
# and the slew and capacitance violation counts no worse than before it.
set hold_vt_target 5.0 ;# ps at FF
set hold_vt_setup_floor 3.0 ;# ps at SS
set hold_vt_endpoints 50

# Two passes, so that a cell can go from SLVT to LVT and then to RVT.
set swapped 0
set tried 0
foreach pass {1 2} {
  set ends [find_timing_paths -path_delay min -scenes ff -slack_max $hold_vt_target \
    -group_path_count $hold_vt_endpoints -endpoint_path_count 1 -sort_by_slack]
  set endpoints [lrange [lmap path_end $ends {sta::get_full_name [$path_end pin]}] 0 [expr {$hold_vt_endpoints - 1}]]
  foreach endpoint $endpoints {
    set cells [path_cells $endpoint min ff]
    foreach name $cells {
      set master [[[sta::find_instance $name] liberty_cell] name]
      set slower [slower_flavour $master]
      if {$slower eq "" || [get_lib_cells */$slower] eq ""} continue
      set hold_before [get_property [sta::find_pin $endpoint] slack_min]
      if {$hold_before >= $hold_vt_target} break
      set before [timing_state]
      replace_cell $name $slower
      incr tried
      set hold_after [get_property [sta::find_pin $endpoint] slack_min]
      if {$hold_after > $hold_before && [state_no_worse [timing_state] $before $hold_vt_setup_floor Inf]} {
        puts [format "eco: %s %s to %s, hold at %s %.1f to %.1f ps" $name $master $slower $endpoint $hold_before $hold_after]
        incr swapped
      } else {
        set setup_after [lindex [timing_state] 0]
        puts [format "eco: %s %s to %s not kept, hold at %s %.1f to %.1f ps, setup at SS %.1f ps" \
          $name $master $slower $endpoint $hold_before $hold_after $setup_after]
        replace_cell $name $master
      }
    }
  }
}
source flow/common/supplies.tcl
puts [format "eco: %d endpoints under %.1f ps of hold at FF in the last pass, %d cells swapped to a slower flavour of %d tried" \
  [llength $endpoints] $hold_vt_target $swapped $tried]
eco_figures "after the flavour swaps"
write_db $build_dir/$eco_output.odb
