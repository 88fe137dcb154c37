include = "signoff/irc_tile.limits.toml"
design = "designs/irc_tile.json"

# Port budgets of the tile, derived in Biela-IRC constraints, section Tile budgets

[[timing.port]]
name = "bc_in_*"
modes = ["func"]
input_ns = [0, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bc_out_*"
modes = ["func"]
output_ns = [-0.02, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.02, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rt_in_*"
modes = ["func"]
input_ns = [0.008, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rt_out_*"
modes = ["func"]
output_ns = [-0.02, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bc_in_*"
modes = ["shift"]
input_ns = [0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bc_out_*"
modes = ["shift"]
output_ns = [-0.02, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.02, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rt_in_*"
modes = ["shift"]
input_ns = [0.008, 5.102]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rt_out_*"
modes = ["shift"]
output_ns = [-0.02, 3.197]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0, 5.952]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[files]
synth = "build/irc_tile/synth/irc_tile.v"
def = "build/irc_tile/flow/results/asap7/irc_tile/base/6_final.def"
gds = "build/irc_tile/flow/results/asap7/irc_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/irc_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/irc_tile.shift.sdc"]

[[crossing]]
scheme = "static"
from = ["pos_stack", "pos_level"]
reason = "tied to constants at the top, a different pair for each tile"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after the first placement"
