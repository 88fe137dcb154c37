# irc_tile: one 4x4 block of the working matrix with its multiply-subtract cells
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline at RTL freeze: a square tile at 58% utilization, 83.16 um on a side
[[goal]]
figure = "die_area_um2"
max = 6916
