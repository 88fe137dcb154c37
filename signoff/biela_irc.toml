include = "signoff/biela_irc.limits.toml"
design = "designs/biela_irc.json"

[files]
synth = "build/top/synth/biela_irc.v"
def = "build/biela_irc/flow/results/asap7/biela_irc/base/6_final.def"
gds = "build/biela_irc/flow/results/asap7/biela_irc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/biela_irc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/biela_irc.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after the first placement, through the tiles of each stack"
