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

