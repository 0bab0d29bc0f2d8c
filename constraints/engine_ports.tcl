# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source constraints/derates.tcl

# The kit's SRAM models have only a typical view, so their arcs carry twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# PORT BUDGETS
# Flat timing over both levels defines port_reference, which counts the budgets from the
# engine's own registers as the engine's sign-off does: there the tiles are macros, and their
# registers would otherwise pull the mean about 35 ps earlier.
source /opt/signoff/sdc.tcl
if {[info commands port_reference] ne ""} {
  set outside [port_reference clk]
  set cfg_outside [port_reference cfg_clk]
} else {
  set outside [at_mean_arrival clk]
  set cfg_outside [at_mean_arrival cfg_clk]
}

# Feed and result rings
# An engine at the end of a row sees the dispatcher or the collector across the die over
# unregistered repeaters, which take 65% of the period each way.
set_input_delay {*}$outside -max 722 [get_ports {feed_in_* result_in_*}]
set_input_delay {*}$outside -min 0 [get_ports {feed_in_* result_in_*}]
set_output_delay {*}$outside -max 722 [get_ports {feed_out_* result_out_*}]
set_output_delay {*}$outside -min 0 [get_ports {feed_out_* result_out_*}]

# Register port
set_input_delay {*}$cfg_outside -max 5000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$cfg_outside -max 5000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {reg_ack reg_rdata*}]

# Scan, chains 0 to 15 on clk and chain 16 on cfg_clk, with the ring and register budgets
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max 722 [get_ports $clk_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$outside -max 722 [get_ports $clk_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$cfg_outside -max 5000 [get_ports {scan_in[16]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$cfg_outside -max 5000 [get_ports {scan_out[16]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[16]}]
