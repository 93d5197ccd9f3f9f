// ============================================================================
// fig_reset_tb.sv  Figure link acceptances across core resets
// ============================================================================

`timescale 1ns / 1ps

module fig_reset_tb;

  localparam real CLK_PERIOD      = 1.0;
  localparam real REG_PERIOD      = 10.0;
  localparam int  POWER_UP_CYCLES = 5;
  localparam int  RECORDS         = 12;
  localparam int  GAP             = 3;
  localparam int  PERIOD          = RECORDS + GAP;
  localparam int  EMPTY_RECORD    = 4;
  localparam int  CREDIT_DELAY    = 4;
  localparam int  BEATS           = 256;
  localparam int  FULL_CYCLES     = 32;
  localparam int  POINT_CYCLES    = 4000;
  localparam int  END_CYCLES      = 2000;
  localparam int  WATCHDOG_CYCLES = 100000;
  localparam int  SHOWN           = 10;

  // Reset points. The slot is the one whose record is on the pins at edge
  // E + phase, and slots from RECORDS on are the idle cycles between tiles.
  localparam int  POINTS = 6;
  localparam int  PHASES = 3;
  localparam int  FULL   = 5;

  localparam int  POINT_SLOTS [POINTS] = '{0, 2, RECORDS / 2, RECORDS - 1, RECORDS + 1, -1};

  string point_names [POINTS] = '{"record 0", "early", "middle", "last record", "between tiles", "buffers full"};

  // Each source behaviour runs every tile point at every phase, quiet and
  // streaming, and the full buffers at every phase. The power-up reset comes
  // first.
  localparam int  RESETS = 1 + 2 * (2 * (POINTS - 1) * PHASES + PHASES);

  logic         clk       = 1'b0;
  logic         reg_clk   = 1'b0;
  logic         rst_n     = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         fig_valid;
  logic [63:0]  fig_data;
  logic         fig_ready;
  logic         link_valid;
  logic [127:0] link_data;
  logic         link_credit;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [8:0]   scan_out;

  int failures = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= SHOWN) begin
      $display("FAIL  %s", text);
    end
  endfunction

  // ==========================================================================
  // Device in func mode
  // ==========================================================================

  pdr_slice #(.LANES(8)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .fig_valid   (fig_valid),
    .fig_data    (fig_data),
    .fig_ready   (fig_ready),
    .link_valid  (link_valid),
    .link_data   (link_data),
    .link_credit (link_credit),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (1'b0),
    .reg_we      (1'b0),
    .reg_addr    (16'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(REG_PERIOD / 2) reg_clk = !reg_clk;

  // ==========================================================================
  // Fracture engine
  // ==========================================================================

  // Reset by rst_n through two flops of its own, so its registers are reset
  // at edges E + 2 to F + 1 and it still offers a record at E + 2. While
  // offer_in_reset is set, its reset state offers record 0, which probes
  // fig_ready at every edge of the core reset.
  logic        source_sync1_q;
  logic        source_sync2_q;
  logic        source_rst;
  bit          offer_in_reset = 1'b0;
  int          position_q;
  logic        valid_q;
  logic [63:0] data_q;

  always_ff @(posedge clk) begin
    source_sync1_q <= rst_n;
    source_sync2_q <= source_sync1_q;
  end

  assign source_rst = !source_sync2_q;

  function automatic logic [63:0] record(input int number);
    logic [9:0] y_bottom       = 10'(16 + 32 * number);
    logic [9:0] y_top          = y_bottom + 10'd24;
    logic [9:0] x_left_bottom  = 10'(48 + 4 * number);
    logic [9:0] x_right_bottom = 10'd400;
    logic [9:0] x_left_top     = 10'(64 + 4 * number);
    logic [9:0] x_right_top    = 10'd380;
    logic       last           = (number == RECORDS - 1);
    logic       empty          = (number == EMPTY_RECORD);
    return {2'b00, empty, last, x_right_top, x_left_top, x_right_bottom, x_left_bottom, y_top, y_bottom};
  endfunction

  // Record number from y_bottom, or -1 for anything the source never sends
  function automatic int record_number(input logic [63:0] data);
    int number;
    if ($isunknown(data)) begin
      return -1;
    end
    number = (int'(data[9:0]) - 16) / 32;
    return (number >= 0 && number < RECORDS && data === record(number)) ? number : -1;
  endfunction

  // Tiles of RECORDS records, each followed by GAP idle cycles. An offer is
  // held until it is taken.
  always_ff @(posedge clk) begin
    if (source_rst) begin
      position_q <= offer_in_reset ? 0 : -1;
      valid_q    <= offer_in_reset;
      data_q     <= record(0);
    end else if (!valid_q || fig_ready) begin
      position_q <= position_q + 1;
      valid_q    <= (position_q + 1) % PERIOD < RECORDS;
      data_q     <= record((position_q + 1) % PERIOD);
    end
  end

  assign fig_valid = valid_q;
  assign fig_data  = data_q;

  // ==========================================================================
  // Serializer
  // ==========================================================================

  // One credit per beat, CREDIT_DELAY cycles later. Credits owed when rst_n
  // falls are dropped, and link_credit is held low while rst_n is low.
  logic [CREDIT_DELAY-1:0] credit_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_line <= '0;
      link_credit <= 1'b0;
    end else begin
      credit_line <= {credit_line[CREDIT_DELAY-2:0], link_valid === 1'b1};
      link_credit <= credit_line[CREDIT_DELAY-1];
    end
  end

  // ==========================================================================
  // Reset log
  // ==========================================================================

  // One entry per core reset, the power-up reset first
  string reset_names   [$];
  int    reset_points  [$];
  int    reset_lengths [$];
  bit    applied       [2][2][POINTS][PHASES];

  // ==========================================================================
  // Monitor
  // ==========================================================================

  int    edges            = 0;
  int    resets_seen      = 0;
  int    reset_edge       = 0;
  int    release_edge     = 0;
  logic  rst_n_before     = 1'b1;
  bit    awaiting_zero    = 1'b0;
  int    acceptances      = 0;
  int    edge_two_accepts = 0;
  int    refused_in_reset = 0;
  int    beats_since      = 0;
  string window           = "";

  function automatic string relative_edge(input int edge_number);
    return (resets_seen == 0) ? $sformatf("edge %0d", edge_number) : $sformatf("E + %0d", edge_number - reset_edge);
  endfunction

  function automatic string context_of(input int edge_number);
    return (resets_seen == 0) ? "before any reset"
                              : $sformatf("edge %0d, reset %0d, %s", edge_number, resets_seen - 1, reset_names[resets_seen - 1]);
  endfunction

  task automatic close_reset();
    if (resets_seen > 0) begin
      $display("      reset %2d  low %0d  record 0 at F + %0d  E to E + 2: %s  %s",
               resets_seen - 1, reset_lengths[resets_seen - 1], release_edge - (reset_edge + reset_lengths[resets_seen - 1]),
               window, reset_names[resets_seen - 1]);
    end
  endtask

  // Values are read at the edge, before it updates any register, so rst is
  // the reset that the figure input's registers take at this edge
  always @(posedge clk) begin
    int    number;
    logic  accepted;
    logic  in_reset;
    string offer;

    edges++;
    in_reset = dut.u_fig_in.rst;
    accepted = (fig_valid === 1'b1) && (fig_ready === 1'b1);
    number   = record_number(fig_data);

    // New reset at its edge E
    if (rst_n === 1'b0 && rst_n_before !== 1'b0) begin
      if (awaiting_zero) begin
        fail($sformatf("reset %0d (%s): no record accepted before the next reset", resets_seen - 1, reset_names[resets_seen - 1]));
      end else begin
        close_reset();
      end
      reset_edge    = edges;
      awaiting_zero = 1'b1;
      beats_since   = 0;
      window        = "";
      resets_seen++;
    end
    rst_n_before = rst_n;

    // Every register of the figure input and the link is known from F + 3 of
    // the power-up reset
    if (edges >= POWER_UP_CYCLES + 4 && $isunknown({fig_valid, fig_ready, in_reset, link_valid})) begin
      fail($sformatf("edge %0d: fig_valid %b, fig_ready %b, rst %b, link_valid %b", edges, fig_valid, fig_ready, in_reset, link_valid));
    end

    // Offers at E, E + 1 and E + 2: a number was accepted, one in
    // parentheses was refused, and a dash is no offer
    if (resets_seen > 0 && edges <= reset_edge + 2) begin
      if (fig_valid !== 1'b1) begin
        offer = "-";
      end else if (accepted) begin
        offer = $sformatf("%0d", number);
      end else begin
        offer = $sformatf("(%0d)", number);
      end
      window = (window == "") ? offer : {window, " ", offer};
      if (reset_points[resets_seen - 1] == FULL && fig_ready !== 1'b0) begin
        fail($sformatf("fig_ready high at %s, so the buffers were not full (%s)", relative_edge(edges), context_of(edges)));
      end
    end

    // Acceptances
    if (fig_valid === 1'b1 && in_reset === 1'b1 && !accepted) begin
      refused_in_reset++;
    end
    if (accepted) begin
      acceptances++;
      if (in_reset !== 1'b0) begin
        fail($sformatf("record %0d accepted at %s while the figure input is in reset (%s)",
                       number, relative_edge(edges), context_of(edges)));
      end
      if (resets_seen > 0 && edges == reset_edge + 2) begin
        edge_two_accepts++;
      end
      if (awaiting_zero && edges > reset_edge + 2) begin
        awaiting_zero = 1'b0;
        release_edge  = edges;
        if (number != 0) begin
          fail($sformatf("the first record accepted after the reset is record %0d, at %s (%s)",
                         number, relative_edge(edges), context_of(edges)));
        end
      end
    end

    if (link_valid === 1'b1 && resets_seen > 0 && edges > reset_edge + 2) begin
      beats_since++;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic string plan_name(input bit offering, input bit streaming, input int point, input int phase);
    return $sformatf("%s, phase %0d, %s, %s", point_names[point], phase, streaming ? "streaming" : "quiet",
                     offering ? "offering in reset" : "idle in reset");
  endfunction

  // Called at a falling edge, so the next rising edge is E
  task automatic core_reset(input string name, input int point, input int cycles);
    reset_names.push_back(name);
    reset_points.push_back(point);
    reset_lengths.push_back(cycles);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Waits for the named record to reach the pins at edge E + phase while
  // fig_ready is high. Quiet points fall in the second tile after the last
  // reset, before any beat. Streaming points wait until a whole tile has left
  // and a beat is on the link.
  task automatic wait_in_tile(input int point, input int phase, input bit streaming, output bit reached);
    int target = PERIOD + POINT_SLOTS[point] - phase;
    reached = 1'b0;
    for (int cycle = 0; cycle < POINT_CYCLES && !reached; cycle++) begin
      @(negedge clk);
      reached = (position_q >= target) && ((position_q - target) % PERIOD == 0)
              && (fig_ready === 1'b1 || valid_q !== 1'b1)
              && (streaming ? (beats_since >= BEATS && link_valid === 1'b1) : (beats_since == 0 && position_q < 2 * PERIOD));
    end
  endtask

  // Waits until fig_ready has refused an offer for FULL_CYCLES cycles
  task automatic wait_full(input int phase, output bit reached);
    int refused = 0;
    reached = 1'b0;
    for (int cycle = 0; cycle < POINT_CYCLES && !reached; cycle++) begin
      @(negedge clk);
      refused = (valid_q === 1'b1 && fig_ready === 1'b0) ? refused + 1 : 0;
      reached = (refused >= FULL_CYCLES);
    end
    repeat (phase) @(negedge clk);
  endtask

  initial begin
    bit    reached;
    bit    stopped;
    string name;
    int    missed;
    string first_missed;

    stopped = 1'b0;
    missed  = 0;

    // Power-up, both resets
    reset_names.push_back("power-up");
    reset_points.push_back(-1);
    reset_lengths.push_back(POWER_UP_CYCLES);
    fork
      begin
        repeat (4) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join_none
    repeat (POWER_UP_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // Core resets at each point and phase, the full buffers only while
    // streaming. A point not reached stops the sequence, since the block no
    // longer takes records.
    for (int offering = 0; offering < 2 && !stopped; offering++) begin
      offer_in_reset = offering;
      for (int streaming = 0; streaming < 2 && !stopped; streaming++) begin
        for (int point = 0; point < POINTS && !stopped; point++) begin
          for (int phase = 0; phase < PHASES && !stopped; phase++) begin
            if (point == FULL && !streaming) begin
              continue;
            end
            name = plan_name(offering, streaming, point, phase);
            if (point == FULL) begin
              wait_full(phase, reached);
            end else begin
              wait_in_tile(point, phase, streaming, reached);
            end
            if (!reached) begin
              fail($sformatf("%s: not reached within %0d cycles", name, POINT_CYCLES));
              stopped = 1'b1;
              continue;
            end
            core_reset(name, point, 3 + (point + phase + streaming) % 3);
            applied[offering][streaming][point][phase] = 1'b1;
          end
        end
      end
    end

    // A whole tile leaves after the last reset
    for (int cycle = 0; cycle < END_CYCLES && (awaiting_zero || beats_since < BEATS); cycle++) begin
      @(negedge clk);
    end
    @(negedge clk);
    if (awaiting_zero) begin
      fail($sformatf("reset %0d (%s): no record accepted within %0d cycles", resets_seen - 1, reset_names[resets_seen - 1], END_CYCLES));
    end else begin
      close_reset();
    end
    if (beats_since < BEATS) begin
      fail($sformatf("%0d beats sent after the last reset, %0d expected", beats_since, BEATS));
    end

    // Coverage
    if (acceptances == 0) begin
      fail("not a single record accepted in the run");
    end
    for (int offering = 0; offering < 2; offering++) begin
      for (int streaming = 0; streaming < 2; streaming++) begin
        for (int point = 0; point < POINTS; point++) begin
          for (int phase = 0; phase < PHASES; phase++) begin
            if ((point != FULL || streaming) && !applied[offering][streaming][point][phase]) begin
              if (missed == 0) begin
                first_missed = plan_name(offering, streaming, point, phase);
              end
              missed++;
            end
          end
        end
      end
    end
    if (missed) begin
      fail($sformatf("%0d of %0d reset points never applied, the first %s", missed, RESETS - 1, first_missed));
    end
    if (resets_seen != RESETS) begin
      fail($sformatf("%0d core resets seen, %0d expected", resets_seen, RESETS));
    end
    if (edge_two_accepts == 0) begin
      fail("no record accepted at an edge E + 2, so the edge most at risk went unchecked");
    end
    if (refused_in_reset == 0) begin
      fail("no record offered while the figure input was in reset");
    end

    if (failures) begin
      $display("figure reset: %0d failures in %0d core resets, %0d records accepted, %0d of them at E + 2, %0d offers refused in reset",
               failures, resets_seen, acceptances, edge_two_accepts, refused_in_reset);
      $fatal(1);
    end
    $display("figure reset: no record accepted while the figure input is in reset, %0d core resets, %0d records accepted, %0d of them at E + 2, %0d offers refused in reset",
             resets_seen, acceptances, edge_two_accepts, refused_in_reset);
    $finish;
  end

  initial begin
    #(CLK_PERIOD * WATCHDOG_CYCLES);
    $fatal(1, "figure reset: watchdog expired");
  end

endmodule
