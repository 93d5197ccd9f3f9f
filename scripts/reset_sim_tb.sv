// ============================================================================
// reset_sim_tb.sv  Both resets applied from an unknown start
// ============================================================================

`timescale 1ns / 1ps

module reset_sim_tb;

  localparam real CLK_PERIOD   = 1.0;
  localparam real REG_PERIOD   = 10.0;
  localparam real REG_OFFSET   = 2.3;
  localparam real SAMPLE       = 0.1;
  localparam int  NEVER        = 1 << 30;
  localparam int  ACK_CYCLES   = 8;

  // fig_ready may rise from edge F + 2 and must be up this many edges later,
  // with no tile in the block
  localparam int  READY_CYCLES = 16;

  localparam logic [15:0] ID_ADDRESS     = 16'h0000;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0008;
  localparam logic [31:0] ID_VALUE       = 32'h5044_5201;
  localparam logic [31:0] STATUS_RESET   = 32'h0000_000C;

  logic         clk       = 1'b0;
  logic         reg_clk   = 1'b0;
  logic         rst_n     = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req   = 1'b0;
  logic         reg_we    = 1'b0;
  logic [15:0]  reg_addr  = '0;
  logic         fig_ready;
  logic         link_valid;
  logic [127:0] link_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [8:0]   scan_out;

  int failures = 0;

  // ==========================================================================
  // Device in func mode
  // ==========================================================================

  pdr_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .fig_valid   (1'b0),
    .fig_data    (64'd0),
    .fig_ready   (fig_ready),
    .link_valid  (link_valid),
    .link_data   (link_data),
    .link_credit (1'b0),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (32'd0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #(REG_OFFSET);
    forever #(REG_PERIOD / 2) reg_clk = !reg_clk;
  end

  function automatic void fail(string text);
    failures++;
    $display("FAIL  %s", text);
  endfunction

  // ==========================================================================
  // Edges and reset windows
  // ==========================================================================

  // E is the first edge that samples a reset pin low and F the first that
  // samples it high. Registers are reset at the edges from E + 2 to F + 1.
  int clk_edges = 0;
  int reg_edges = 0;
  int core_low  = 1;
  int core_high = NEVER;
  int reg_low   = 1;
  int reg_high  = NEVER;

  always @(posedge clk)     clk_edges++;
  always @(posedge reg_clk) reg_edges++;

  // Both pins are low from time 0, so the first edge of each clock is E. The
  // synchronized reset of each clock reaches its gate enables after that
  // clock's edge E + 1, or E + 2 behind a three-flop core synchronizer
  // (+core_reset_stages=3), so every gated clock must be known from the low
  // phase that follows. Each gate model counts its own clock's edges.
  int core_stages = 2;

  initial begin
    void'($value$plusargs("core_reset_stages=%d", core_stages));
    if (core_stages < 2 || core_stages > 3) begin
      fail($sformatf("core_reset_stages is %0d, not 2 or 3", core_stages));
    end
    repeat (core_stages) @(negedge clk);
    #(SAMPLE);
    check_clock_pkg::gated_clocks_checked = 1'b1;
  end

  // ==========================================================================
  // Core outputs
  // ==========================================================================

  always @(posedge clk) begin
    #(SAMPLE);
    if (clk_edges >= 3) begin
      if ($isunknown({fig_ready, link_valid})) begin
        fail($sformatf("edge %0d of clk: fig_ready %b, link_valid %b after the core reset", clk_edges, fig_ready, link_valid));
      end
      if (link_valid !== 1'b0) begin
        fail($sformatf("edge %0d of clk: link_valid is %b with no tile in the block", clk_edges, link_valid));
      end
    end
    if (clk_edges >= core_low + 2 && clk_edges <= core_high + 1 && fig_ready !== 1'b0) begin
      fail($sformatf("edge %0d of clk: fig_ready is %b in the core reset (E at %0d)", clk_edges, fig_ready, core_low));
    end
    if (clk_edges >= core_high + 2 + READY_CYCLES && fig_ready !== 1'b1) begin
      fail($sformatf("edge %0d of clk: fig_ready is %b, %0d edges after F", clk_edges, fig_ready, clk_edges - core_high));
    end
  end

  // ==========================================================================
  // Register-port outputs
  // ==========================================================================

  always @(posedge reg_clk) begin
    #(SAMPLE);
    if (reg_edges >= 3 && $isunknown({reg_ack, reg_rdata})) begin
      fail($sformatf("edge %0d of reg_clk: reg_ack %b, reg_rdata %h after the register-port reset", reg_edges, reg_ack, reg_rdata));
    end
    if (reg_edges >= reg_low + 2 && reg_edges <= reg_high + 1 && (reg_ack !== 1'b0 || reg_rdata !== 32'd0)) begin
      fail($sformatf("edge %0d of reg_clk: reg_ack %b, reg_rdata %h in the register-port reset", reg_edges, reg_ack, reg_rdata));
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n     = 1'b0;
    core_low  = clk_edges + 1;
    core_high = NEVER;
    repeat (cycles) @(negedge clk);
    rst_n     = 1'b1;
    core_high = clk_edges + 1;
  endtask

  task automatic register_reset(input int cycles);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_low   = reg_edges + 1;
    reg_high  = NEVER;
    repeat (cycles) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_high  = reg_edges + 1;
  endtask

  task automatic register_read(input logic [15:0] address, input logic [31:0] expected, input string name);
    int start;
    @(negedge reg_clk);
    reg_req  = 1'b1;
    reg_we   = 1'b0;
    reg_addr = address;
    start    = reg_edges + 1;
    do begin
      @(posedge reg_clk);
      #(SAMPLE);
    end while (reg_ack !== 1'b1 && reg_edges < start + ACK_CYCLES);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("%s read: no reg_ack within %0d cycles", name, ACK_CYCLES));
    end else if (reg_rdata !== expected) begin
      fail($sformatf("%s read: %h, expected %h", name, reg_rdata, expected));
    end else begin
      $display("      %s read %h, acknowledged %0d edges after the request", name, reg_rdata, reg_edges - start);
    end

    @(negedge reg_clk);
    reg_req = 1'b0;
    start   = reg_edges + 1;
    do begin
      @(posedge reg_clk);
      #(SAMPLE);
    end while (reg_ack !== 1'b0 && reg_edges < start + ACK_CYCLES);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("%s read: reg_ack still high %0d cycles after the request fell", name, ACK_CYCLES));
    end
  endtask

  initial begin
    // Power-up, both resets
    fork
      begin
        repeat (4) @(negedge reg_clk);
        reg_rst_n = 1'b1;
        reg_high  = reg_edges + 1;
      end
      begin
        repeat (60) @(negedge clk);
        rst_n     = 1'b1;
        core_high = clk_edges + 1;
      end
    join
    repeat (40) @(negedge clk);
    $display("      after both resets: fig_ready %b, link_valid %b, reg_ack %b", fig_ready, link_valid, reg_ack);
    register_read(ID_ADDRESS, ID_VALUE, "ID");
    register_read(STATUS_ADDRESS, STATUS_RESET, "STATUS");

    // Core reset alone
    core_reset(6);
    repeat (40) @(negedge clk);
    $display("      after the core reset: fig_ready %b, link_valid %b, reg_ack %b", fig_ready, link_valid, reg_ack);
    register_read(STATUS_ADDRESS, STATUS_RESET, "STATUS");

    // Register-port reset alone
    register_reset(3);
    repeat (4) @(negedge reg_clk);
    $display("      after the register-port reset: fig_ready %b, link_valid %b, reg_ack %b", fig_ready, link_valid, reg_ack);
    register_read(ID_ADDRESS, ID_VALUE, "ID");

    failures += check_clock_pkg::unknown_clocks;
    if (failures) begin
      $display("reset sim: %0d failures", failures);
      $fatal(1);
    end
    $display("reset sim: no control output unknown after reset, and every reset window as specified");
    $finish;
  end

  initial begin
    #(REG_PERIOD * 200);
    $fatal(1, "reset sim: watchdog expired");
  end

endmodule
