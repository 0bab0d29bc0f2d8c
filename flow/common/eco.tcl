# ECO SESSION
# Figures, a snapshot of every instance and name lookups for an ECO round on a routed and
# extracted database.
proc eco_figures {label} {
  set setup [sta::worst_slack -max -scene ss]
  set hold [sta::worst_slack -min -scene ff]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts [format "eco: %s: setup %.1f ps at SS, hold %.1f ps at FF, %d slew and %d capacitance violations" \
    $label $setup $hold $slews $caps]
}

# SNAPSHOT
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
# Nets that lose a load or a driver to a removed cell, routed again with the changed ones.
set merged {}

# The database escapes brackets in some names that the timer does not: a pin or net is looked up
# by its name as the database gives it, then without the escapes.
proc sta_find {kind name} {
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set object [sta::find_$kind $candidate]
    if {$object ne "NULL" && $object ne ""} {
      return $object
    }
  }
  error "eco: no $kind $name"
}
proc sta_pin {name} {
  return [sta_find pin $name]
}
proc sta_net {name} {
  return [sta_find net $name]
}
proc arrival {name {corner ss}} {
  return [pin_arrival [sta::get_full_name [sta_pin $name]] $corner]
}
proc iterm_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# GUIDES BY HAND
# For nets that the incremental global route leaves without guides (see flow/common/eco_repair.tcl).
set eco_guide_margin 2.0 ;# um
proc unguided_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend found $net
  }
  return $found
}
proc guide_by_hand {net margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set grow [expr {int($margin * $dbu)}]
  set x0 [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $grow)}]
  set y0 [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $grow)}]
  set x1 [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $grow)}]
  set y1 [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $grow)}]
  foreach name {M1 M2 M3 M4} {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
  }
  puts [format "eco: %s given guides by hand over %.2f %.2f %.2f %.2f um" [$net getName] \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
