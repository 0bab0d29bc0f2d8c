set design aln_tile
set build_dir [expr {[info exists ::env(TILE_BUILD)] ? $::env(TILE_BUILD) : "build/tile"}]

# FLOORPLAN
set core_utilization 0.58 ;# of the routed tile, cells and taps
set repair_growth 0.076 ;# cells and taps of the routed tile over the scan netlist (run tile-24pe-route)
set core_margin 1.08 ;# die edge to core edge, room for the pins outside the straps
set die_area_limit 7970 ;# um2
set chain_end_square 20.0 ;# um, region of the first and the last PE

# PINS
set chain_layer M4
set north_layer M5
set chain_pin_top 1.5 ;# first chain pin below the north die edge, um
set chain_pin_tracks 4 ;# chain pin pitch in M4 tracks

# POWER GRID
set supply_pin_layer M6

# PLACEMENT
set place_density 0.66

# SCAN
set scan_chains 4

# CLOCK TREE
# The tree is built of SLVT cells, as the engine's is. The engine's registers and the tile
# registers behind its clock pins are held within one skew limit at SS and at FF, and an RVT
# tree here shrank from SS to FF to about half of its delay, against 0.7 for the engine's SLVT
# tree: balanced at SS, the engine's registers then came about 30 ps after the tiles' at FF
# (run clean-rebuild, tree stage). Cells of one threshold voltage on both levels scale alike.
set clock_gate array_gate/gate
set clock_gate_cell ICGx2_ASAP7_75t_SL
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_cluster_size 20
set clock_cluster_diameter 15 ;# um
set clock_delay_buffer BUFx4_ASAP7_75t_SL
set clock_early_window 30 ;# ps, registers clocked earlier than this before the latest are delayed
set traceback_window 8 ;# ps, aim for the tb_data registers, against 20 ps allowed
set clock_late_window 4 ;# ps, leaves this close to the latest are tried in every size
set clock_leaf_buffers {BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set setup_margin 10 ;# ps
set hold_margin 10 ;# ps

# ROUTING
set min_routing_layer M2
set max_routing_layer M6
set routing_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2}

# FILL
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
