// ============================================================================
// pdr_fig_setup.sv  Per-figure edge and denominator setup
// ============================================================================

module pdr_fig_setup (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_mode,

  input  logic          in_valid,
  output logic          in_ready,
  input  logic [59:0]   in_record,
  input  logic          in_first,
  input  logic          in_last,
  input  logic          in_empty,

  output logic          out_valid,
  input  logic          out_take,
  output logic          out_first,
  output logic          out_last,
  output logic          out_empty,
  output logic [5:0]    out_row_first,
  output logic [5:0]    out_row_last,
  output logic          out_single_row,
  output logic [4:0]    out_slab_first,
  output logic [4:0]    out_slab_last,
  output logic [9:0]    out_height,
  output logic [11:0]   out_height3,
  output logic [10:0]   out_dx_left,
  output logic [10:0]   out_dx_right,
  output logic [9:0]    out_width_left,
  output logic [9:0]    out_width_right,
  output logic [18:0]   out_width_product,
  output logic [19:0]   out_height_width_left,
  output logic [19:0]   out_height_width_right,
  output logic [28:0]   out_denominator,
  output logic [18:0]   out_cross_left_bottom,
  output logic [18:0]   out_cross_right_bottom,
  output logic [18:0]   out_cross_left_first,
  output logic [18:0]   out_cross_right_first,
  output logic [18:0]   out_cross_left_top,
  output logic [18:0]   out_cross_right_top,
  output logic [3:0]    out_word_left_first,
  output logic [3:0]    out_word_right_first,
  output logic [3:0]    out_word_left_top,
  output logic [3:0]    out_word_right_top,
  output logic [2:0]    out_word_start,
  output logic [2:0]    out_word_end
);

  // A crossing is kept as height times x, which is an integer at every integer y.
  // The word flags are thermometer codes: bit j-1 is set when the crossing has
  // passed the boundary of word j (x >= 128 j on the left edge, x > 128 j on the
  // right edge).

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [3:0] left_word_flags(input logic [9:0] x);
    for (int j = 1; j <= 4; j++) begin
      left_word_flags[j-1] = x >= 10'(128 * j);
    end
  endfunction

  function automatic logic [3:0] right_word_flags(input logic [9:0] x);
    for (int j = 1; j <= 4; j++) begin
      right_word_flags[j-1] = x > 10'(128 * j);
    end
  endfunction

  function automatic logic [2:0] word_count(input logic [3:0] flags);
    word_count = 3'(flags[0]) + 3'(flags[1]) + 3'(flags[2]) + 3'(flags[3]);
  endfunction

  // ==========================================================================
  // Pipeline control
  // ==========================================================================

  logic          s1_valid;
  logic          s2_valid;
  logic          s3_valid;
  logic          s1_ready;
  logic          s2_ready;
  logic          s3_ready;

  assign s3_ready = !s3_valid | out_take;
  assign s2_ready = !s2_valid | s3_ready;
  assign s1_ready = !s1_valid | s2_ready;
  assign in_ready = s1_ready;

  // Stage data loads only with a figure entering, so the data of an empty
  // stage is stale
  logic          s1_load;
  logic          s2_load;
  logic          s3_load;
  logic          s1_clk;
  logic          s2_clk;
  logic          s3_clk;

  assign s1_load = rst | (s1_ready & in_valid);
  assign s2_load = rst | (s2_ready & s1_valid);
  assign s3_load = rst | (s3_ready & s2_valid);

  pdr_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s1_load),
    .test_enable (test_mode),
    .gated_clk   (s1_clk)
  );

  pdr_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s2_load),
    .test_enable (test_mode),
    .gated_clk   (s2_clk)
  );

  pdr_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s3_load),
    .test_enable (test_mode),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      if (s1_ready) begin
        s1_valid <= in_valid;
      end
      if (s2_ready) begin
        s2_valid <= s1_valid;
      end
      if (s3_ready) begin
        s3_valid <= s2_valid;
      end
    end
  end

  // ==========================================================================
  // Stage 1: heights, widths, rows
  // ==========================================================================

  logic [9:0]    y_bottom;
  logic [9:0]    y_top;
  logic [9:0]    x_left_bottom;
  logic [9:0]    x_right_bottom;
  logic [9:0]    x_left_top;
  logic [9:0]    x_right_top;

  assign y_bottom       = in_record[9:0];
  assign y_top          = in_record[19:10];
  assign x_left_bottom  = in_record[29:20];
  assign x_right_bottom = in_record[39:30];
  assign x_left_top     = in_record[49:40];
  assign x_right_top    = in_record[59:50];

  logic [9:0]    height;
  logic [9:0]    y_top_less;
  logic [10:0]   dx_left;
  logic [10:0]   dx_right;
  logic [9:0]    magnitude_left;
  logic [9:0]    magnitude_right;
  logic          single_row;

  assign height          = y_top - y_bottom;
  assign y_top_less      = y_top - 10'd1;
  assign dx_left         = {1'b0, x_left_top} - {1'b0, x_left_bottom};
  assign dx_right        = {1'b0, x_right_top} - {1'b0, x_right_bottom};
  assign magnitude_left  = dx_left[10] ? 10'(-dx_left) : dx_left[9:0];
  assign magnitude_right = dx_right[10] ? 10'(-dx_right) : dx_right[9:0];
  assign single_row      = y_bottom[9:4] == y_top_less[9:4];

  logic          s1_first;
  logic          s1_last;
  logic          s1_empty;
  logic [9:0]    s1_height;
  logic [10:0]   s1_dx_left;
  logic [10:0]   s1_dx_right;
  logic [9:0]    s1_width_left;
  logic [9:0]    s1_width_right;
  logic [5:0]    s1_row_first;
  logic [5:0]    s1_row_last;
  logic          s1_single_row;
  logic [4:0]    s1_slab_first;
  logic [4:0]    s1_slab_last;
  logic [9:0]    s1_x_left_bottom;
  logic [9:0]    s1_x_right_bottom;
  logic [9:0]    s1_x_left_top;
  logic [9:0]    s1_x_right_top;
  logic [3:0]    s1_word_left_bottom;
  logic [3:0]    s1_word_right_bottom;
  logic [3:0]    s1_word_left_top;
  logic [3:0]    s1_word_right_top;

  // A vertical edge takes a width of 1 so that the common denominator stays nonzero
  always_ff @(posedge s1_clk) begin
    s1_first             <= in_first;
    s1_last              <= in_last;
    s1_empty             <= in_empty;
    s1_height            <= height;
    s1_dx_left           <= dx_left;
    s1_dx_right          <= dx_right;
    s1_width_left        <= (magnitude_left == 10'd0) ? 10'd1 : magnitude_left;
    s1_width_right       <= (magnitude_right == 10'd0) ? 10'd1 : magnitude_right;
    s1_row_first         <= y_bottom[9:4];
    s1_row_last          <= y_top_less[9:4];
    s1_single_row        <= single_row;
    s1_slab_first        <= single_row ? height[4:0] : 5'd16 - 5'(y_bottom[3:0]);
    s1_slab_last         <= 5'(y_top_less[3:0]) + 5'd1;
    s1_x_left_bottom     <= x_left_bottom;
    s1_x_right_bottom    <= x_right_bottom;
    s1_x_left_top        <= x_left_top;
    s1_x_right_top       <= x_right_top;
    s1_word_left_bottom  <= left_word_flags(x_left_bottom);
    s1_word_right_bottom <= right_word_flags(x_right_bottom);
    s1_word_left_top     <= left_word_flags(x_left_top);
    s1_word_right_top    <= right_word_flags(x_right_top);
  end

  // ==========================================================================
  // Stage 2: scaled corners and width products
  // ==========================================================================

  logic          s2_first;
  logic          s2_last;
  logic          s2_empty;
  logic [9:0]    s2_height;
  logic [11:0]   s2_height3;
  logic [10:0]   s2_dx_left;
  logic [10:0]   s2_dx_right;
  logic [9:0]    s2_width_left;
  logic [9:0]    s2_width_right;
  logic [18:0]   s2_width_product;
  logic [19:0]   s2_height_width_left;
  logic [19:0]   s2_height_width_right;
  logic [5:0]    s2_row_first;
  logic [5:0]    s2_row_last;
  logic          s2_single_row;
  logic [4:0]    s2_slab_first;
  logic [4:0]    s2_slab_last;
  logic [18:0]   s2_cross_left_bottom;
  logic [18:0]   s2_cross_right_bottom;
  logic [18:0]   s2_cross_left_top;
  logic [18:0]   s2_cross_right_top;
  logic [15:0]   s2_rise_left;
  logic [15:0]   s2_rise_right;
  logic [3:0]    s2_word_left_bottom;
  logic [3:0]    s2_word_right_bottom;
  logic [3:0]    s2_word_left_top;
  logic [3:0]    s2_word_right_top;

  always_ff @(posedge s2_clk) begin
    s2_first              <= s1_first;
    s2_last               <= s1_last;
    s2_empty              <= s1_empty;
    s2_height             <= s1_height;
    s2_height3            <= 12'(s1_height) + {1'b0, s1_height, 1'b0};
    s2_dx_left            <= s1_dx_left;
    s2_dx_right           <= s1_dx_right;
    s2_width_left         <= s1_width_left;
    s2_width_right        <= s1_width_right;
    s2_width_product      <= 19'(s1_width_left * s1_width_right);
    s2_height_width_left  <= 20'(s1_height * s1_width_left);
    s2_height_width_right <= 20'(s1_height * s1_width_right);
    s2_row_first          <= s1_row_first;
    s2_row_last           <= s1_row_last;
    s2_single_row         <= s1_single_row;
    s2_slab_first         <= s1_slab_first;
    s2_slab_last          <= s1_slab_last;
    s2_cross_left_bottom  <= 19'(s1_height * s1_x_left_bottom);
    s2_cross_right_bottom <= 19'(s1_height * s1_x_right_bottom);
    s2_cross_left_top     <= 19'(s1_height * s1_x_left_top);
    s2_cross_right_top    <= 19'(s1_height * s1_x_right_top);
    s2_rise_left          <= 16'($signed(s1_dx_left) * $signed({1'b0, s1_slab_first}));
    s2_rise_right         <= 16'($signed(s1_dx_right) * $signed({1'b0, s1_slab_first}));
    s2_word_left_bottom   <= s1_word_left_bottom;
    s2_word_right_bottom  <= s1_word_right_bottom;
    s2_word_left_top      <= s1_word_left_top;
    s2_word_right_top     <= s1_word_right_top;
  end

  // ==========================================================================
  // Stage 3: first row and denominator
  // ==========================================================================

  logic [18:0]   cross_left_first;
  logic [18:0]   cross_right_first;
  logic [18:0]   threshold [4];
  logic [3:0]    compare_left_first;
  logic [3:0]    compare_right_first;
  logic [3:0]    word_left_first;
  logic [3:0]    word_right_first;
  logic [3:0]    start_flags;
  logic [3:0]    end_flags;

  assign cross_left_first  = s2_cross_left_bottom + 19'($signed(s2_rise_left));
  assign cross_right_first = s2_cross_right_bottom + 19'($signed(s2_rise_right));

  assign threshold[0] = {2'b0, s2_height, 7'd0};
  assign threshold[1] = {1'b0, s2_height, 8'd0};
  assign threshold[2] = 19'({s2_height3, 7'd0});
  assign threshold[3] = {s2_height, 9'd0};

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      compare_left_first[j]  = cross_left_first >= threshold[j];
      compare_right_first[j] = cross_right_first > threshold[j];
    end
  end

  // A one-row figure ends at its top corners
  assign word_left_first  = s2_single_row ? s2_word_left_top : compare_left_first;
  assign word_right_first = s2_single_row ? s2_word_right_top : compare_right_first;
  assign start_flags      = s2_word_left_bottom & word_left_first;
  assign end_flags        = start_flags | s2_word_right_bottom | word_right_first;

  always_ff @(posedge s3_clk) begin
    out_first              <= s2_first;
    out_last               <= s2_last;
    out_empty              <= s2_empty;
    out_row_first          <= s2_row_first;
    out_row_last           <= s2_row_last;
    out_single_row         <= s2_single_row;
    out_slab_first         <= s2_slab_first;
    out_slab_last          <= s2_slab_last;
    out_height             <= s2_height;
    out_height3            <= s2_height3;
    out_dx_left            <= s2_dx_left;
    out_dx_right           <= s2_dx_right;
    out_width_left         <= s2_width_left;
    out_width_right        <= s2_width_right;
    out_width_product      <= s2_width_product;
    out_height_width_left  <= s2_height_width_left;
    out_height_width_right <= s2_height_width_right;
    out_denominator        <= {28'(s2_height_width_left * s2_width_right), 1'b0};
    out_cross_left_bottom  <= s2_cross_left_bottom;
    out_cross_right_bottom <= s2_cross_right_bottom;
    out_cross_left_first   <= s2_single_row ? s2_cross_left_top : cross_left_first;
    out_cross_right_first  <= s2_single_row ? s2_cross_right_top : cross_right_first;
    out_cross_left_top     <= s2_cross_left_top;
    out_cross_right_top    <= s2_cross_right_top;
    out_word_left_first    <= word_left_first;
    out_word_right_first   <= word_right_first;
    out_word_left_top      <= s2_word_left_top;
    out_word_right_top     <= s2_word_right_top;
    out_word_start         <= word_count(start_flags);
    out_word_end           <= word_count(end_flags);
  end

  assign out_valid = s3_valid;

endmodule
