// ============================================================================
// check_cells.sv  Clock gate and physical cell models for own checks
// ============================================================================

`timescale 1ns / 1ps

package check_clock_pkg;

  // Set by a testbench from the cycle in which every gated clock must be known
  bit gated_clocks_checked = 1'b0;
  int unknown_clocks       = 0;

endpackage

module check_clock_gate (
  output logic gated_clk,
  input  logic enable,
  input  logic test_enable,
  input  logic clk
);

  logic enable_latch;
  int   clock_edges = 0;
  bit   reset_reached = 1'b0;

  // The synchronized reset of the gate's own clock reaches its enable after
  // that clock's second edge, so the gate is judged from the low phase after
  // it. A reg_clk gate is reached later than the flag below.
  always @(posedge clk) clock_edges++;
  always @(negedge clk) if (clock_edges >= 2) reset_reached = 1'b1;

  always @(clk or enable or test_enable) begin
    if (!clk) begin
      enable_latch = enable | test_enable;
    end
  end

  assign gated_clk = clk & enable_latch;

  // A simulator takes a rise from 0 to X as a clock edge, so a gate whose
  // enable is X would still appear to reset its registers. Flag it instead.
  always @(gated_clk or check_clock_pkg::gated_clocks_checked or reset_reached) begin
    if (check_clock_pkg::gated_clocks_checked && reset_reached && $isunknown(gated_clk)) begin
      check_clock_pkg::unknown_clocks++;
      $display("FAIL  %m gives an unknown clock at %0.1f ns", $realtime);
    end
  end

endmodule

// ============================================================================
// Kit clock gates, every drive strength
// ============================================================================

module ICGx1_ASAP7_75t_L      (output GCLK, input ENA, input SE, input CLK); check_clock_gate u_gate (GCLK, ENA, SE, CLK); endmodule
module ICGx2_ASAP7_75t_L      (output GCLK, input ENA, input SE, input CLK); check_clock_gate u_gate (GCLK, ENA, SE, CLK); endmodule
module ICGx2p67DC_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK); check_clock_gate u_gate (GCLK, ENA, SE, CLK); endmodule
module ICGx3_ASAP7_75t_L      (output GCLK, input ENA, input SE, input CLK); check_clock_gate u_gate (GCLK, ENA, SE, CLK); endmodule
module ICGx4_ASAP7_75t_L      (output GCLK, input ENA, input SE, input CLK); check_clock_gate u_gate (GCLK, ENA, SE, CLK); endmodule
module ICGx4DC_ASAP7_75t_L    (output GCLK, input ENA, input SE, input CLK); check_clock_gate u_gate (GCLK, ENA, SE, CLK); endmodule
module ICGx5_ASAP7_75t_L      (output GCLK, input ENA, input SE, input CLK); check_clock_gate u_gate (GCLK, ENA, SE, CLK); endmodule
module ICGx5p33DC_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK); check_clock_gate u_gate (GCLK, ENA, SE, CLK); endmodule
module ICGx6p67DC_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK); check_clock_gate u_gate (GCLK, ENA, SE, CLK); endmodule
module ICGx8DC_ASAP7_75t_L    (output GCLK, input ENA, input SE, input CLK); check_clock_gate u_gate (GCLK, ENA, SE, CLK); endmodule

// ============================================================================
// Physical cells, which a final netlist may still list
// ============================================================================

module DECAPx1_ASAP7_75t_L              (); endmodule
module DECAPx2_ASAP7_75t_L              (); endmodule
module DECAPx2b_ASAP7_75t_L             (); endmodule
module DECAPx4_ASAP7_75t_L              (); endmodule
module DECAPx6_ASAP7_75t_L              (); endmodule
module DECAPx10_ASAP7_75t_L             (); endmodule
module FILLER_ASAP7_75t_L               (); endmodule
module FILLERxp5_ASAP7_75t_L            (); endmodule
module TAPCELL_ASAP7_75t_L              (); endmodule
module TAPCELL_WITH_FILLER_ASAP7_75t_L  (); endmodule
module DECAPx1_ASAP7_75t_SL             (); endmodule
module DECAPx2_ASAP7_75t_SL             (); endmodule
module DECAPx2b_ASAP7_75t_SL            (); endmodule
module DECAPx4_ASAP7_75t_SL             (); endmodule
module DECAPx6_ASAP7_75t_SL             (); endmodule
module DECAPx10_ASAP7_75t_SL            (); endmodule
module FILLER_ASAP7_75t_SL              (); endmodule
module FILLERxp5_ASAP7_75t_SL           (); endmodule
module TAPCELL_ASAP7_75t_SL             (); endmodule
module TAPCELL_WITH_FILLER_ASAP7_75t_SL (); endmodule
