kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# OUTLINE
# The specification's 58% utilization on the frozen tile's 4,397 um2 of cells gives an 87.1 um
# square core, and with the 1.08 um core margin a die of about 7,962 um2.
[[goal]]
figure = "die_area_um2"
max = 7970
