// Synthesized netlist of the patched self-test case: a sticky overflow flag, which the full flag also reads
module eco_case(clk, event_in, status_out, scan_en, scan_in, scan_out);
  input clk;
  wire clk;
  input event_in;
  wire event_in;
  output status_out;
  wire status_out;
  input scan_en;
  wire scan_en;
  input scan_in;
  wire scan_in;
  output scan_out;
  wire scan_out;
  wire _001_;
  wire _002_;
  wire _003_;
  wire _004_;
  wire _005_;
  wire _006_;
  wire _007_;
  wire _009_;
  wire _016_;
  wire _019_;
  wire _020_;
  wire _021_;
  wire _024_;
  wire _026_;
  wire _029_;
  wire _032_;
  wire _034_;
  DFFHQNx1_ASAP7_75t_R \u_regs.event_q$_DFF_P_  (
    .QN(_001_),
    .CLK(clk),
    .D(event_in)
  );
  DFFHQNx1_ASAP7_75t_R \u_regs.count_q[0]$_DFF_P_  (
    .QN(_002_),
    .CLK(clk),
    .D(_005_)
  );
  DFFHQNx1_ASAP7_75t_R \u_regs.count_q[1]$_DFF_P_  (
    .QN(_003_),
    .CLK(clk),
    .D(_007_)
  );
  DFFHQNx1_ASAP7_75t_R \u_regs.status_q$_DFF_P_  (
    .QN(_004_),
    .CLK(clk),
    .D(_026_)
  );
  DFFHQNx1_ASAP7_75t_R \u_regs.sticky_q$_DFF_P_  (
    .QN(_009_),
    .CLK(clk),
    .D(_016_)
  );
  XOR2x1_ASAP7_75t_R _010_ (
    .Y(_005_),
    .A(_001_),
    .B(_002_)
  );
  NOR2x1_ASAP7_75t_R _011_ (
    .Y(_006_),
    .A(_001_),
    .B(_002_)
  );
  XNOR2x1_ASAP7_75t_R _012_ (
    .Y(_007_),
    .A(_003_),
    .B(_006_)
  );
  INVx1_ASAP7_75t_R _031_ (
    .Y(_032_),
    .A(_002_)
  );
  INVx1_ASAP7_75t_R _033_ (
    .Y(_034_),
    .A(_003_)
  );
  INVx1_ASAP7_75t_R _014_ (
    .Y(status_out),
    .A(_004_)
  );
  INVx1_ASAP7_75t_R _018_ (
    .Y(_019_),
    .A(_006_)
  );
  NOR2x1_ASAP7_75t_R _015_ (
    .Y(_020_),
    .A(_019_),
    .B(_003_)
  );
  INVx1_ASAP7_75t_R _022_ (
    .Y(_024_),
    .A(_009_)
  );
  INVx1_ASAP7_75t_R _030_ (
    .Y(_021_),
    .A(_020_)
  );
  NAND2x1_ASAP7_75t_R _023_ (
    .Y(_016_),
    .A(_009_),
    .B(_021_)
  );
  NOR2x1_ASAP7_75t_R _028_ (
    .Y(_029_),
    .A(_001_),
    .B(_024_)
  );
  AO21x1_ASAP7_75t_R _025_ (
    .Y(_026_),
    .A1(_032_),
    .A2(_034_),
    .B(_029_)
  );
  TIELOx1_ASAP7_75t_R _027_ (
    .L(scan_out)
  );
endmodule
