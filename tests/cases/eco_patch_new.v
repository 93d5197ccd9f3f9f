// Synthesized netlist of the changed design for the ECO patcher's own test.
// first_q takes a OR b, and a new register third_q counts on the gated clock.
module eco_case (clk, a, b, enable, scan_en, test_mode, scan_in, y, scan_out);
  input clk;
  input a;
  input b;
  input enable;
  input scan_en;
  input test_mode;
  input scan_in;
  output y;
  output scan_out;
  wire _001_;
  wire _002_;
  wire _003_;
  wire _004_;
  wire _005_;
  wire _006_;
  wire _007_;
  wire _008_;
  ICGx1_ASAP7_75t_L \u_gate.u_icg  (
    .CLK(clk),
    .ENA(enable),
    .SE(test_mode),
    .GCLK(_001_)
  );
  OR2x2_ASAP7_75t_L _201_ (
    .A(a),
    .B(b),
    .Y(_002_)
  );
  DFFHQNx1_ASAP7_75t_L \first_q$_DFF_P_  (
    .CLK(clk),
    .D(_002_),
    .QN(_003_)
  );
  XOR2x1_ASAP7_75t_L _202_ (
    .A(_003_),
    .B(b),
    .Y(_004_)
  );
  DFFHQNx1_ASAP7_75t_L \second_q$_DFFE_PP_  (
    .CLK(_001_),
    .D(_004_),
    .QN(_005_)
  );
  INVx1_ASAP7_75t_L _203_ (
    .A(_005_),
    .Y(y)
  );
  XNOR2x1_ASAP7_75t_L _204_ (
    .A(_006_),
    .B(_004_),
    .Y(_007_)
  );
  DFFHQNx1_ASAP7_75t_L \third_q$_DFF_P_  (
    .CLK(_001_),
    .D(_007_),
    .QN(_006_)
  );
  TIELOx1_ASAP7_75t_L _205_ (
    .L(_008_)
  );
  BUFx2_ASAP7_75t_L _206_ (
    .A(_008_),
    .Y(scan_out)
  );
endmodule
