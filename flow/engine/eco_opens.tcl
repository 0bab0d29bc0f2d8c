# OPEN NETS
# Sourced after an ECO round's detailed route (flow/common/eco_repair.tcl has written the
# round's database, and has given nets without wires or guides guides by hand before its
# route, so this pass should find none). In run slvt-rebuild the second round left one net
# without wires or guides:
# result_station/fifo/_00275_, on which hold repair had put a hold buffer; the incremental
# global route gave it no guides, the detailed router had nothing to route, and the final
# database held an open net. Every signal net with two or more pins and no wire is made dirty
# for the global router by taking one pin off and putting it back, routed, and detailed-routed
# alone: the nets that have wires lose their guides first. A net still open after that stops
# the stage.
proc open_nets {} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend open $net
  }
  return $open
}
set open [open_nets]
puts [format "eco: %d nets without wires after detailed routing%s" [llength $open] \
  [expr {[llength $open] ? ": [join [lmap net [lrange $open 0 9] {$net getName}] { }]" : ""}]]
if {[llength $open]} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      $net clearGuides
    }
  }
  global_route -start_incremental
  foreach net $open {
    set iterm [lindex [$net getITerms] end]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental
  # The incremental global route gave result_station/fifo/_00275_ no guides even so (a trial on
  # the second round's database of run slvt-rebuild): a net still without guides gets guides by
  # hand (guide_by_hand, flow/common/eco_repair.tcl).
  foreach net $open {
    if {![llength [$net getGuides]]} {
      guide_by_hand $net $eco_guide_margin
    }
  }
  detailed_route \
    -output_drc $build_dir/reports/${eco_output}_opens_drc.rpt \
    -verbose 1
  set still [open_nets]
  if {[llength $still]} {
    error "eco: [llength $still] nets still without wires: [join [lmap net $still {$net getName}] { }]"
  }
  check_antennas -report_file $build_dir/reports/${eco_output}_antenna.rpt
  write_db $build_dir/$eco_output.odb
}
