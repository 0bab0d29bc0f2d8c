# CORNER
# The port budgets count from the engine's registers, whose clock arrives a corner's insertion
# after the pin. The session names its corner (ss, tt or ff) in integration_corner before it
# reads this file. Insertion in ps, clk and cfg_clk: the mean over the engine's
# registers, run clock-trunks, as scripts/clock_figures.tcl measures it (make clock-figures;
# make integration-insertion compares), as measured in the
# functional mode.
if {![info exists integration_corner] || $integration_corner ni {ss tt ff}} {
  error "aln_engine shift constraints: set integration_corner to ss, tt or ff first"
}
set insertion [dict get {
  ss {clk 460.6 cfg_clk 103.1}
  tt {clk 372.0 cfg_clk 78.7}
  ff {clk 326.6 cfg_clk 66.6}
} $integration_corner]

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_propagated_clock [get_clocks {clk cfg_clk}]

# Registers of the chip at the far end of each port, clocked with the engine's own registers
create_clock -name chip_clk -period 10000
create_clock -name chip_cfg_clk -period 10000
set_clock_latency -source [dict get $insertion clk] [get_clocks chip_clk]
set_clock_latency -source [dict get $insertion cfg_clk] [get_clocks chip_cfg_clk]

set_clock_uncertainty -setup 33 [get_clocks {clk cfg_clk chip_clk chip_cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk chip_clk chip_cfg_clk}]

# MODE
set_case_analysis 1 [get_ports test_mode] ;# scan takes the resets straight from their pins
set_case_analysis 1 [get_ports scan_en] ;# shift mode holds the scan enable and opens every clock gate

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# FEED AND RESULT RINGS
# Shift keeps the functional budgets, which are loose at 10 ns.
set_input_delay -clock chip_clk -max 722 [get_ports {feed_in_* result_in_*}]
set_input_delay -clock chip_clk -min 0 [get_ports {feed_in_* result_in_*}]
set_output_delay -clock chip_clk -max 722 [get_ports {feed_out_* result_out_*}]
set_output_delay -clock chip_clk -min 0 [get_ports {feed_out_* result_out_*}]

# REGISTER PORT
set_input_delay -clock chip_cfg_clk -max 5000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay -clock chip_cfg_clk -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay -clock chip_cfg_clk -max 5000 [get_ports {reg_ack reg_rdata*}]
set_output_delay -clock chip_cfg_clk -min 0 [get_ports {reg_ack reg_rdata*}]

# SCAN
# Chains 0 to 15 are on clk and take the ring budget, chain 16 is on cfg_clk.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay -clock chip_clk -max 722 [get_ports $clk_scan_in]
set_input_delay -clock chip_clk -min 0 [get_ports $clk_scan_in]
set_output_delay -clock chip_clk -max 722 [get_ports $clk_scan_out]
set_output_delay -clock chip_clk -min 0 [get_ports $clk_scan_out]
set_input_delay -clock chip_cfg_clk -max 5000 [get_ports {scan_in[16]}]
set_input_delay -clock chip_cfg_clk -min 0 [get_ports {scan_in[16]}]
set_output_delay -clock chip_cfg_clk -max 5000 [get_ports {scan_out[16]}]
set_output_delay -clock chip_cfg_clk -min 0 [get_ports {scan_out[16]}]

# RESETS
# Each reset is asserted asynchronously and reaches its domain through a two-flop
# synchronizer, or straight through in test mode. Its release is bounded to one period of
# its clock, and it has no hold check against a clock it does not belong to.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# CONFIGURATION AND STATUS HANDSHAKES
# Requests and acknowledges enter two-flop synchronizers, and the data words are held from
# request to acknowledge. One clk period bounds every path between the domains, both ways, and
# hold between the unrelated clocks means nothing.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
