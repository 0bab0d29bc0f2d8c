# CLOCK FIGURES FOR INTEGRATION
# The engine's clock arrivals that chip integration balances its tree on, at one corner a
# session (CLOCK_CORNER ss, tt or ff), in OpenSTA on the engine's final netlist and extracted
# wires, with the tiles by their timing views and the engine's functional constraints (OCV
# derates and uncertainty in). Each sink's arrival is taken midway between its early and late
# arrival of the active edge, as the sign-off command's mean arrival takes it
# (::clock_arrival::at_vertex). Written by make clock-figures; the integration SDC and the
# integration notes take their insertion figures from these reports.
#   CLOCK_CORNER  ss, tt or ff
#   CLOCK_DIR     folder for CORNER.txt (default build/engine/clock_figures)
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set corner [setting CLOCK_CORNER ""]
if {$corner ni {ss tt ff}} {
  error "clock_figures: CLOCK_CORNER is '$corner', not ss, tt or ff"
}
set engine_build [setting ENGINE_BUILD build/engine]
set tile_lib [setting CLOCK_TILE_LIB build/tile/aln_tile_$corner.lib]
set output_dir [setting CLOCK_DIR $engine_build/clock_figures]
foreach file [list $engine_build/final.v $engine_build/final.spef $tile_lib] {
  if {![file readable $file]} {
    error "clock_figures: missing input $file"
  }
}
file mkdir $output_dir

# LIBRARIES AND DESIGN
source flow/common/sta_libraries.tcl
read_liberty -corner $corner $tile_lib
read_verilog $engine_build/final.v
link_design aln_engine
read_spef $engine_build/final.spef
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc constraints/engine_func.sdc} message]
set sdc_log [sta::redirect_string_end]
if {$failed} {
  error "clock_figures: constraints/engine_func.sdc: $message"
}
set warnings [regexp -all -inline -line {^.*(?:Warning|Error).*$} $sdc_log]
if {[llength $warnings]} {
  error "clock_figures: constraints/engine_func.sdc\n[join $warnings \n]"
}
set_propagated_clock [all_clocks]
suppress_msg 1010

# SINKS
# Registers of the engine itself, by clock; the tiles' and SRAMs' clock pins apart (the timer
# counts an SRAM's clock pin as a register's).
set registers [::clock_arrival::latencies {aln_tile fakeram_256x128 fakeram_256x64}]
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}
proc spread {values} {
  set values [lmap value $values {ps $value}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
proc pin_arrival {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock]} {
    error "clock_figures: no rising $clock arrival at [sta::get_full_name $pin]"
  }
  return [lindex [dict values [dict get $times $clock]] 0]
}
set lines {}
set table {}
foreach clock {clk cfg_clk} {
  if {![dict exists $registers $clock]} {
    error "clock_figures: $clock reaches no register"
  }
  set own {}
  dict for {pin corners} [dict get $registers $clock] {
    set name [sta::get_full_name [$pin instance]]
    if {[string match {tiles\[*} $name]} continue
    lappend own [lindex [dict values $corners] 0]
  }
  if {![llength $own]} {
    error "clock_figures: no engine register on $clock"
  }
  lassign [spread $own] count earliest mean latest
  dict set table $clock $mean
  lappend lines [format "%-8s %-28s %6d  earliest %6.1f  mean %6.1f  latest %6.1f ps" \
    $clock "engine registers" $count $earliest $mean $latest]
}

# Tile and SRAM clock pins on clk.
foreach {label masters} {"tile clock pins" {aln_tile} "SRAM clock pins" {fakeram_256x128 fakeram_256x64}} {
  set pins {}
  foreach master $masters {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
      set pin [lsearch -all -inline -exact -index 1 \
        [lmap candidate [get_pins -of_objects $cell] {list $candidate [get_property $candidate lib_pin_name]}] clk]
      set pin [lindex $pin 0 0]
      if {$pin eq ""} {
        error "clock_figures: [get_full_name $cell] has no clock pin clk"
      }
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "clock_figures: no $label ($masters)"
  }
  lassign [spread [lmap pin $pins {pin_arrival $pin clk}]] count earliest mean latest
  lappend lines [format "%-8s %-28s %6d  earliest %6.1f  mean %6.1f  latest %6.1f ps" \
    clk $label $count $earliest $mean $latest]
}

# Registers that the ring inputs reach first: the endpoints of the paths from the ring inputs.
set clk_registers {}
dict for {pin corners} [dict get $registers clk] {
  dict set clk_registers [get_full_name [$pin instance]] [lindex [dict values $corners] 0]
}
set ring {}
set paths [find_timing_paths -from [get_ports {feed_in_* result_in_*}] -path_delay max \
  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path $paths {
  set inst [get_full_name [[$path pin] instance]]
  if {[dict exists $clk_registers $inst]} {
    dict set ring $inst [dict get $clk_registers $inst]
  }
}
set ring [dict values $ring]
if {![llength $ring]} {
  error "clock_figures: the ring inputs reach no register"
}
lassign [spread $ring] count earliest mean latest
lappend lines [format "%-8s %-28s %6d  earliest %6.1f  mean %6.1f  latest %6.1f ps" \
  clk "ring input registers" $count $earliest $mean $latest]

set channel [open $output_dir/$corner.txt w]
puts $channel "# Clock arrivals of aln_engine at [string toupper $corner], written by scripts/clock_figures.tcl"
puts $channel "# (make clock-figures) from $engine_build/final.v, final.spef and $tile_lib"
puts $channel [join $lines \n]
puts $channel [format "insertion %s {clk %.1f cfg_clk %.1f}" $corner [dict get $table clk] [dict get $table cfg_clk]]
close $channel
puts [join $lines \n]
puts "clock_figures: $corner written to $output_dir/$corner.txt"
