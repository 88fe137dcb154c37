# Crosstalk cures off for the top's routing
# laypnr's repair_design on the global routes sharpens edges of nets into and over hardened blocks
# (RSZ-9972), which took 20,150 buffers on 19,003 nets of the top. -noise_cures 0 ends those cures
# that need no sign-off aim. It is kept in the database, so it holds for the later stages too.
set_signoff_parts -noise_cures 0
