// Routed base of the ECO self-test: an event counter with a full flag and one spare cluster
module eco_case (clk,
    event_in,
    scan_en,
    scan_in,
    scan_out,
    status_out);
 input clk;
 input event_in;
 input scan_en;
 input scan_in;
 output scan_out;
 output status_out;

 wire _001_;
 wire _002_;
 wire _003_;
 wire _004_;
 wire _005_;
 wire _006_;
 wire _007_;
 wire _008_;
 wire clknet_0_clk;
 wire clknet_1_0__leaf_clk;
 wire clknet_1_1__leaf_clk;
 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire scan_chain_0_spare_a0_dff_0;
 wire scan_chain_0_spare_a0_dff_1;
 wire scan_chain_0_spare_a0_dff_2;
 wire spare_a0_low;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx2_ASAP7_75t_R clkbuf_1_0__f_clk (.A(clknet_0_clk),
    .Y(clknet_1_0__leaf_clk));
 BUFx2_ASAP7_75t_R clkbuf_1_1__f_clk (.A(clknet_0_clk),
    .Y(clknet_1_1__leaf_clk));
 BUFx2_ASAP7_75t_R input1 (.A(event_in),
    .Y(net1));
 BUFx2_ASAP7_75t_R input2 (.A(scan_en),
    .Y(net2));
 BUFx2_ASAP7_75t_R output3 (.A(net3),
    .Y(status_out));
 BUFx2_ASAP7_75t_R output4 (.A(net4),
    .Y(scan_out));
 SDFHx1_ASAP7_75t_R \u_regs.event_q$_DFF_P_  (.CLK(clknet_1_0__leaf_clk),
    .QN(_001_),
    .D(net1),
    .SE(net2),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_R \u_regs.count_q[0]$_DFF_P_  (.CLK(clknet_1_0__leaf_clk),
    .QN(_002_),
    .D(_005_),
    .SE(net2),
    .SI(_001_));
 SDFHx1_ASAP7_75t_R \u_regs.count_q[1]$_DFF_P_  (.CLK(clknet_1_0__leaf_clk),
    .QN(_003_),
    .D(_007_),
    .SE(net2),
    .SI(_002_));
 SDFHx1_ASAP7_75t_R \u_regs.status_q$_DFF_P_  (.CLK(clknet_1_0__leaf_clk),
    .QN(_004_),
    .D(_008_),
    .SE(net2),
    .SI(_003_));
 XOR2x1_ASAP7_75t_R _010_ (.A(_001_),
    .B(_002_),
    .Y(_005_));
 NOR2x1_ASAP7_75t_R _011_ (.A(_001_),
    .B(_002_),
    .Y(_006_));
 BUFx2_ASAP7_75t_R split5 (.A(_006_),
    .Y(net5));
 XNOR2x1_ASAP7_75t_R _012_ (.A(_003_),
    .B(net5),
    .Y(_007_));
 NOR2x1_ASAP7_75t_R _013_ (.A(_002_),
    .B(_003_),
    .Y(_008_));
 INVx1_ASAP7_75t_R _014_ (.A(_004_),
    .Y(net3));
 TIELOx1_ASAP7_75t_R spare_a0_tielo_0 (.L(spare_a0_low));
 TIELOx1_ASAP7_75t_R spare_a0_tielo_1 ();
 TIEHIx1_ASAP7_75t_R spare_a0_tiehi_0 ();
 TIEHIx1_ASAP7_75t_R spare_a0_tiehi_1 ();
 SDFHx1_ASAP7_75t_R spare_a0_dff_0 (.CLK(clknet_1_1__leaf_clk),
    .QN(scan_chain_0_spare_a0_dff_0),
    .D(spare_a0_low),
    .SE(net2),
    .SI(_004_));
 SDFHx1_ASAP7_75t_R spare_a0_dff_1 (.CLK(clknet_1_1__leaf_clk),
    .QN(scan_chain_0_spare_a0_dff_1),
    .D(spare_a0_low),
    .SE(net2),
    .SI(scan_chain_0_spare_a0_dff_0));
 SDFHx1_ASAP7_75t_R spare_a0_dff_2 (.CLK(clknet_1_1__leaf_clk),
    .QN(scan_chain_0_spare_a0_dff_2),
    .D(spare_a0_low),
    .SE(net2),
    .SI(scan_chain_0_spare_a0_dff_1));
 SDFHx1_ASAP7_75t_R spare_a0_dff_3 (.CLK(clknet_1_1__leaf_clk),
    .QN(net4),
    .D(spare_a0_low),
    .SE(net2),
    .SI(scan_chain_0_spare_a0_dff_2));
 NAND2x1_ASAP7_75t_R spare_a0_nand2_0 (.A(spare_a0_low),
    .B(spare_a0_low));
 NAND2x1_ASAP7_75t_R spare_a0_nand2_1 (.A(spare_a0_low),
    .B(spare_a0_low));
 NAND2x1_ASAP7_75t_R spare_a0_nand2_2 (.A(spare_a0_low),
    .B(spare_a0_low));
 NAND2x1_ASAP7_75t_R spare_a0_nand2_3 (.A(spare_a0_low),
    .B(spare_a0_low));
 NOR2x1_ASAP7_75t_R spare_a0_nor2_0 (.A(spare_a0_low),
    .B(spare_a0_low));
 NOR2x1_ASAP7_75t_R spare_a0_nor2_1 (.A(spare_a0_low),
    .B(spare_a0_low));
 NOR2x1_ASAP7_75t_R spare_a0_nor2_2 (.A(spare_a0_low),
    .B(spare_a0_low));
 NOR2x1_ASAP7_75t_R spare_a0_nor2_3 (.A(spare_a0_low),
    .B(spare_a0_low));
 AND2x2_ASAP7_75t_R spare_a0_and2_0 (.A(spare_a0_low),
    .B(spare_a0_low));
 AND2x2_ASAP7_75t_R spare_a0_and2_1 (.A(spare_a0_low),
    .B(spare_a0_low));
 OR2x2_ASAP7_75t_R spare_a0_or2_0 (.A(spare_a0_low),
    .B(spare_a0_low));
 OR2x2_ASAP7_75t_R spare_a0_or2_1 (.A(spare_a0_low),
    .B(spare_a0_low));
 INVx1_ASAP7_75t_R spare_a0_inv_0 (.A(spare_a0_low));
 INVx1_ASAP7_75t_R spare_a0_inv_1 (.A(spare_a0_low));
 INVx1_ASAP7_75t_R spare_a0_inv_2 (.A(spare_a0_low));
 INVx1_ASAP7_75t_R spare_a0_inv_3 (.A(spare_a0_low));
 AOI22x1_ASAP7_75t_R spare_a0_aoi22_0 (.A1(spare_a0_low),
    .A2(spare_a0_low),
    .B1(spare_a0_low),
    .B2(spare_a0_low));
 AOI22x1_ASAP7_75t_R spare_a0_aoi22_1 (.A1(spare_a0_low),
    .A2(spare_a0_low),
    .B1(spare_a0_low),
    .B2(spare_a0_low));
 OAI22x1_ASAP7_75t_R spare_a0_oai22_0 (.A1(spare_a0_low),
    .A2(spare_a0_low),
    .B1(spare_a0_low),
    .B2(spare_a0_low));
 OAI22x1_ASAP7_75t_R spare_a0_oai22_1 (.A1(spare_a0_low),
    .A2(spare_a0_low),
    .B1(spare_a0_low),
    .B2(spare_a0_low));
 AO22x1_ASAP7_75t_R spare_a0_ao22_0 (.A1(spare_a0_low),
    .A2(spare_a0_low),
    .B1(spare_a0_low),
    .B2(spare_a0_low));
 AO22x1_ASAP7_75t_R spare_a0_ao22_1 (.A1(spare_a0_low),
    .A2(spare_a0_low),
    .B1(spare_a0_low),
    .B2(spare_a0_low));
 AO22x1_ASAP7_75t_R spare_a0_ao22_2 (.A1(spare_a0_low),
    .A2(spare_a0_low),
    .B1(spare_a0_low),
    .B2(spare_a0_low));
 AO22x1_ASAP7_75t_R spare_a0_ao22_3 (.A1(spare_a0_low),
    .A2(spare_a0_low),
    .B1(spare_a0_low),
    .B2(spare_a0_low));
 XOR2x1_ASAP7_75t_R spare_a0_xor2_0 (.A(spare_a0_low),
    .B(spare_a0_low));
 XOR2x1_ASAP7_75t_R spare_a0_xor2_1 (.A(spare_a0_low),
    .B(spare_a0_low));
 BUFx2_ASAP7_75t_R spare_a0_buf2_0 (.A(spare_a0_low));
 BUFx2_ASAP7_75t_R spare_a0_buf2_1 (.A(spare_a0_low));
 BUFx4_ASAP7_75t_R spare_a0_buf4_0 (.A(spare_a0_low));
 BUFx4_ASAP7_75t_R spare_a0_buf4_1 (.A(spare_a0_low));
endmodule
