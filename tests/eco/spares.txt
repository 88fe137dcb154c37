# Spare cells of the ECO self-test's base: one cluster with two copies of the top's mix

# Cells by kind
cell dff SDFHx1_ASAP7_75t_R
cell nand2 NAND2x1_ASAP7_75t_R
cell nor2 NOR2x1_ASAP7_75t_R
cell and2 AND2x2_ASAP7_75t_R
cell or2 OR2x2_ASAP7_75t_R
cell inv INVx1_ASAP7_75t_R
cell aoi22 AOI22x1_ASAP7_75t_R
cell oai22 OAI22x1_ASAP7_75t_R
cell ao22 AO22x1_ASAP7_75t_R
cell xor2 XOR2x1_ASAP7_75t_R
cell buf2 BUFx2_ASAP7_75t_R
cell buf4 BUFx4_ASAP7_75t_R
cell tiehi TIEHIx1_ASAP7_75t_R
cell tielo TIELOx1_ASAP7_75t_R

# Mix of one cluster: kind and count
mix dff 2
mix nand2 2
mix nor2 2
mix and2 1
mix or2 1
mix inv 2
mix aoi22 1
mix oai22 1
mix ao22 2
mix xor2 1
mix buf2 1
mix buf4 1
mix tiehi 1
mix tielo 1

# Clusters: name, clock of its flops, copies of the mix
cluster a0 clk 2

# Every row lies within this distance of a cluster's center (um)
reach 25
