// ============================================================================
// scan_shift_tb.sv  Shift of random patterns through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS         = 9;
  localparam int  REGISTER_CHAIN = 8;
  localparam int  COMPARED       = 256;
  localparam int  LONGEST        = 8192;
  localparam real PERIOD         = 10.0;
  localparam real REG_OFFSET     = 3.0;

  logic       clk     = 1'b0;
  logic       reg_clk = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  // ==========================================================================
  // Device in shift mode
  // ==========================================================================

  pdr_slice dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .fig_valid   (1'b0),
    .fig_data    (64'd0),
    .fig_ready   (),
    .link_valid  (),
    .link_data   (),
    .link_credit (1'b0),
    .reg_clk     (reg_clk),
    .reg_rst_n   (1'b1),
    .reg_req     (1'b0),
    .reg_we      (1'b0),
    .reg_addr    (16'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (),
    .reg_rdata   (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD / 2) clk = !clk;

  initial begin
    #(REG_OFFSET);
    forever #(PERIOD / 2) reg_clk = !reg_clk;
  end

  // ==========================================================================
  // Expected chains
  // ==========================================================================

  int length     [CHAINS];
  int inversions [CHAINS];

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", k), length[k])
          || !$value$plusargs($sformatf("chain_inversions_%0d=%%d", k), inversions[k])) begin
        $fatal(1, "scan shift: no traced length for chain %0d", k);
      end
      if (length[k] < 1 || length[k] + COMPARED > LONGEST) begin
        $fatal(1, "scan shift: chain %0d has a traced length of %0d", k, length[k]);
      end
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each chain shifts its own xorshift sequence, seeded apart, so that a chain
  // that reaches the wrong output shows another chain's pattern
  logic shifted  [CHAINS][LONGEST];
  logic observed [CHAINS][LONGEST];
  int   cycles   [CHAINS];

  task automatic shift_chain(input int k);
    logic [31:0] state;
    int          edges;
    state = 32'h9e37_79b9 ^ (32'h0101_0101 * (k + 1));
    edges = 0;
    cycles[k] = length[k] + COMPARED;
    while (edges < cycles[k]) begin
      if (k == REGISTER_CHAIN) @(negedge reg_clk);
      else                     @(negedge clk);

      // scan_out now shows the state after 'edges' rising edges
      if (edges > 0) observed[k][edges - 1] = scan_out[k];

      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      scan_in[k]        = state[31];
      shifted[k][edges] = state[31];

      if (k == REGISTER_CHAIN) @(posedge reg_clk);
      else                     @(posedge clk);
      edges++;
    end
    if (k == REGISTER_CHAIN) @(negedge reg_clk);
    else                     @(negedge clk);
    observed[k][edges - 1] = scan_out[k];
  endtask

  // Edges of output k whose value equals input j shifted by 'delay' edges
  function automatic int agreeing(int k, int j, int delay, logic invert);
    int count;
    count = 0;
    for (int e = delay - 1; e < cycles[k]; e++) begin
      if (e - delay + 1 < cycles[j] && observed[k][e] === (shifted[j][e - delay + 1] ^ invert)) count++;
    end
    return count;
  endfunction

  // ==========================================================================
  // Verdict
  // ==========================================================================

  initial begin
    static int failed = 0;
    #1;
    check_clock_pkg::gated_clocks_checked = 1'b1;
    for (int k = 0; k < CHAINS; k++) begin
      automatic int chain = k;
      fork
        shift_chain(chain);
      join_none
    end
    wait fork;

    for (int k = 0; k < CHAINS; k++) begin
      automatic logic  invert  = inversions[k][0];
      automatic int    correct = agreeing(k, k, length[k], invert);
      automatic string clock   = k == REGISTER_CHAIN ? "reg_clk" : "clk  ";
      if (correct == COMPARED + 1) begin
        $display("PASS  chain %0d  %s  %5d flops, pattern at scan_out[%0d] after %0d shifts%s",
                 k, clock, length[k], k, length[k], invert ? ", inverted" : "");
        continue;
      end
      failed++;
      $display("FAIL  chain %0d  %s  %5d flops, %0d of %0d compared shifts wrong at scan_out[%0d]",
               k, clock, length[k], COMPARED + 1 - correct, COMPARED + 1, k);

      // Where the output's pattern came from instead, near each chain's length
      for (int j = 0; j < CHAINS; j++) begin
        for (int delay = length[j] - 4; delay <= length[j] + 4; delay++) begin
          for (int polarity = 0; polarity < 2; polarity++) begin
            if (delay >= 1 && cycles[k] - delay >= COMPARED / 2
                && agreeing(k, j, delay, polarity[0]) >= (cycles[k] - delay + 1) * 15 / 16) begin
              $display("      scan_out[%0d] shows the pattern of scan_in[%0d] after %0d shifts%s",
                       k, j, delay, polarity ? ", inverted" : "");
            end
          end
        end
      end
    end

    failed += check_clock_pkg::unknown_clocks;
    if (failed) begin
      $display("scan shift: %0d failures", failed);
      $fatal(1);
    end
    $display("scan shift: all %0d chains shift their pattern through", CHAINS);
    $finish;
  end

  initial begin
    #(PERIOD * (LONGEST + 100));
    $fatal(1, "scan shift: watchdog expired");
  end

endmodule
