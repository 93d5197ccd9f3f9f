// ============================================================================
// pdr_reorder.sv  Pass frames, stripe-order readout and link credits
// ============================================================================

module pdr_reorder (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_mode,

  input  logic          transpose_clk,
  input  logic          pass_valid,
  output logic          pass_ready,
  input  logic [111:0]  pass_data,
  output logic          transpose_busy,

  output logic          link_valid,
  output logic [127:0]  link_data,
  input  logic          link_credit,

  output logic [3:0]    st_credits,
  output logic          ev_tile_out
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // The credit loop is the return time at the pins plus four cycles (issue,
  // macro read, output register, credit register), so 12 credits keep one
  // beat per cycle for returns of up to 8 cycles.
  localparam logic [3:0] CREDITS_MAX = 4'd12;

  logic          beat_valid;
  logic          beat_ready;
  logic [7:0]    beat_addr;
  logic [127:0]  beat_data;
  logic          beat_write;
  logic          frame_written;
  logic          write_frame;

  logic [1:0]    frame_full;

  logic          read_clk;
  logic          read_enable;
  logic          read_frame;
  logic [7:0]    read_addr;
  logic          read_issue;
  logic          read_done;
  logic          read_issue_q;
  logic          read_frame_q;
  logic          read_last_q;

  logic          credit_q;
  logic [3:0]    credits;

  logic          frame_ce    [2];
  logic          frame_we    [2];
  logic [7:0]    frame_addr  [2];
  logic [127:0]  frame_rdata [2];

  // ==========================================================================
  // Transposer
  // ==========================================================================

  pdr_reorder_transpose u_transpose (
    .clk        (transpose_clk),
    .rst        (rst),
    .pass_valid (pass_valid),
    .pass_ready (pass_ready),
    .pass_data  (pass_data),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_addr  (beat_addr),
    .beat_data  (beat_data),
    .busy       (transpose_busy)
  );

  // ==========================================================================
  // Frame write side
  // ==========================================================================

  assign beat_ready    = ~frame_full[write_frame];
  assign beat_write    = beat_valid & beat_ready;
  assign frame_written = beat_write & (beat_addr == 8'd255);

  always_ff @(posedge transpose_clk) begin
    if (rst) begin
      write_frame <= 1'b0;
    end else if (frame_written) begin
      write_frame <= ~write_frame;
    end
  end

  // ==========================================================================
  // Frame ownership
  // ==========================================================================

  // A frame is full from its last write to its last read issue. A full frame
  // is never written and an empty one never read, so the single port of each
  // frame never sees both in one cycle, and either hand-over costs no cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_full <= 2'b00;
    end else begin
      for (int f = 0; f < 2; f++) begin
        if (frame_written & (write_frame == 1'(f))) begin
          frame_full[f] <= 1'b1;
        end else if (read_done & (read_frame == 1'(f))) begin
          frame_full[f] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Frame memories
  // ==========================================================================

  for (genvar f = 0; f < 2; f++) begin : g_frame
    logic write;
    logic read;

    assign write = beat_write & (write_frame == f);
    assign read  = read_issue & (read_frame == f);

    assign frame_ce[f]   = write | read;
    assign frame_we[f]   = write;
    assign frame_addr[f] = write ? beat_addr : read_addr;

    pdr_sram_256x128 u_frame (
      .clk   (clk),
      .ce    (frame_ce[f]),
      .we    (frame_we[f]),
      .addr  (frame_addr[f]),
      .wdata (beat_data),
      .rdata (frame_rdata[f])
    );
  end

  // ==========================================================================
  // Read side clock gate
  // ==========================================================================

  assign read_enable = rst
                     | frame_full[read_frame]
                     | read_issue_q
                     | link_valid
                     | credit_q;

  pdr_clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  // ==========================================================================
  // Stripe-order read
  // ==========================================================================

  assign read_issue = frame_full[read_frame] & (credits != 4'd0);
  assign read_done  = read_issue & (read_addr == 8'd255);

  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_frame   <= 1'b0;
      read_addr    <= 8'd0;
      read_issue_q <= 1'b0;
      read_last_q  <= 1'b0;
    end else begin
      if (read_issue) begin
        read_addr <= read_addr + 8'd1;
      end
      if (read_done) begin
        read_frame <= ~read_frame;
      end
      read_issue_q <= read_issue;
      read_last_q  <= read_done;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_issue) begin
      read_frame_q <= read_frame;
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  // link_credit goes straight into a flop with no reset, to keep its 350 ps
  // input budget free of logic. The serializer holds it low through reset.
  always_ff @(posedge clk) begin
    credit_q <= link_credit;
  end

  always_ff @(posedge read_clk) begin
    if (rst) begin
      credits <= CREDITS_MAX;
    end else if (read_issue & ~credit_q) begin
      credits <= credits - 4'd1;
    end else if (~read_issue & credit_q & (credits != CREDITS_MAX)) begin
      credits <= credits + 4'd1;
    end
  end

  assign st_credits = credits;

  // ==========================================================================
  // Output register
  // ==========================================================================

  // link_valid and link_data drive the pins directly; this register must be
  // placed next to the link pins.
  always_ff @(posedge read_clk) begin
    if (rst) begin
      link_valid  <= 1'b0;
      ev_tile_out <= 1'b0;
    end else begin
      link_valid  <= read_issue_q;
      ev_tile_out <= read_last_q;
    end
  end

  // A beat read just before the reset is not sent, so its data must not reach
  // the pins either: link_data changes only together with link_valid.
  always_ff @(posedge read_clk) begin
    if (read_issue_q & ~rst) begin
      link_data <= frame_rdata[read_frame_q];
    end
  end

endmodule
