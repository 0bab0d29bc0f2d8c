source flow/engine/settings.tcl
set read_lefs 0
source flow/common/libraries.tcl
source flow/engine/macros.tcl
source flow/common/constraints.tcl
source flow/engine/clock_arrivals.tcl
source flow/engine/query.tcl
read_db $build_dir/$eco_input.odb
source flow/common/optimization.tcl
file mkdir $build_dir/reports

# PARASITICS
# Extracted from the routed database in a session of its own (extract.tcl), and read once for
# each corner. With the extraction run in this session, the detailed router then saw hundreds
# of thousands of violations; what the extractor changed was not read.
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/$eco_input.spef
}
set ::clock_tree_built 1
read_constraints $engine_sdc $build_dir/logs/$eco_output.sdc.log
unset_case_analysis [get_ports {scan_en test_mode}]

proc eco_figures {label} {
  set setup [sta::worst_slack -max -scene ss]
  set hold [sta::worst_slack -min -scene ff]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts [format "eco: %s: setup %.1f ps at SS, hold %.1f ps at FF, %d slew and %d capacitance violations" \
    $label $setup $hold $slews $caps]
}
eco_figures "routed"
report_engine_clock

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

