// ============================================================================
// frame_pair_tb.sv  Frame-pair wrapper against release 1.5's, in lockstep
// ============================================================================

`timescale 1ns / 1ps

module frame_pair_tb;

  localparam real CLK_PERIOD    = 1.0;
  localparam real SAMPLE        = 0.1;
  localparam int  DEPTH         = 256;
  localparam int  SHOWN         = 4;
  localparam int  RANDOM_CYCLES = 4000;

  // Reads issued by the directed phases, in order
  localparam int  DIRECTED_READS = DEPTH + 2 * 8 + 2 * 4 + 2 * 8 + 4 * 4;

  // About 3 in 8 random cycles are reads
  localparam int  RANDOM_READS  = RANDOM_CYCLES / 4;

  logic         clk   = 1'b0;
  logic         ce    = 1'b0;
  logic         we    = 1'b0;
  logic [7:0]   addr  = '0;
  logic [127:0] wdata = '0;
  logic [127:0] rdata;
  logic [127:0] reference_rdata;

  // ==========================================================================
  // Wrapper under test and release 1.5's wrapper
  // ==========================================================================

  pdr_sram_256x128 dut (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

  pdr_sram_256x128_reference reference (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (reference_rdata)
  );

  always #(CLK_PERIOD / 2) clk = !clk;

  // ==========================================================================
  // Comparison
  // ==========================================================================

  string phase;
  int    phase_reads;
  int    phase_failures;
  int    directed_reads = 0;
  int    random_reads   = 0;
  int    failures       = 0;
  bit    written [DEPTH];

  function automatic void fail(string text);
    failures++;
    phase_failures++;
    if (phase_failures <= SHOWN) begin
      $display("FAIL  %s: %s", phase, text);
    end
  endfunction

  function automatic string difference(logic [127:0] read, logic [127:0] expected);
    string text = "";
    if (read === {expected[63:0], expected[127:64]}) begin
      return "halves swapped";
    end
    if (read[127:64] !== expected[127:64]) begin
      text = $isunknown(read[127:64]) ? "bits 127:64 unknown" : "bits 127:64 differ";
    end
    if (read[63:0] !== expected[63:0]) begin
      text = {text, text == "" ? "" : ", ", $isunknown(read[63:0]) ? "bits 63:0 unknown" : "bits 63:0 differ"};
    end
    return text;
  endfunction

  // Read data is valid only in the cycle after a read, so it is judged
  // just after the edge that sampled the read
  task automatic compare(input logic [7:0] address);
    phase_reads++;
    if (written[address] && $isunknown(reference_rdata)) begin
      fail($sformatf("the reference reads %h from address %h, which was written", reference_rdata, address));
    end
    if (rdata !== reference_rdata) begin
      fail($sformatf("%s at address %h, read %h, reference %h", difference(rdata, reference_rdata), address, rdata, reference_rdata));
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // One cycle: inputs change at the falling edge
  task automatic access(input bit enable, input bit write, input logic [7:0] address, input logic [127:0] data);
    @(negedge clk);
    ce    = enable;
    we    = write;
    addr  = address;
    wdata = data;
    @(posedge clk);
    #(SAMPLE);
    if (enable && write) begin
      written[address] = 1'b1;
    end
    if (enable && !write) begin
      compare(address);
    end
  endtask

  task automatic write(input logic [7:0] address, input logic [127:0] data);
    access(1'b1, 1'b1, address, data);
  endtask

  task automatic read(input logic [7:0] address);
    access(1'b1, 1'b0, address, {4{32'hDEAD_BEEF}});
  endtask

  // Every 32-bit lane differs, so a swap of halves or lanes shows
  function automatic logic [127:0] pattern(input logic [7:0] address, input logic [7:0] tag);
    for (int lane = 0; lane < 4; lane++) begin
      pattern[32 * lane +: 32] = {tag, 8'(lane), address, ~address};
    end
  endfunction

  task automatic start(input string name);
    phase          = name;
    phase_reads    = 0;
    phase_failures = 0;
  endtask

  task automatic finish(input bit directed);
    $display("      %-20s %5d reads compared, %0d failed", phase, phase_reads, phase_failures);
    if (directed) begin
      directed_reads += phase_reads;
    end else begin
      random_reads += phase_reads;
    end
  endtask

  logic [7:0] singles [8] = '{8'h00, 8'h01, 8'h7F, 8'h80, 8'hFE, 8'hFF, 8'h55, 8'hAA};

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Every address
    start("every address");
    for (int address = 0; address < DEPTH; address++) begin
      write(address, pattern(address, 8'h01));
    end
    for (int address = DEPTH - 1; address >= 0; address--) begin
      read(address);
    end
    finish(1'b1);

    // Write then read of one address
    start("write then read");
    foreach (singles[i]) begin
      write(singles[i], pattern(singles[i], 8'h02));
      read(singles[i]);
      read(singles[i]);
    end
    finish(1'b1);

    // A write with ce low must leave the word as it was
    start("ce low");
    for (int i = 0; i < 4; i++) begin
      access(1'b0, 1'b1, singles[i], pattern(singles[i], 8'h03));
      access(1'b0, 1'b0, singles[i], pattern(singles[i], 8'h04));
      read(singles[i]);
      write(singles[i], pattern(singles[i], 8'h05));
      access(1'b0, 1'b1, singles[i], pattern(singles[i], 8'h06));
      read(singles[i]);
    end
    finish(1'b1);

    // Back-to-back reads, with walking-one addresses
    start("back-to-back");
    for (int i = 0; i < 8; i++) begin
      read(8'(1 << i));
      read(8'h00);
    end
    finish(1'b1);

    start("write between reads");
    for (int i = 0; i < 4; i++) begin
      read(singles[i]);
      write(singles[i + 4], pattern(singles[i + 4], 8'h07));
      read(singles[i + 4]);
      read(singles[i]);
      write(singles[i], pattern(singles[i], 8'h08));
      read(singles[i]);
    end
    finish(1'b1);

    // Half of the random addresses fall on 8 words, so that writes and reads meet
    start("random");
    repeat (RANDOM_CYCLES) begin
      access($urandom_range(0, 3) != 0, $urandom_range(0, 1), $urandom_range(0, 1) ? $urandom_range(0, 7) : $urandom_range(0, DEPTH - 1),
             {$urandom, $urandom, $urandom, $urandom});
    end
    finish(1'b0);

    if (directed_reads < DIRECTED_READS) begin
      failures++;
      $display("FAIL  %0d directed reads compared, %0d expected", directed_reads, DIRECTED_READS);
    end
    if (random_reads < RANDOM_READS) begin
      failures++;
      $display("FAIL  %0d random reads compared, at least %0d expected", random_reads, RANDOM_READS);
    end
    $display("frame pair wrapper: %0d reads compared (%0d directed, %0d random, seed %0d), %0d failures",
             directed_reads + random_reads, directed_reads, random_reads, seed, failures);
    if (failures) begin
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #(CLK_PERIOD * 10000);
    $fatal(1, "frame pair wrapper: watchdog expired");
  end

endmodule
