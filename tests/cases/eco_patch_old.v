// Small routed netlist for the ECO patcher's own test: two scan flops, one
// clock gate, a clock buffer and a hold buffer
module eco_case (clk,
    a,
    b,
    enable,
    scan_en,
    test_mode,
    scan_in,
    y,
    scan_out);
 input clk;
 input a;
 input b;
 input enable;
 input scan_en;
 input test_mode;
 input scan_in;
 output y;
 output scan_out;

 wire clknet_0_clk;
 wire gated_clk;
 wire a_and_b;
 wire a_and_b_hold;
 wire first_qn;
 wire second_qn;
 wire second_d;
 wire scan_en_buffered;

 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 ICGx1_ASAP7_75t_L \u_gate.u_icg  (.CLK(clknet_0_clk),
    .ENA(enable),
    .SE(test_mode),
    .GCLK(gated_clk));
 BUFx2_ASAP7_75t_L scan_en_buffer (.A(scan_en),
    .Y(scan_en_buffered));
 AND2x2_ASAP7_75t_L _101_ (.A(a),
    .B(b),
    .Y(a_and_b));
 HB1xp67_ASAP7_75t_L hold1 (.A(a_and_b),
    .Y(a_and_b_hold));
 SDFHx1_ASAP7_75t_L \first_q$_DFF_P_  (.CLK(clknet_0_clk),
    .D(a_and_b_hold),
    .SE(scan_en_buffered),
    .SI(scan_in),
    .QN(first_qn));
 XOR2x1_ASAP7_75t_L _102_ (.A(first_qn),
    .B(b),
    .Y(second_d));
 SDFHx1_ASAP7_75t_L \second_q$_DFFE_PP_  (.CLK(gated_clk),
    .D(second_d),
    .SE(scan_en_buffered),
    .SI(first_qn),
    .QN(second_qn));
 INVx1_ASAP7_75t_L _103_ (.A(second_qn),
    .Y(y));
 BUFx2_ASAP7_75t_L scan_out_buffer (.A(second_qn),
    .Y(scan_out));
endmodule
