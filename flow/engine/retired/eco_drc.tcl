# SIGN-OFF DRC MARKERS
# This stage belongs to the engine of run clock-trunks and is not part of the current flow. It
# ran at commit d4fc2b3 as make build/engine/eco_drc.odb, between eco_flavour and final.
# The detailed router ended with no violation of its own, yet on the engine of run
# clock-trunks sign-off's drc check (deck rule M3.S.6, corner-to-corner spacing of two M3
# shapes, 20 nm) and its routing check (Corner_Spacing on M3) both found one marker at
# (61.074, 129.658)-(61.092, 129.668): the line end of band_ctrl/_0360_ on the M3
# track at x = 61.101 um (ending at y = 129.645) stands diagonally beside the line end of
# net18277 on the track at x = 61.065 um (starting at y = 129.681), both read from the final
# DEF. The stage takes the wires of the nets named at each marker off, puts a temporary
# obstruction on the marker's layer over the marker's box, so that neither line end can come
# back to that corner, routes those nets again and takes the obstruction away. No cell moves,
# so timing changes only by the rerouted wires, which the final stage's extraction and report
# read. A marker list that no longer matches the routed database (a net without wires there)
# stops the stage.
source flow/engine/settings.tcl
read_db $build_dir/eco_flavour.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# layer, box in um, nets whose wires make the marker
set drc_markers {
  {M3 {61.074 129.658 61.092 129.668} {band_ctrl/_0360_ net18277}}
}

set obstructions {}
set nets {}
foreach marker $drc_markers {
  lassign $marker layer_name box names
  set layer [$tech findLayer $layer_name]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      utl::error FLW 170 "eco_drc: net $name of the $layer_name marker at $box has no wires in this database"
    }
    dict set nets $name 1
  }
  lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
  puts [format "eco: marker %s at %s, nets %s routed again around an obstruction" $layer_name $box $names]
}

global_route -start_incremental
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route \
  -output_drc $build_dir/reports/eco_drc_route_drc.rpt \
  -verbose 1
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

set open {}
foreach name [dict keys $nets] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend open $name
  }
}
if {[llength $open]} {
  utl::error FLW 171 "eco_drc: nets without wires after the reroute: $open"
}
check_antennas -report_file $build_dir/reports/eco_drc_antenna.rpt
write_db $build_dir/eco_drc.odb
