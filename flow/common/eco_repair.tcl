# REPAIR
repair_design
eco_figures "after repair_design"

# Pins that repair_design leaves over the slew limit: with the extracted wires annotated it does
# not see the long wire behind them (run engine-24pe-ports: a scan flop drove a load 80 um away).
# Each such net gets a buffer at its driver for the loads more than slew_fix_reach away.
set slew_fix_reach 10.0 ;# um
set slew_fix_buffer BUFx4_ASAP7_75t_R
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set nets {}
foreach line [split $text \n] {
  if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} continue
    dict set nets [sta::get_full_name [$pin net]] 1
  }
}
set index 0
foreach net_name [dict keys $nets] {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found dx dy
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {(abs($x - $dx) + abs($y - $dy)) / double($dbu) > $slew_fix_reach} {
      lappend far [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  if {![llength $far]} continue
  insert_buffer -net [sta_net $net_name] -load_pins [lmap name $far {sta_pin $name}] -buffer_cell $slew_fix_buffer \
    -location [list [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]] \
    -buffer_name ${eco_output}_slew_fix_${index}_ -net_name ${eco_output}_slew_fix_${index}_net
  puts "eco: net $net_name: buffer ${eco_output}_slew_fix_${index}_ at its driver for [llength $far] far loads"
  incr index
}
eco_figures "after slew buffers"

repair_timing -hold -hold_margin $hold_margin -setup_margin 0
repair_timing -setup -setup_margin 5

# LEFTOVER HOLD ENDPOINTS
# repair_timing -hold can leave endpoints short of its margin (RSZ-0064), and the setup repair
# after it can take hold back. Run zdrop-branch's last round ended at -0.4 ps of hold at FF on
# one endpoint once its new cells were routed. Each register or macro input still under
# leftover_hold_target at FF after both repairs, with more than leftover_setup_reserve of setup
# at SS, gets a buffer of its own just ahead of the pin, which gave 12 to 15 ps of hold at FF for
# 25 to 31 ps of setup at SS on the placed tile. At most leftover_hold_limit endpoints are
# taken, worst first; more than that is the repair's work, and the count is printed.
set leftover_hold_target [expr {$hold_margin / 2.0}] ;# ps at FF
set leftover_setup_reserve 40 ;# ps at SS
set leftover_hold_limit 50
set leftover_hold_buffer BUFx2_ASAP7_75t_R
set leftover_ends [find_timing_paths -path_delay min -scenes ff -slack_max $leftover_hold_target \
  -group_path_count [expr {4 * $leftover_hold_limit}] -endpoint_path_count 1 -sort_by_slack]
# The path ends go stale once a buffer changes the graph, so only their pins' names are kept.
set leftover_pins {}
foreach path_end $leftover_ends {
  set pin [$path_end pin]
  if {[$pin is_top_level_port]} continue
  lappend leftover_pins [sta::get_full_name $pin]
}
set leftover_short [llength $leftover_pins]
set leftover_delayed 0
foreach pin_name $leftover_pins {
  if {$leftover_delayed >= $leftover_hold_limit} break
  set pin [sta::find_pin $pin_name]
  if {[get_property $pin slack_max] <= $leftover_setup_reserve} {
    puts [format "eco: %s: hold %.1f ps, setup %.1f ps, too little setup for a buffer" \
      $pin_name [get_property $pin slack_min] [get_property $pin slack_max]]
    continue
  }
  insert_buffer -net [sta::get_full_name [$pin net]] -load_pins [list $pin_name] -buffer_cell $leftover_hold_buffer \
    -buffer_name ${eco_output}_hold_fix_${leftover_delayed}_ -net_name ${eco_output}_hold_fix_${leftover_delayed}_net
  puts "eco: $pin_name: [format %.1f [get_property $pin slack_min]] ps of hold after its buffer"
  incr leftover_delayed
}
puts [format "eco: %s%d register or macro inputs under %.1f ps of hold at FF after repair, %d given a buffer" \
  [expr {[llength $leftover_ends] == 4 * $leftover_hold_limit ? "at least " : ""}] \
  $leftover_short $leftover_hold_target $leftover_delayed]
eco_figures "repaired, before legalization"

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "FIRM"} continue
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
source flow/common/supplies.tcl

# ROUTES
# Every net of a changed cell, and every net that a taken-out trim joined, loses its wires;
# global routing routes them again.
set nets $merged
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] 1
  }
}
set destroyed 0
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts [format "eco: %d cells added, resized or moved, %d taken out, %d nets rerouted" \
  [llength $changed] $removed $destroyed]
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_$eco_output.rpt

# A round that changes nothing keeps the routes as they are.
if {![llength $changed] && !$destroyed} {
  puts "eco: nothing to mend, the routed database is kept"
  write_db $build_dir/$eco_output.odb
  return
}

# NEIGHBOURS
# A first trial left 8 M2 shorts between new nets and the kept wires of unchanged nets, which
# the router could not move (run engine-24pe-ports). Unchanged nets whose global-route guides on
# M1 to M3 cover a changed cell, or come within eco_reach of it, lose their wires too and keep
# their guides, so that the detailed router may route them round the new cells.
set eco_reach 0.5 ;# um
set bucket [expr {10 * $dbu}]
set boxes {}
foreach inst $changed {
  set box [$inst getBBox]
  set reach [expr {int($eco_reach * $dbu)}]
  set rect [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  for {set bx [expr {[lindex $rect 0] / $bucket}]} {$bx <= [lindex $rect 2] / $bucket} {incr bx} {
    for {set by [expr {[lindex $rect 1] / $bucket}]} {$by <= [lindex $rect 3] / $bucket} {incr by} {
      dict lappend boxes $bx,$by $rect
    }
  }
}
# True where the box x0 y0 x1 y1 overlaps one of the changed cells' boxes.
proc near_changed {x0 y0 x1 y1} {
  global boxes bucket
  for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
    for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
      if {![dict exists $boxes $bx,$by]} continue
      foreach rect [dict get $boxes $bx,$by] {
        lassign $rect rx0 ry0 rx1 ry1
        if {$x0 <= $rx1 && $rx0 <= $x1 && $y0 <= $ry1 && $ry0 <= $y1} {
          return 1
        }
      }
    }
  }
  return 0
}
set neighbours 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $nets [$net getName]]} continue
  set near 0
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ni {M1 M2 M3}} continue
    set box [$guide getBox]
    if {[near_changed [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      set near 1
      break
    }
  }
  if {$near} {
    odb::dbWire_destroy [$net getWire]
    dict set nets [$net getName] 1
    incr neighbours
  }
}
puts [format "eco: %d unchanged nets near changed cells routed again on their guides" $neighbours]

# An ECO's detailed route on the tile stopped with DRT-1231 (a pin without an access point) at a
# cell beside a new hold buffer, on a net that kept its wires (run clean-rebuild). The nets of
# every cell within eco_reach of a changed cell are routed again on their guides as well, where
# they still have guides.
set adjacent 0
set changed_names {}
foreach inst $changed {
  dict set changed_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [dict exists $changed_names [$inst getName]]} continue
  set box [$inst getBBox]
  set near [near_changed [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {!$near} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $nets [$net getName]]} continue
    if {[$net getWire] eq "NULL" || ![llength [$net getGuides]]} continue
    odb::dbWire_destroy [$net getWire]
    dict set nets [$net getName] 1
    incr adjacent
  }
}
puts [format "eco: %d nets of cells beside changed cells routed again on their guides" $adjacent]

# Read from the database, every net carries its guides, and the detailed router takes every
# net that has guides as one to route: with them all, it rerouted the whole engine. The nets
# that keep their wires lose their guides, so that the router routes only the ones above.
# A level that sets eco_reroute_all instead routes every net again on its guides: on the tile
# the router ripped up kept nets beside rerouted ones, which then had no access points
# (DRT-1231, run clean-rebuild), in two runs of the stage.
set kept 0
set reroute_all [expr {[info exists eco_reroute_all] && $eco_reroute_all}]
foreach net [$block getNets] {
  if {[dict exists $nets [$net getName]] || [$net isSpecial]} continue
  if {[$net getWire] eq "NULL"} continue
  if {$reroute_all && [llength [$net getGuides]]} {
    odb::dbWire_destroy [$net getWire]
  } else {
    $net clearGuides
    incr kept
  }
}
puts [format "eco: %d nets keep their wires and lose their guides" $kept]

# NETS WITHOUT GUIDES
# In run slvt-rebuild the engine's second round left one changed net without wires or guides
# (result_station/fifo/_00275_, which hold repair had given a buffer): the incremental global
# route gave it no guides, the detailed router had nothing to route, and the database held an
# open net. Every signal net with two or more pins and neither wires nor guides gets guides by
# hand here, over the box of its pins grown by eco_guide_margin on M1 to M4, so that this
# round's one detailed route takes it; a trial on that database routed the net so with no
# violation. A level's own check after the route (flow/engine/eco_opens.tcl) stops on any net
# still open.
set unguided [unguided_nets]
foreach net $unguided {
  guide_by_hand $net $eco_guide_margin
}
puts [format "eco: %d nets without wires or guides given guides by hand" [llength $unguided]]
write_db $build_dir/${eco_output}_placed.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route \
  -output_drc $build_dir/reports/${eco_output}_route_drc.rpt \
  -output_maze $build_dir/reports/${eco_output}_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1
check_antennas -report_file $build_dir/reports/${eco_output}_antenna.rpt

write_db $build_dir/$eco_output.odb
