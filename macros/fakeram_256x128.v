// ============================================================================
// fakeram_256x128.v  Behavioural model of the 256 x 128 single-port SRAM
// ============================================================================

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [128-1:0] rd_out;
  input      [8-1:0] addr_in;
  input               we_in;
  input      [128-1:0] wd_in;
  input               clk;
  input               ce_in;

  reg [128-1:0] mem [0:256-1];

  // Read data is valid only in the cycle after a read, so that no design path can rely on
  // a held output; a write cycle reads back X.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {128{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
