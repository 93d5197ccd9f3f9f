// ============================================================================
// pdr_reset_sync.sv  Reset release synchronizer with test bypass
// ============================================================================

module pdr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= rst_n_in;
    stage2_q <= stage1_q;
  end

  // In test mode the pin drives the reset directly, so that scan capture controls it
  assign rst_n_out = test_mode ? rst_n_in : stage2_q;

endmodule
