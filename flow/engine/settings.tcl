set design aln_engine
set build_dir $::env(ENGINE_BUILD)
set engine_sdc $::env(ENGINE_SDC)

# MACRO VIEWS
set tile_lef $::env(ENGINE_TILE_LEF)
set tile_libs [list ss $::env(ENGINE_TILE_LIB_SS) ff $::env(ENGINE_TILE_LIB_FF)]

# FLOORPLAN
set core_margin 1.08 ;# die edge to core edge, room for the pins outside the straps
set die_area_limit 190600 ;# um2
set west_region 60.0 ;# base buffers, band controller, streamer, register file, input stations
set pin_channel 7.0 ;# shared pin channel of a traceback bank pair
set tile_channel 8.0
set east_strip 8.0 ;# SRAM row to core edge, room for the output stations
set tile_east_gap {10.0 20.0} ;# least and most from the tile rows to the east die edge
set band_rows 13.5 ;# standard cell rows above and below the SRAM row
set macro_halo 1.08
set tap_distance 25

# POWER GRID
set supply_pin_layer M9

# PINS
set feed_layer M4
set result_layer M6
set south_layer M5
set strap_clearance 0.3 ;# pin track to supply strap edge

# PLACEMENT
set place_density 0.60

# SCAN
set scan_chains 17 ;# 16 on clk, each through three tile chains, and the last on cfg_clk
set scan_skip *_sync/* ;# synchronizer flops stay out of the chains

# ROUTING
set max_routing_layer M7

# CLOCK TREE
# SLVT buffers: with RVT the register tree alone took 450 to 590 ps of the 595 ps allowed.
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_leaf_buffers {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_late_window 15 ;# ps after the 90th percentile, leaves this late are resized
set clock_cluster_size 20
set clock_cluster_diameter 30 ;# um
set clock_delay_buffer BUFx4_ASAP7_75t_SL
set clock_early_window 30 ;# ps, registers clocked earlier than this before the aim are delayed
set clock_early_percentile 99 ;# the early registers' aim, a percentile of the register arrivals
set clock_slew_aim 60 ;# ps at SS at a delay buffer's clock pins, 60 ps at TT allowed
set sram_clock_advance 70 ;# ps ahead of the registers that drive an SRAM, 60 to 80 allowed
set macro_clock_tolerance 8 ;# ps from a macro clock pin's target
set macro_clock_reach 24 ;# nearest early clock nets tried for an SRAM clock pin
set tile_clock_buffer BUFx12f_ASAP7_75t_SL
set tile_clock_step 60 ;# um between repeaters of the tiles' tree
set tile_clock_trims {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set tile_clock_tolerance 6 ;# ps between the tiles' clock pins
set setup_margin 10 ;# ps
set hold_margin 10 ;# ps

# ROUTING
set min_routing_layer M2
set routing_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
set congestion_passes 30 ;# extra router iterations: 2 left 1,940 overflow on the placed engine, 30 none

# FILL
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
