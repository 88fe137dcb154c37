# Clock wires priced on M5
# The platform prices clock wires at 51 ohm/um, the stack's average. The tree's trunks run on
# M4 and M5, and M5 has 19, so we price the clock on M5 to keep the tree from buffering early.
set_wire_rc -clock -layer M5
