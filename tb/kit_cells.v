// ============================================================================
// kit_cells.v  Simulation model of the kit clock gate
// ============================================================================

// Used by the project's own simulation runs; the sign-off command brings its own model.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off LATCH */
module ICGx1_ASAP7_75t_L (
  GCLK,
  ENA,
  SE,
  CLK
);

  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

/* verilator lint_on LATCH */
/* verilator lint_on DECLFILENAME */
