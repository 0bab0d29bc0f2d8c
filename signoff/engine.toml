include = "signoff/engine.limits.toml"
design = "designs/engine.json"

[files]
synth = "build/engine/synth.v"
odb = "build/engine/final.odb"
gds = "build/engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine_shift.sdc"]

# PORT BUDGETS
# The specification's ring and register budgets bind in func. Scan ports and the shift mode
# take the ring budget, and every port the same driver and load.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.722]
output_ns = [0.0, 0.722]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# Sign-off reads one Liberty a corner for the tile. Hold binds at FF, so FF takes the tile's
# early model, whose clock-to-output arcs carry the early arrival; setup at FF, which passes
# with over 150 ps to spare, is then read from the early arcs too. SS and TT take the late
# models.
[[macro]]
name = "aln_tile"
lef = "build/tile/aln_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/aln_tile_ss.lib", typical = "build/tile/aln_tile_tt.lib", fast = "build/tile/aln_tile_ff_early.lib" }

# In functional mode a tile's scan inputs are read by nothing, since its scan enable is held
# low with the engine's; the stitched chains rewire them, so they are held too.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "tiles*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into seventeen chains after placement, each through three tile chains, whose scan inputs are then rewired"

# No register has a field in write-data bits 21 to 23 or 29 to 31 (interface, Register port).
[[allow]]
what = "unread_input"
names = ["reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "register write-data bits that no register field uses"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test mode takes each reset straight from its pin, past the synchronizer"

# Names as the flat netlist gives them: each handshake signal by the register that drives it.
[[crossing]]
scheme = "synchroniser"
from = ["reg_file.config_sender.request", "reg_bridge.config_receiver.acknowledge", "reg_bridge.status_sender.request", "reg_file.status_receiver.acknowledge"]
reason = "four-phase handshake requests and acknowledges, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["reg_file.config_sender.data_out", "reg_bridge.status_sender.data_out"]
reason = "handshake data held from request to acknowledge and loaded on the synchronized request"

[power]
mode = "func"
