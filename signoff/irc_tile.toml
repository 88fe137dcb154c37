include = "signoff/irc_tile.limits.toml"
design = "designs/irc_tile.json"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after the first placement"
