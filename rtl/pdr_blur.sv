// ============================================================================
// pdr_blur.sv  Blur correction of a finished dose plane
// ============================================================================

module pdr_blur #(
  parameter int ROWS = 5
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic [5:0]  blur_gain,

  input  logic        plane_full,
  output logic        blur_ren,
  output logic [7:0]  blur_raddr,
  output logic        plane_release,
  input  logic        blur_rvalid,
  input  logic [63:0] blur_rdata,

  output logic        pix_valid,
  input  logic        pix_ready,
  output logic [31:0] pix_data
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  // Release comes at L + 256 - 8 x ROWS cycles after the plane's last write,
  // with L = 18 from that write to the first pixel.
  localparam int ENTRIES       = 4 * ROWS;
  localparam int LAST_WORD     = 169;
  localparam int ROW_WORDS     = 5;
  localparam int FIRST_OUTPUT  = 2 * ROW_WORDS;
  localparam int RELEASE_LIMIT = 240;
  localparam int TILE_ENTRIES  = 128;
  localparam int BACKLOG_LIMIT = ENTRIES + RELEASE_LIMIT / 2 - TILE_ENTRIES;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic                     blur_clk;
  logic                     gate_enable;

  // Read issue
  logic [7:0]               issue_addr_q;
  logic [2:0]               issue_column_q;
  logic                     issue_last;
  logic                     issue_produces;
  logic                     issue_allowed;
  logic                     tile_begin;

  // Arrival
  logic [7:0]               arrive_addr_q;
  logic [2:0]               arrive_column_q;
  logic                     arrive_produces;
  logic [10:0][63:0]        history_q;
  logic [127:0]             north_window;
  logic [127:0]             center_window;
  logic [127:0]             south_window;
  logic [5:0]               gain_q;

  // Laplacian stage
  logic                     laplacian_valid_q;
  logic signed [10:0]       laplacian [8];
  logic signed [10:0]       laplacian_q [8];
  logic [7:0][7:0]          center_q;

  // Product stage
  logic                     product_valid_q;
  logic signed [17:0]       product_q [8];
  logic [7:0][7:0]          dose_q;
  logic signed [6:0]        gain_signed;
  logic [63:0]              blurred;

  // Output buffer
  logic [ENTRIES-1:0][63:0] buffer_q;
  logic [5:0]               write_ptr_q;
  logic [5:0]               read_ptr_q;
  logic [5:0]               stored_q;
  logic [5:0]               reserved_q;
  logic                     half_q;
  logic                     can_load;
  logic                     load;
  logic                     pop;
  logic                     reserve;
  logic [63:0]              head;
  logic                     pix_valid_q;
  logic [31:0]              pix_data_q;

  // Release check
  logic                     check_armed_q;
  logic [7:0]               check_timer_q;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  assign gate_enable = rst
                     | plane_full
                     | blur_rvalid
                     | laplacian_valid_q
                     | product_valid_q
                     | (reserved_q != 6'd0)
                     | pix_valid_q;

  pdr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (blur_clk)
  );

  // ==========================================================================
  // Read issue
  // ==========================================================================

  // Words are read in address order, one plane row of five words at a time.
  // A read that will produce a buffer entry reserves it at issue, because read
  // data cannot wait once the macro has been read.
  assign issue_last     = issue_addr_q == 8'(LAST_WORD);
  assign issue_produces = issue_addr_q >= 8'(FIRST_OUTPUT) && issue_column_q != 3'd0;
  assign issue_allowed  = !issue_produces || reserved_q != 6'(ENTRIES);
  assign tile_begin     = plane_full && issue_addr_q == 8'd0;

  assign blur_ren      = plane_full && issue_allowed;
  assign blur_raddr    = issue_addr_q;
  assign plane_release = blur_ren && issue_last;
  assign reserve       = blur_ren && issue_produces;

  always_ff @(posedge blur_clk) begin
    if (rst) begin
      issue_addr_q   <= 8'd0;
      issue_column_q <= 3'd0;
    end else if (blur_ren) begin
      issue_addr_q   <= issue_last ? 8'd0 : issue_addr_q + 8'd1;
      issue_column_q <= issue_column_q == 3'(ROW_WORDS - 1) ? 3'd0 : issue_column_q + 3'd1;
    end
  end

  // ==========================================================================
  // Arrival and line history
  // ==========================================================================

  assign arrive_produces = arrive_addr_q >= 8'(FIRST_OUTPUT) && arrive_column_q != 3'd0;

  always_ff @(posedge blur_clk) begin
    if (rst) begin
      arrive_addr_q   <= 8'd0;
      arrive_column_q <= 3'd0;
    end else if (blur_rvalid) begin
      arrive_addr_q   <= arrive_addr_q == 8'(LAST_WORD) ? 8'd0 : arrive_addr_q + 8'd1;
      arrive_column_q <= arrive_column_q == 3'(ROW_WORDS - 1) ? 3'd0 : arrive_column_q + 3'd1;
    end
  end

  // The gain is taken with the first word of a tile, not at its start, so the
  // last products of the previous tile still use the previous tile's gain.
  always_ff @(posedge blur_clk) begin
    if (blur_rvalid && arrive_addr_q == 8'd0) begin
      gain_q <= blur_gain;
    end
  end

  // history_q[k] holds the word k + 1 places back
  always_ff @(posedge blur_clk) begin
    if (blur_rvalid) begin
      history_q <= {history_q[9:0], blur_rdata};
    end
  end

  // Byte b of each window is plane pixel 8j + b of its row, where the new
  // word is word j + 1 of the north row.
  assign north_window  = {blur_rdata, history_q[0]};
  assign center_window = {history_q[4], history_q[5]};
  assign south_window  = {history_q[9], history_q[10]};

  // ==========================================================================
  // Laplacian stage
  // ==========================================================================

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [7:0] d;
      logic [7:0] n;
      logic [7:0] s;
      logic [7:0] e;
      logic [7:0] w;
      logic [9:0] neighbours;

      d          = center_window[8*lane + 8 +: 8];
      w          = center_window[8*lane +: 8];
      e          = center_window[8*lane + 16 +: 8];
      n          = north_window[8*lane + 8 +: 8];
      s          = south_window[8*lane + 8 +: 8];
      neighbours = {2'b00, n} + {2'b00, s} + {2'b00, e} + {2'b00, w};
      laplacian[lane] = {1'b0, d, 2'b00} - {1'b0, neighbours};
    end
  end

  always_ff @(posedge blur_clk) begin
    if (rst) begin
      laplacian_valid_q <= 1'b0;
    end else begin
      laplacian_valid_q <= blur_rvalid && arrive_produces;
    end
  end

  always_ff @(posedge blur_clk) begin
    if (blur_rvalid && arrive_produces) begin
      laplacian_q <= laplacian;
      for (int lane = 0; lane < 8; lane++) begin
        center_q[lane] <= center_window[8*lane + 8 +: 8];
      end
    end
  end

  // ==========================================================================
  // Product stage
  // ==========================================================================

  assign gain_signed = {1'b0, gain_q};

  always_ff @(posedge blur_clk) begin
    if (rst) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= laplacian_valid_q;
    end
  end

  always_ff @(posedge blur_clk) begin
    if (laplacian_valid_q) begin
      for (int lane = 0; lane < 8; lane++) begin
        product_q[lane] <= gain_signed * laplacian_q[lane];
        dose_q[lane]    <= center_q[lane];
      end
    end
  end

  // ==========================================================================
  // Round, add and clamp
  // ==========================================================================

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic signed [12:0] correction;
      logic signed [12:0] dose;
      logic signed [12:0] total;

      correction = 13'((product_q[lane] + 18'sd32) >>> 6);
      dose       = {5'b00000, dose_q[lane]};
      total      = dose + correction;

      if (total[12]) begin
        blurred[8*lane +: 8] = 8'd0;
      end else if (|total[11:8]) begin
        blurred[8*lane +: 8] = 8'hFF;
      end else begin
        blurred[8*lane +: 8] = total[7:0];
      end
    end
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  // Entries hold eight pixels, sent as two transfers of four
  assign can_load = !pix_valid_q || pix_ready;
  assign load     = can_load && stored_q != 6'd0;
  assign pop      = load && half_q;

  // The pointer stays below ENTRIES. The loop keeps the read defined for the
  // other values of its six bits as well.
  always_comb begin
    head = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (read_ptr_q == 6'(entry)) begin
        head = buffer_q[entry];
      end
    end
  end

  always_ff @(posedge blur_clk) begin
    if (product_valid_q) begin
      buffer_q[write_ptr_q] <= blurred;
    end
  end

  always_ff @(posedge blur_clk) begin
    if (rst) begin
      write_ptr_q <= 6'd0;
      read_ptr_q  <= 6'd0;
      stored_q    <= 6'd0;
      reserved_q  <= 6'd0;
      half_q      <= 1'b0;
      pix_valid_q <= 1'b0;
    end else begin
      if (product_valid_q) begin
        write_ptr_q <= write_ptr_q == 6'(ENTRIES - 1) ? 6'd0 : write_ptr_q + 6'd1;
      end

      if (pop) begin
        read_ptr_q <= read_ptr_q == 6'(ENTRIES - 1) ? 6'd0 : read_ptr_q + 6'd1;
      end

      if (load) begin
        half_q <= !half_q;
      end

      if (can_load) begin
        pix_valid_q <= stored_q != 6'd0;
      end

      stored_q   <= stored_q + 6'(product_valid_q) - 6'(pop);
      reserved_q <= reserved_q + 6'(reserve) - 6'(pop);
    end
  end

  always_ff @(posedge blur_clk) begin
    if (load) begin
      pix_data_q <= half_q ? head[63:32] : head[31:0];
    end
  end

  assign pix_valid = pix_valid_q;
  assign pix_data  = pix_data_q;

  // ==========================================================================
  // Release bound
  // ==========================================================================

  // The blur starts in the cycle of the plane's last write. With the splitter
  // taking four pixels in every cycle the plane must be released within
  // RELEASE_LIMIT cycles. A start behind a late previous tile, with more than
  // BACKLOG_LIMIT entries still held, moves the release two cycles per entry
  // and is not checked. These two registers feed only the assertion, so
  // synthesis removes them.
  always_ff @(posedge blur_clk) begin
    if (rst) begin
      check_armed_q <= 1'b0;
      check_timer_q <= 8'd0;
    end else if (tile_begin) begin
      check_armed_q <= (reserved_q <= 6'(BACKLOG_LIMIT)) && pix_ready && !plane_release;
      check_timer_q <= 8'd1;
    end else if (check_armed_q) begin
      check_armed_q <= pix_ready && !plane_release;
      check_timer_q <= check_timer_q + 8'd1;
    end
  end

  property release_in_time;
    @(posedge clk) disable iff (rst)
      check_armed_q && check_timer_q == 8'(RELEASE_LIMIT) && pix_ready |-> plane_release;
  endproperty

  assert property (release_in_time);

endmodule
