// ============================================================================
// pdr_sram_256x128.sv  Pass frame, 256 x 128, one port, built from two
//                      256 x 64 SRAMs
// ============================================================================

// The frame-pair derivative's pass-frame wrapper: the ports of release 1.5's
// wrapper, over two of the figure buffers' 256 x 64 macros. Both halves share
// the address, chip enable and write enable, so that every access reads or
// writes one whole 128-bit beat in one cycle: bits 63:0 live in the low half,
// bits 127:64 in the high half.

module pdr_sram_256x128 (
  input  logic             clk,
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [128-1:0]   wdata,
  output logic [128-1:0]   rdata
);

  fakeram_256x64 u_macro_lo (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[63:0]),
    .rd_out  (rdata[63:0])
  );

  fakeram_256x64 u_macro_hi (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[127:64]),
    .rd_out  (rdata[127:64])
  );

endmodule
