proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

proc fail {message} {
  puts "FAIL ring_reset_timing: $message"
  exit 1
}

set netlist [setting RING_NETLIST build/engine/synth.v]
if {![file readable $netlist]} {
  fail "no netlist $netlist"
}

# LIBRARIES AND NETLIST
# The tiles stay black boxes: no path from rst_n passes through them.
set corner ss
source flow/common/sta_libraries.tcl
suppress_msg 198
read_verilog $netlist
if {[catch {link_design aln_engine} message] || !$message} {
  fail "aln_engine does not link from $netlist: $message"
}
foreach port {clk rst_n test_mode scan_en} {
  if {[llength [get_ports -quiet $port]] != 1} {
    fail "no port $port in $netlist"
  }
}

# CONSTRAINTS
# Functional mode as in constraints/engine_func.sdc, but rst_n is timed as an input on clk
# instead of by its unclocked maximum delay. The pin's assertion then reaches every register
# that it can change within a cycle, through the reset pins of the synchronizer's first
# stages, whose arcs the timer leaves out by default.
create_clock -name clk -period 1111 [get_ports clk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports rst_n]
sta::set_preset_clr_arcs_enabled 1

# RING OUTPUT REGISTERS
# Each ring output is driven by one register, directly or through inverters and buffers.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

proc drivers {net} {
  set found {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver] && ![$pin is_hierarchical] && ![$pin is_top_level_port]} {
      lappend found $pin
    }
  }
  $pins finish
  return $found
}

proc output_register {port} {
  set net [get_nets -quiet $port]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq "" || $net eq "NULL"} {
      fail "$port is driven by no register"
    }
    set found [drivers $net]
    if {[llength $found] != 1} {
      fail "$port has [llength $found] drivers"
    }
    set cell [get_cells [get_full_name [[lindex $found 0] instance]]]
    set name [get_full_name $cell]
    if {[dict exists $::registers $name]} {
      return $cell
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      fail "$port is driven through [get_property $cell ref_name] $name, not by a register"
    }
    set net [[sta::find_pin [get_full_name [lindex $inputs 0]]] net]
  }
  fail "$port is driven through more than $depth inverters and buffers"
}

set ports [get_ports -quiet {result_out_* feed_out_*}]
foreach group {result_out_ feed_out_} {
  if {![llength [lsearch -all -glob [lmap port $ports {get_full_name $port}] $group*]]} {
    fail "no port ${group}* in $netlist"
  }
}
set data_pins {}
foreach port $ports {
  set register [output_register [get_full_name $port]]
  set pin [lmap one [get_pins -of_objects $register] {
    if {[get_property $one lib_pin_name] ne "D"} continue
    set one
  }]
  if {[llength $pin] != 1} {
    fail "ring output register [get_full_name $register] has no data pin D"
  }
  dict set data_pins [get_full_name $pin] $pin
}
puts "ring_reset_timing: $netlist, [llength $ports] ring outputs from [dict size $data_pins] registers"

# PATHS FROM RST_N
# The search must reach registers through the synchronizer's reset pins, or a clean result
# means nothing. The reset pins themselves are left out, since their recovery checks are
# reached without those arcs.
set async_pins {}
foreach pin [all_registers -async_pins] {
  dict set async_pins [get_full_name $pin] 1
}
set register_data {}
foreach pin [all_registers -data_pins] {
  if {![dict exists $async_pins [get_full_name $pin]]} {
    lappend register_data $pin
  }
}
set reached [find_timing_paths -from [get_ports rst_n] -to $register_data -path_delay max \
  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -unconstrained]
if {![llength $reached]} {
  fail "no timing path from rst_n reaches a register's data pin, so the synchronizer's reset arcs are not timed"
}
puts "ring_reset_timing: rst_n reaches the data pins of [llength $reached] registers within a clk cycle"

set paths [find_timing_paths -from [get_ports rst_n] -to [dict values $data_pins] -path_delay max \
  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -unconstrained]
if {![llength $paths]} {
  puts "PASS ring_reset_timing: no timing path from rst_n ends at any of [dict size $data_pins] ring output registers"
  exit 0
}

# The next search frees these paths, so their figures are kept first.
set count [llength $paths]
set worst [get_property [lindex $paths 0] endpoint]
puts [format "%10s  %s" "slack ps" "endpoint"]
foreach path $paths {
  puts [format "%10.1f  %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
set worst_name [get_full_name $worst]
report_checks -from [get_ports rst_n] -to $worst -path_delay max -unconstrained \
  -format full -fields {fanout} -digits 1
puts "FAIL ring_reset_timing: $count timing paths from rst_n end at ring output registers, such as $worst_name"
exit 1
