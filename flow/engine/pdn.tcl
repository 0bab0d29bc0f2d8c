source flow/engine/settings.tcl
set read_lefs 0
source flow/common/libraries.tcl
source flow/engine/macros.tcl
source flow/common/checks.tcl
read_db $build_dir/floorplan.odb

# SUPPLY NETS
source flow/common/supplies.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

# ENGINE GRID
# Rails and M5/M6 straps serve the standard cells of the band, the west region
# and the channels. M7 crosses everything and lands on the tiles' M6 straps.
# M8 and M9 form the mesh, and the M9 straps are the engine's supply pins.
define_pdn_grid -name engine -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid engine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid engine -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid engine -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid engine -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
add_pdn_connect -grid engine -layers {M5 M6}

# Stock via arrays break the deck's cut spacing above M6.
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid engine -layers {M7 M8}
add_pdn_connect -grid engine -layers {M8 M9} -cut_pitch 0.114

# TILES
# Over a tile the M7 straps keep the tile's own offset, so that none straddles
# its edge and every one crosses the tile's M6 straps whole.
# Above and below a tile the engine's straps stop half a row inside the
# placement halo: stopped at the halo's edge, they ended 24 nm short of the VSS
# rail under the upper tiles and took no via to it, and that rail dropped
# 27.2 mV, fed only from the channels (run engine-24pe-col).
set strap_halo_y [expr { $macro_halo - 0.135 }]
define_pdn_grid -name tiles -macro -cells aln_tile -voltage_domains CORE \
  -halo [list $macro_halo $strap_halo_y $macro_halo $strap_halo_y]
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid tiles -layers {M7 M8}

# SRAMS
# Their supply pins are M4 straps across the whole macro, met by three pairs of
# M5 straps. The offset keeps every pair clear of the pin ends at the macro's
# sides, where a partial overlap takes no via.
# The engine's M5 and M6 straps stop at each macro's halo. Where a halo edge fell
# inside or just beside a strap of the other layer, the two overlapped by 14 nm
# and 84 crossings on the traceback banks' lower edge took no via (PDN-0110, run
# engine-24pe-eco). Each edge of a macro's supply halo therefore moves towards the
# macro until it clears every such strap by strap_clearance. It stays within the
# placement halo, so that no row loses its rails.
set strap_clearance 0.1
set least_strap_halo 0.3

# Each pair's first strap is centred at the offset, the second one spacing beyond it.
proc strap_bands {origin offset width spacing pitch low high} {
  set bands {}
  set first [expr {int(floor(($low - $origin - $offset) / $pitch)) - 1}]
  for {set k $first} {$origin + $offset + $k * $pitch < $high} {incr k} {
    set start [expr {$origin + $offset + $k * $pitch - $width / 2.0}]
    lappend bands [list $start [expr {$start + $width}]] \
      [list [expr {$start + $width + $spacing}] [expr {$start + 2 * $width + $spacing}]]
  }
  return $bands
}

# The halo of one macro edge at position edge, whose macro lies on the side of direction.
proc strap_halo {edge direction bands} {
  global strap_clearance least_strap_halo macro_halo
  set halo_edge [expr {$edge - $direction * $macro_halo}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach band $bands {
      lassign $band low high
      if {$halo_edge > $low - $strap_clearance && $halo_edge < $high + $strap_clearance} {
        set halo_edge [expr {$direction > 0 ? $high + $strap_clearance : $low - $strap_clearance}]
        set moved 1
      }
    }
  }
  set halo [expr {$direction * ($edge - $halo_edge)}]
  if {$halo < $least_strap_halo} {
    utl::error FLW 150 "no supply halo clears the straps at [format %.3f $edge] um"
  }
  return [format %.3f $halo]
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set halos {}
foreach inst [$block getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] x0 y0 x1 y1
  set columns [strap_bands $core_x 0.3 0.12 0.072 5.4 [expr {$x0 - 10}] [expr {$x1 + 10}]]
  set rows [strap_bands $core_y 0.513 0.288 0.096 5.4 [expr {$y0 - 10}] [expr {$y1 + 10}]]
  set halo [list [strap_halo $x0 1 $columns] [strap_halo $y0 1 $rows] \
    [strap_halo $x1 -1 $columns] [strap_halo $y1 -1 $rows]]
  # define_pdn_grid matches instance names as patterns, so the database name is escaped.
  dict lappend halos $halo [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} [$inst getName]]
}
set index 0
dict for {halo names} $halos {
  define_pdn_grid -name srams_$index -macro -instances $names -voltage_domains CORE -halo $halo
  add_pdn_stripe -grid srams_$index -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.5
  add_pdn_connect -grid srams_$index -layers {M4 M5}
  add_pdn_connect -grid srams_$index -layers {M5 M6}
  puts "pdn: [llength $names] SRAMs with halo $halo um"
  incr index
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
check_supplies

write_db $build_dir/pdn.odb
