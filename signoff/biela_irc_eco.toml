# Release 1.4.1: release 1.4 with STATUS bit 7, as a metal-only ECO on its spare cells
include = "signoff/biela_irc.limits.toml"
design = "designs/biela_irc_eco.json"

# The top reads 16 tiles and four SRAMs flat, so each tool gets more time.
patience = 4

# Port budgets beside the specification's: the scan ports in functional mode, and the
# stream and register ports in shift mode, derived in Biela-IRC constraints

# The scan controller holds scan_in steady in functional operation, and scan_in reaches only
# scan-data pins there, so its budget is 100 ps and not half the period.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cov_*"
modes = ["shift"]
input_ns = [0, 4.0]
output_ns = [0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "chan_*"
modes = ["shift"]
input_ns = [0, 4.0]
output_ns = [0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wgt_*"
modes = ["shift"]
input_ns = [0, 4.0]
output_ns = [0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0, 4.0]
output_ns = [0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/biela_irc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/biela_irc.shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each caught by a two-flop synchronizer in its own domain (u_reset_sync, u_reset_sync_reg)"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_frontend.cross_req"]
reason = "register request from clk_reg to clk, into u_regs.u_crossing.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_crossing.cross_ack"]
reason = "register acknowledge from clk to clk_reg, into u_regs.u_frontend.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_frontend.cross_write", "u_regs.u_frontend.cross_addr", "u_regs.u_frontend.cross_wdata"]
reason = "held by the front end from the request to the acknowledge; the clk side reads them only in the cycle in which the synchronized request is first seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_crossing.cross_rdata"]
reason = "registered before the acknowledge rises and steady until the request falls; the front end takes it when it sees the synchronized acknowledge"

# No register holds more than 24 bits (DIAG_LOAD is FP24), so writes ignore bits 31:24, as
# Biela-IRC interface, section Registers, states.
[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register holds more than 24 bits, so a write ignores bits 31:24 of the data"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after the first placement, through the tiles of each stack"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "irc_tile"
lef = "build/irc_tile/views/irc_tile.lef"
gds = "build/irc_tile/flow/results/asap7/irc_tile/base/6_final.gds"
report = "build/signoff_tile_final/report.json"
lib = { slow = "build/irc_tile/views/irc_tile_slow.lib", typical = "build/irc_tile/views/irc_tile_typical.lib", fast = "build/irc_tile/views/irc_tile_fast.lib" }

# The new bit's top-level testbench. It counts for coverage and mutants, not in the bench check,
# so make eco-bench runs it as well.
[[extra_bench]]
top = "biela_irc_framing_tb"
files = ["build/eco/src/tb/models/fakeregfile_128x64.sv", "build/eco/src/tb/eco/biela_irc_framing_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1"]

# The ECO changes metal only. Its routed layout is compared with release 1.4's, which make
# rebuilds from the frozen sources. [files] and the supply feed points follow with the ECO's
# layout, and until then the layout checks have nothing to read.
[frozen]
start = "build/biela_irc/flow/results/asap7/biela_irc/base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
