# Release 1.4.1: release 1.4 with STATUS bit 7, as a metal-only ECO on its spare cells
include = "signoff/biela_irc.limits.toml"
design = "designs/biela_irc_eco.json"

# The top reads 16 tiles and four SRAMs flat, so each tool gets more time.
patience = 4

# Power and IR drop at SS, as for release 1.4
[vars]
power_corner = "SS"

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

# The ECO's layout: the flow variant eco, which the ECO stage (make eco-stage) writes from release
# 1.4's routed top. Its database is 6_final.odb and its routed netlist 6_final.v in the same folder;
# sign-off reads the netlist from the DEF. files.synth is the patched RTL's netlist, so that the
# equivalence check compares the ECO's layout with the patched design.
[files]
synth = "build/eco/top/synth/biela_irc.v"
def = "build/biela_irc/flow/results/asap7/biela_irc/eco/6_final.def"
gds = "build/biela_irc/flow/results/asap7/biela_irc/eco/6_final.gds"

# The ECO changes metal only. Its routed layout is compared with release 1.4's, which make
# rebuilds from the frozen sources and holds to the digest committed at v1.4 before the ECO stage
# changes anything. The new wires run on M2 and M3 alone, with a via on M1 at each pin they reach,
# so every other layer, the power grid's M8 and M9 among them, must be as release 1.4 drew it.
[frozen]
start = "build/biela_irc/flow/results/asap7/biela_irc/base/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.4.1 adds STATUS bit 7 by connecting spare cells in metal, on release 1.4's base layers"

# The ECO's own targets: a metal-only change adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Supply feed points: a micro-bump array at a 40 um pitch, VDD and VSS bumps in alternate
# columns over their M9 straps, each bump of about 16 um taken as three points along its strap.
# VDD columns start at x = 7.68 um and VSS at 25.08 um, and the floorplan stands each SRAM pair
# within 8 um of a VDD column. The two lines below are generated by
#   python3 scripts/bump_map.py --die 368.496 434.16 --column VDD 7.68 --column VSS 25.08 \
#       --def build/biela_irc/flow/results/asap7/biela_irc/base/6_final.def
# which fails on bumps that touch and on a column without a strap of its net. The ECO leaves the
# floorplan and the grid as they are, so these are release 1.4's lines, and make check-eco-power
# fails unless they equal the release configuration's.
[power]
corner = "$power_corner"
sources.VDD = [["M9", 7.68, 14], ["M9", 7.68, 20], ["M9", 7.68, 26], ["M9", 7.68, 54], ["M9", 7.68, 60], ["M9", 7.68, 66], ["M9", 7.68, 94], ["M9", 7.68, 100], ["M9", 7.68, 106], ["M9", 7.68, 134], ["M9", 7.68, 140], ["M9", 7.68, 146], ["M9", 7.68, 174], ["M9", 7.68, 180], ["M9", 7.68, 186], ["M9", 7.68, 214], ["M9", 7.68, 220], ["M9", 7.68, 226], ["M9", 7.68, 254], ["M9", 7.68, 260], ["M9", 7.68, 266], ["M9", 7.68, 294], ["M9", 7.68, 300], ["M9", 7.68, 306], ["M9", 7.68, 334], ["M9", 7.68, 340], ["M9", 7.68, 346], ["M9", 7.68, 374], ["M9", 7.68, 380], ["M9", 7.68, 386], ["M9", 7.68, 414], ["M9", 7.68, 420], ["M9", 7.68, 426], ["M9", 47.68, 14], ["M9", 47.68, 20], ["M9", 47.68, 26], ["M9", 47.68, 54], ["M9", 47.68, 60], ["M9", 47.68, 66], ["M9", 47.68, 94], ["M9", 47.68, 100], ["M9", 47.68, 106], ["M9", 47.68, 134], ["M9", 47.68, 140], ["M9", 47.68, 146], ["M9", 47.68, 174], ["M9", 47.68, 180], ["M9", 47.68, 186], ["M9", 47.68, 214], ["M9", 47.68, 220], ["M9", 47.68, 226], ["M9", 47.68, 254], ["M9", 47.68, 260], ["M9", 47.68, 266], ["M9", 47.68, 294], ["M9", 47.68, 300], ["M9", 47.68, 306], ["M9", 47.68, 334], ["M9", 47.68, 340], ["M9", 47.68, 346], ["M9", 47.68, 374], ["M9", 47.68, 380], ["M9", 47.68, 386], ["M9", 47.68, 414], ["M9", 47.68, 420], ["M9", 47.68, 426], ["M9", 87.68, 14], ["M9", 87.68, 20], ["M9", 87.68, 26], ["M9", 87.68, 54], ["M9", 87.68, 60], ["M9", 87.68, 66], ["M9", 87.68, 94], ["M9", 87.68, 100], ["M9", 87.68, 106], ["M9", 87.68, 134], ["M9", 87.68, 140], ["M9", 87.68, 146], ["M9", 87.68, 174], ["M9", 87.68, 180], ["M9", 87.68, 186], ["M9", 87.68, 214], ["M9", 87.68, 220], ["M9", 87.68, 226], ["M9", 87.68, 254], ["M9", 87.68, 260], ["M9", 87.68, 266], ["M9", 87.68, 294], ["M9", 87.68, 300], ["M9", 87.68, 306], ["M9", 87.68, 334], ["M9", 87.68, 340], ["M9", 87.68, 346], ["M9", 87.68, 374], ["M9", 87.68, 380], ["M9", 87.68, 386], ["M9", 87.68, 414], ["M9", 87.68, 420], ["M9", 87.68, 426], ["M9", 127.68, 14], ["M9", 127.68, 20], ["M9", 127.68, 26], ["M9", 127.68, 54], ["M9", 127.68, 60], ["M9", 127.68, 66], ["M9", 127.68, 94], ["M9", 127.68, 100], ["M9", 127.68, 106], ["M9", 127.68, 134], ["M9", 127.68, 140], ["M9", 127.68, 146], ["M9", 127.68, 174], ["M9", 127.68, 180], ["M9", 127.68, 186], ["M9", 127.68, 214], ["M9", 127.68, 220], ["M9", 127.68, 226], ["M9", 127.68, 254], ["M9", 127.68, 260], ["M9", 127.68, 266], ["M9", 127.68, 294], ["M9", 127.68, 300], ["M9", 127.68, 306], ["M9", 127.68, 334], ["M9", 127.68, 340], ["M9", 127.68, 346], ["M9", 127.68, 374], ["M9", 127.68, 380], ["M9", 127.68, 386], ["M9", 127.68, 414], ["M9", 127.68, 420], ["M9", 127.68, 426], ["M9", 167.68, 14], ["M9", 167.68, 20], ["M9", 167.68, 26], ["M9", 167.68, 54], ["M9", 167.68, 60], ["M9", 167.68, 66], ["M9", 167.68, 94], ["M9", 167.68, 100], ["M9", 167.68, 106], ["M9", 167.68, 134], ["M9", 167.68, 140], ["M9", 167.68, 146], ["M9", 167.68, 174], ["M9", 167.68, 180], ["M9", 167.68, 186], ["M9", 167.68, 214], ["M9", 167.68, 220], ["M9", 167.68, 226], ["M9", 167.68, 254], ["M9", 167.68, 260], ["M9", 167.68, 266], ["M9", 167.68, 294], ["M9", 167.68, 300], ["M9", 167.68, 306], ["M9", 167.68, 334], ["M9", 167.68, 340], ["M9", 167.68, 346], ["M9", 167.68, 374], ["M9", 167.68, 380], ["M9", 167.68, 386], ["M9", 167.68, 414], ["M9", 167.68, 420], ["M9", 167.68, 426], ["M9", 207.68, 14], ["M9", 207.68, 20], ["M9", 207.68, 26], ["M9", 207.68, 54], ["M9", 207.68, 60], ["M9", 207.68, 66], ["M9", 207.68, 94], ["M9", 207.68, 100], ["M9", 207.68, 106], ["M9", 207.68, 134], ["M9", 207.68, 140], ["M9", 207.68, 146], ["M9", 207.68, 174], ["M9", 207.68, 180], ["M9", 207.68, 186], ["M9", 207.68, 214], ["M9", 207.68, 220], ["M9", 207.68, 226], ["M9", 207.68, 254], ["M9", 207.68, 260], ["M9", 207.68, 266], ["M9", 207.68, 294], ["M9", 207.68, 300], ["M9", 207.68, 306], ["M9", 207.68, 334], ["M9", 207.68, 340], ["M9", 207.68, 346], ["M9", 207.68, 374], ["M9", 207.68, 380], ["M9", 207.68, 386], ["M9", 207.68, 414], ["M9", 207.68, 420], ["M9", 207.68, 426], ["M9", 247.68, 14], ["M9", 247.68, 20], ["M9", 247.68, 26], ["M9", 247.68, 54], ["M9", 247.68, 60], ["M9", 247.68, 66], ["M9", 247.68, 94], ["M9", 247.68, 100], ["M9", 247.68, 106], ["M9", 247.68, 134], ["M9", 247.68, 140], ["M9", 247.68, 146], ["M9", 247.68, 174], ["M9", 247.68, 180], ["M9", 247.68, 186], ["M9", 247.68, 214], ["M9", 247.68, 220], ["M9", 247.68, 226], ["M9", 247.68, 254], ["M9", 247.68, 260], ["M9", 247.68, 266], ["M9", 247.68, 294], ["M9", 247.68, 300], ["M9", 247.68, 306], ["M9", 247.68, 334], ["M9", 247.68, 340], ["M9", 247.68, 346], ["M9", 247.68, 374], ["M9", 247.68, 380], ["M9", 247.68, 386], ["M9", 247.68, 414], ["M9", 247.68, 420], ["M9", 247.68, 426], ["M9", 287.68, 14], ["M9", 287.68, 20], ["M9", 287.68, 26], ["M9", 287.68, 54], ["M9", 287.68, 60], ["M9", 287.68, 66], ["M9", 287.68, 94], ["M9", 287.68, 100], ["M9", 287.68, 106], ["M9", 287.68, 134], ["M9", 287.68, 140], ["M9", 287.68, 146], ["M9", 287.68, 174], ["M9", 287.68, 180], ["M9", 287.68, 186], ["M9", 287.68, 214], ["M9", 287.68, 220], ["M9", 287.68, 226], ["M9", 287.68, 254], ["M9", 287.68, 260], ["M9", 287.68, 266], ["M9", 287.68, 294], ["M9", 287.68, 300], ["M9", 287.68, 306], ["M9", 287.68, 334], ["M9", 287.68, 340], ["M9", 287.68, 346], ["M9", 287.68, 374], ["M9", 287.68, 380], ["M9", 287.68, 386], ["M9", 287.68, 414], ["M9", 287.68, 420], ["M9", 287.68, 426], ["M9", 327.68, 14], ["M9", 327.68, 20], ["M9", 327.68, 26], ["M9", 327.68, 54], ["M9", 327.68, 60], ["M9", 327.68, 66], ["M9", 327.68, 94], ["M9", 327.68, 100], ["M9", 327.68, 106], ["M9", 327.68, 134], ["M9", 327.68, 140], ["M9", 327.68, 146], ["M9", 327.68, 174], ["M9", 327.68, 180], ["M9", 327.68, 186], ["M9", 327.68, 214], ["M9", 327.68, 220], ["M9", 327.68, 226], ["M9", 327.68, 254], ["M9", 327.68, 260], ["M9", 327.68, 266], ["M9", 327.68, 294], ["M9", 327.68, 300], ["M9", 327.68, 306], ["M9", 327.68, 334], ["M9", 327.68, 340], ["M9", 327.68, 346], ["M9", 327.68, 374], ["M9", 327.68, 380], ["M9", 327.68, 386], ["M9", 327.68, 414], ["M9", 327.68, 420], ["M9", 327.68, 426]]
sources.VSS = [["M9", 25.08, 14], ["M9", 25.08, 20], ["M9", 25.08, 26], ["M9", 25.08, 54], ["M9", 25.08, 60], ["M9", 25.08, 66], ["M9", 25.08, 94], ["M9", 25.08, 100], ["M9", 25.08, 106], ["M9", 25.08, 134], ["M9", 25.08, 140], ["M9", 25.08, 146], ["M9", 25.08, 174], ["M9", 25.08, 180], ["M9", 25.08, 186], ["M9", 25.08, 214], ["M9", 25.08, 220], ["M9", 25.08, 226], ["M9", 25.08, 254], ["M9", 25.08, 260], ["M9", 25.08, 266], ["M9", 25.08, 294], ["M9", 25.08, 300], ["M9", 25.08, 306], ["M9", 25.08, 334], ["M9", 25.08, 340], ["M9", 25.08, 346], ["M9", 25.08, 374], ["M9", 25.08, 380], ["M9", 25.08, 386], ["M9", 25.08, 414], ["M9", 25.08, 420], ["M9", 25.08, 426], ["M9", 65.08, 14], ["M9", 65.08, 20], ["M9", 65.08, 26], ["M9", 65.08, 54], ["M9", 65.08, 60], ["M9", 65.08, 66], ["M9", 65.08, 94], ["M9", 65.08, 100], ["M9", 65.08, 106], ["M9", 65.08, 134], ["M9", 65.08, 140], ["M9", 65.08, 146], ["M9", 65.08, 174], ["M9", 65.08, 180], ["M9", 65.08, 186], ["M9", 65.08, 214], ["M9", 65.08, 220], ["M9", 65.08, 226], ["M9", 65.08, 254], ["M9", 65.08, 260], ["M9", 65.08, 266], ["M9", 65.08, 294], ["M9", 65.08, 300], ["M9", 65.08, 306], ["M9", 65.08, 334], ["M9", 65.08, 340], ["M9", 65.08, 346], ["M9", 65.08, 374], ["M9", 65.08, 380], ["M9", 65.08, 386], ["M9", 65.08, 414], ["M9", 65.08, 420], ["M9", 65.08, 426], ["M9", 105.08, 14], ["M9", 105.08, 20], ["M9", 105.08, 26], ["M9", 105.08, 54], ["M9", 105.08, 60], ["M9", 105.08, 66], ["M9", 105.08, 94], ["M9", 105.08, 100], ["M9", 105.08, 106], ["M9", 105.08, 134], ["M9", 105.08, 140], ["M9", 105.08, 146], ["M9", 105.08, 174], ["M9", 105.08, 180], ["M9", 105.08, 186], ["M9", 105.08, 214], ["M9", 105.08, 220], ["M9", 105.08, 226], ["M9", 105.08, 254], ["M9", 105.08, 260], ["M9", 105.08, 266], ["M9", 105.08, 294], ["M9", 105.08, 300], ["M9", 105.08, 306], ["M9", 105.08, 334], ["M9", 105.08, 340], ["M9", 105.08, 346], ["M9", 105.08, 374], ["M9", 105.08, 380], ["M9", 105.08, 386], ["M9", 105.08, 414], ["M9", 105.08, 420], ["M9", 105.08, 426], ["M9", 145.08, 14], ["M9", 145.08, 20], ["M9", 145.08, 26], ["M9", 145.08, 54], ["M9", 145.08, 60], ["M9", 145.08, 66], ["M9", 145.08, 94], ["M9", 145.08, 100], ["M9", 145.08, 106], ["M9", 145.08, 134], ["M9", 145.08, 140], ["M9", 145.08, 146], ["M9", 145.08, 174], ["M9", 145.08, 180], ["M9", 145.08, 186], ["M9", 145.08, 214], ["M9", 145.08, 220], ["M9", 145.08, 226], ["M9", 145.08, 254], ["M9", 145.08, 260], ["M9", 145.08, 266], ["M9", 145.08, 294], ["M9", 145.08, 300], ["M9", 145.08, 306], ["M9", 145.08, 334], ["M9", 145.08, 340], ["M9", 145.08, 346], ["M9", 145.08, 374], ["M9", 145.08, 380], ["M9", 145.08, 386], ["M9", 145.08, 414], ["M9", 145.08, 420], ["M9", 145.08, 426], ["M9", 185.08, 14], ["M9", 185.08, 20], ["M9", 185.08, 26], ["M9", 185.08, 54], ["M9", 185.08, 60], ["M9", 185.08, 66], ["M9", 185.08, 94], ["M9", 185.08, 100], ["M9", 185.08, 106], ["M9", 185.08, 134], ["M9", 185.08, 140], ["M9", 185.08, 146], ["M9", 185.08, 174], ["M9", 185.08, 180], ["M9", 185.08, 186], ["M9", 185.08, 214], ["M9", 185.08, 220], ["M9", 185.08, 226], ["M9", 185.08, 254], ["M9", 185.08, 260], ["M9", 185.08, 266], ["M9", 185.08, 294], ["M9", 185.08, 300], ["M9", 185.08, 306], ["M9", 185.08, 334], ["M9", 185.08, 340], ["M9", 185.08, 346], ["M9", 185.08, 374], ["M9", 185.08, 380], ["M9", 185.08, 386], ["M9", 185.08, 414], ["M9", 185.08, 420], ["M9", 185.08, 426], ["M9", 225.08, 14], ["M9", 225.08, 20], ["M9", 225.08, 26], ["M9", 225.08, 54], ["M9", 225.08, 60], ["M9", 225.08, 66], ["M9", 225.08, 94], ["M9", 225.08, 100], ["M9", 225.08, 106], ["M9", 225.08, 134], ["M9", 225.08, 140], ["M9", 225.08, 146], ["M9", 225.08, 174], ["M9", 225.08, 180], ["M9", 225.08, 186], ["M9", 225.08, 214], ["M9", 225.08, 220], ["M9", 225.08, 226], ["M9", 225.08, 254], ["M9", 225.08, 260], ["M9", 225.08, 266], ["M9", 225.08, 294], ["M9", 225.08, 300], ["M9", 225.08, 306], ["M9", 225.08, 334], ["M9", 225.08, 340], ["M9", 225.08, 346], ["M9", 225.08, 374], ["M9", 225.08, 380], ["M9", 225.08, 386], ["M9", 225.08, 414], ["M9", 225.08, 420], ["M9", 225.08, 426], ["M9", 265.08, 14], ["M9", 265.08, 20], ["M9", 265.08, 26], ["M9", 265.08, 54], ["M9", 265.08, 60], ["M9", 265.08, 66], ["M9", 265.08, 94], ["M9", 265.08, 100], ["M9", 265.08, 106], ["M9", 265.08, 134], ["M9", 265.08, 140], ["M9", 265.08, 146], ["M9", 265.08, 174], ["M9", 265.08, 180], ["M9", 265.08, 186], ["M9", 265.08, 214], ["M9", 265.08, 220], ["M9", 265.08, 226], ["M9", 265.08, 254], ["M9", 265.08, 260], ["M9", 265.08, 266], ["M9", 265.08, 294], ["M9", 265.08, 300], ["M9", 265.08, 306], ["M9", 265.08, 334], ["M9", 265.08, 340], ["M9", 265.08, 346], ["M9", 265.08, 374], ["M9", 265.08, 380], ["M9", 265.08, 386], ["M9", 265.08, 414], ["M9", 265.08, 420], ["M9", 265.08, 426], ["M9", 305.08, 14], ["M9", 305.08, 20], ["M9", 305.08, 26], ["M9", 305.08, 54], ["M9", 305.08, 60], ["M9", 305.08, 66], ["M9", 305.08, 94], ["M9", 305.08, 100], ["M9", 305.08, 106], ["M9", 305.08, 134], ["M9", 305.08, 140], ["M9", 305.08, 146], ["M9", 305.08, 174], ["M9", 305.08, 180], ["M9", 305.08, 186], ["M9", 305.08, 214], ["M9", 305.08, 220], ["M9", 305.08, 226], ["M9", 305.08, 254], ["M9", 305.08, 260], ["M9", 305.08, 266], ["M9", 305.08, 294], ["M9", 305.08, 300], ["M9", 305.08, 306], ["M9", 305.08, 334], ["M9", 305.08, 340], ["M9", 305.08, 346], ["M9", 305.08, 374], ["M9", 305.08, 380], ["M9", 305.08, 386], ["M9", 305.08, 414], ["M9", 305.08, 420], ["M9", 305.08, 426], ["M9", 345.08, 14], ["M9", 345.08, 20], ["M9", 345.08, 26], ["M9", 345.08, 54], ["M9", 345.08, 60], ["M9", 345.08, 66], ["M9", 345.08, 94], ["M9", 345.08, 100], ["M9", 345.08, 106], ["M9", 345.08, 134], ["M9", 345.08, 140], ["M9", 345.08, 146], ["M9", 345.08, 174], ["M9", 345.08, 180], ["M9", 345.08, 186], ["M9", 345.08, 214], ["M9", 345.08, 220], ["M9", 345.08, 226], ["M9", 345.08, 254], ["M9", 345.08, 260], ["M9", 345.08, 266], ["M9", 345.08, 294], ["M9", 345.08, 300], ["M9", 345.08, 306], ["M9", 345.08, 334], ["M9", 345.08, 340], ["M9", 345.08, 346], ["M9", 345.08, 374], ["M9", 345.08, 380], ["M9", 345.08, 386], ["M9", 345.08, 414], ["M9", 345.08, 420], ["M9", 345.08, 426]]

# Release fault of the ECO: its stage moves one spare cell by one site (make eco-plant-move),
# which the frozen check must catch.
[[fault]]
name = "eco_cell_moved"
build = "make eco-plant-move"
fails = "frozen"
needs = ["build/eco/top/route/edited.def", "build/eco/top/route/routed.def", "build/eco/top/route/plan.json", "build/biela_irc/flow/results/asap7/biela_irc/eco/6_final.def", "build/biela_irc/flow/results/asap7/biela_irc/eco/6_final.gds", "build/biela_irc/flow/results/asap7/biela_irc/base/6_final.def"]
release = true
