# RESETS
# Each reset is asserted asynchronously and reaches its domain through a two-flop
# synchronizer, or straight through in test mode. Its release is bounded to one period of
# its clock, and it has no hold check against a clock it does not belong to. The clk domain
# takes its reset from a third stage without a clear, so the bound also covers that stage's
# capture of the assertion, and the reset's paths into the domain are timed on clk.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# CONFIGURATION AND STATUS HANDSHAKES
# Requests and acknowledges enter two-flop synchronizers, and the data words are held from
# request to acknowledge, so they are loaded at least two clk cycles after they settle.
# One clk period bounds every path between the domains, both ways, so that no bit of a word
# settles after its synchronized request. Hold between the unrelated clocks means nothing.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
