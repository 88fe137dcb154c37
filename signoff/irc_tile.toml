include = "signoff/irc_tile.limits.toml"
design = "designs/irc_tile.json"

# Power and IR drop are judged at the specification's corner, SS. TT and FF figures come from
# the same run with -D power_corner=TT or FF.
[vars]
power_corner = "SS"

[power]
corner = "$power_corner"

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

# Faults of our own checks
# Each damages one built file in the copy, and the check that reads it must fail with its message.

[[fault]]
name = "slvt_share"
build = "python3 tests/faults/slvt_swap.py"
command = "python3 scripts/cell_mix.py --netlist build/irc_tile/synth/irc_tile.v --top irc_tile --max-slvt 35"
says = "cell_mix: SLVT is"
needs = ["build/irc_tile/synth/irc_tile.v"]

[[fault]]
name = "abstract_pin_layer"
build = "python3 tests/faults/lef_pin_layer.py"
command = "python3 scripts/pin_match.py --lef build/irc_tile/views/irc_tile.lef --rtl rtl/irc_tile.sv --top irc_tile --def build/irc_tile/flow/results/asap7/irc_tile/base/6_final.def --config flow/irc_tile/config.mk"
says = "FAIL  pin layers match the layout"
needs = ["build/irc_tile/views/irc_tile.lef", "build/irc_tile/flow/results/asap7/irc_tile/base/6_final.def"]
release = true

[[fault]]
name = "plain_flop"
build = "python3 tests/faults/plain_flop.py"
command = "make -o build/irc_tile/placed.def check-floorplan"
says = "FAIL  every flop is a scan flop"
needs = ["build/irc_tile/placed.def"]
release = true

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/cut_scan_chain.py"
command = "python3 scripts/scan_shift.py --netlist build/irc_tile/placed.v --top irc_tile --chains 4 --cells $FLOW_HOME/platforms/asap7/verilog/stdcell --simulator tools/scan_sim.sh --threads 4 --work build/scan/fault"
says = "is tied to 1'b0 at g_cell[0].op_a[17]"
needs = ["build/irc_tile/placed.v"]
release = true

[[fault]]
name = "sdc_unmatched_port"
patch = "tests/faults/sdc_unmatched_port.patch"
command = "make -o build/irc_tile/placed.def check-placed-tile THREADS=4"
says = "check_placed: FAIL constraint"
needs = ["build/irc_tile/placed.def"]
release = true

[[fault]]
name = "spare_dropped"
build = "python3 tests/faults/drop_spare.py tile"
command = "python3 scripts/spare_check.py --level tile --plan flow/irc_tile/spares.txt --def build/irc_tile/flow/results/asap7/irc_tile/base/6_final.def --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
says = "is planned and missing"
needs = ["build/irc_tile/flow/results/asap7/irc_tile/base/6_final.def"]
release = true
