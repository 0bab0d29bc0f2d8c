# OPEN NETS
# Sourced after an ECO round's detailed route (flow/common/eco_repair.tcl has written the
# round's database). In run slvt-rebuild the second round left one net without wires or guides:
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
  # hand, over the box of its pins grown by open_net_margin, on M1 to M4.
  set open_net_margin 2.0 ;# um
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  foreach net $open {
    if {[llength [$net getGuides]]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set grow [expr {int($open_net_margin * $dbu)}]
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
