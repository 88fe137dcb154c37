# The register file of release 1.4.1 alone, for mutants of the ECO against its unit testbench
kind = "block"
kit = "asap7"
cells = 600
design = "designs/irc_reg_file_eco.json"

[[timing.clock]]
name = "clk"
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]
