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
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
check_supplies

write_db $build_dir/pdn.odb
