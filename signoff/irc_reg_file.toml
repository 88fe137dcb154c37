# The register file alone, for mutants against its unit testbench
kind = "block"
kit = "asap7"
cells = 600
design = "designs/irc_reg_file.json"

[[timing.clock]]
name = "clk"
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]
