# RING PORTS WITH THE CHIP AT ITS BUDGET
# Times the engine's Liberty models under the integration SDC (functional mode), one corner a
# session, as the chip will: the late model for setup, the early one for hold, the chip's
# registers on the virtual clock at the corner's mean insertion, no OCV. Prints the worst setup
# and hold slack over the ring ports. Written for the integration notes (make integration-ports).
#   PORTS_CORNER   ss, tt or ff
#   PORTS_LIB      the engine's late model of that corner (the early one beside it)
#   PORTS_WRAPPER  a module aln_engine_model with the engine's ports around one aln_engine
#                  (scripts/views_agree.tcl writes one)
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "integration_ports: $name is not set"
  }
  return $::env($name)
}
set integration_corner [setting PORTS_CORNER]
set lib [setting PORTS_LIB]
set wrapper [setting PORTS_WRAPPER]
foreach file [list $lib [file rootname $lib]_early.lib $wrapper] {
  if {![file readable $file]} {
    error "integration_ports: missing $file"
  }
}
set tag [string toupper $integration_corner]
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
read_liberty -max $lib
read_liberty -min [file rootname $lib]_early.lib
read_verilog $wrapper
link_design aln_engine_model
# The SDC names the engine's ports, which the wrapper carries under the same names. A warning
# (a port or cell it does not find) stops the run, since the figures would then miss a budget.
sta::redirect_string_begin
set failed [catch {read_sdc constraints/engine_integration_func.sdc} message]
set sdc_log [sta::redirect_string_end]
if {$failed} {
  error "integration_ports: constraints/engine_integration_func.sdc: $message"
}
set warnings [regexp -all -inline -line {^.*(?:Warning|Error).*$} $sdc_log]
if {[llength $warnings]} {
  error "integration_ports: constraints/engine_integration_func.sdc\n[join $warnings \n]"
}
suppress_msg 1010

set ring [get_ports {feed_in_* result_in_* feed_out_* result_out_*}]
set worst {}
foreach {check kind} {setup max hold min} {
  set slack Inf
  set where -
  foreach path [find_timing_paths -from $ring -path_delay $kind -group_path_count 1000 -endpoint_path_count 1] {
    if {[$path slack] < $slack} {
      set slack [$path slack]
      set where [get_full_name [$path pin]]
    }
  }
  foreach path [find_timing_paths -to $ring -path_delay $kind -group_path_count 1000 -endpoint_path_count 1] {
    if {[$path slack] < $slack} {
      set slack [$path slack]
      set where [get_full_name [$path pin]]
    }
  }
  if {$slack eq "Inf"} {
    error "integration_ports: no $check path at the ring ports"
  }
  lappend worst [format "%s %s %.1f ps at %s" $integration_corner $check [sta::time_sta_ui $slack] $where]
}
puts [join $worst \n]
