kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 1.2
fakeram_256x64 = 0.6

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = "feed_*"
modes = ["func"]
input_ns = [0.0, 0.722]
output_ns = [0.0, 0.722]

[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 0.722]
output_ns = [0.0, 0.722]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_chunk_cycles"
max = 1700

# OUTLINE
# Two rows of six tiles at the 58% outline (89.3 um square), 8 um channels, the west region and
# the traceback band as frozen: about 651.8 x 292.2 um.
[[goal]]
figure = "die_area_um2"
max = 190600
