// ============================================================================
// pdr_span_walk.sv  Row and word walk over each figure
// ============================================================================

module pdr_span_walk #(
  parameter int LANES     = 8,
  parameter int PASS_BITS = 1
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,

  input  logic                   fig_valid,
  output logic                   fig_take,
  input  logic                   fig_first,
  input  logic                   fig_last,
  input  logic                   fig_empty,
  input  logic [5:0]             fig_row_first,
  input  logic [5:0]             fig_row_last,
  input  logic                   fig_single_row,
  input  logic [4:0]             fig_slab_first,
  input  logic [4:0]             fig_slab_last,
  input  logic [9:0]             fig_height,
  input  logic [11:0]            fig_height3,
  input  logic [10:0]            fig_dx_left,
  input  logic [10:0]            fig_dx_right,
  input  logic [9:0]             fig_width_left,
  input  logic [9:0]             fig_width_right,
  input  logic [18:0]            fig_width_product,
  input  logic [19:0]            fig_height_width_left,
  input  logic [19:0]            fig_height_width_right,
  input  logic [28:0]            fig_denominator,
  input  logic [18:0]            fig_cross_left_bottom,
  input  logic [18:0]            fig_cross_right_bottom,
  input  logic [18:0]            fig_cross_left_first,
  input  logic [18:0]            fig_cross_right_first,
  input  logic [18:0]            fig_cross_left_top,
  input  logic [18:0]            fig_cross_right_top,
  input  logic [3:0]             fig_word_left_first,
  input  logic [3:0]             fig_word_right_first,
  input  logic [3:0]             fig_word_left_top,
  input  logic [3:0]             fig_word_right_top,
  input  logic [2:0]             fig_word_start,
  input  logic [2:0]             fig_word_end,

  input  logic                   plane_ready,
  input  logic                   plane_id,
  output logic                   tile_start,

  output logic                   word_event,
  output logic                   word_update,
  output logic                   word_last,
  output logic                   word_plane,
  output logic [7:0]             word_address,
  output logic [PASS_BITS-1:0]   word_pass,
  output logic [20:0]            word_reach_left_high,
  output logic [20:0]            word_reach_left_low,
  output logic [20:0]            word_reach_right_high,
  output logic [20:0]            word_reach_right_low,
  output logic [9:0]             word_height,
  output logic [4:0]             word_slab,
  output logic [22:0]            word_area_rate,
  output logic [28:0]            word_denominator,
  output logic [9:0]             word_width_left,
  output logic [9:0]             word_width_right,
  output logic [19:0]            word_height_width_left,
  output logic [19:0]            word_height_width_right
);

  localparam int PASSES = (8 + LANES - 1) / LANES;

  function automatic logic [2:0] word_count(input logic [3:0] flags);
    word_count = 3'(flags[0]) + 3'(flags[1]) + 3'(flags[2]) + 3'(flags[3]);
  endfunction

  // ==========================================================================
  // Walk state
  // ==========================================================================

  logic                   walk_valid_q;
  logic                   walk_empty_q;
  logic                   walk_tile_last_q;
  logic                   plane_q;
  logic                   tile_start_q;
  logic [5:0]             row_q;
  logic [5:0]             row_last_q;
  logic                   row_final_q;
  logic [2:0]             word_q;
  logic [2:0]             word_end_q;
  logic [PASS_BITS-1:0]   pass_q;

  logic [9:0]             height_q;
  logic [11:0]            height3_q;
  logic [10:0]            dx_left_q;
  logic [10:0]            dx_right_q;
  logic [9:0]             width_left_q;
  logic [9:0]             width_right_q;
  logic [18:0]            width_product_q;
  logic [19:0]            height_width_left_q;
  logic [19:0]            height_width_right_q;
  logic [28:0]            denominator_q;
  logic [4:0]             slab_last_q;
  logic [18:0]            cross_left_top_q;
  logic [18:0]            cross_right_top_q;
  logic [3:0]             word_left_top_q;
  logic [3:0]             word_right_top_q;

  logic [4:0]             slab_q;
  logic [18:0]            cross_left_below_q;
  logic [18:0]            cross_right_below_q;
  logic [18:0]            cross_left_above_q;
  logic [18:0]            cross_right_above_q;
  logic [19:0]            cross_left_ahead_q;
  logic [19:0]            cross_right_ahead_q;
  logic [3:0]             word_left_above_q;
  logic [3:0]             word_right_above_q;

  // ==========================================================================
  // Step decisions
  // ==========================================================================

  logic                   pass_final;
  logic                   word_final;
  logic                   figure_done;
  logic                   slot_free;
  logic                   claim_ready;
  logic                   step_pass;
  logic                   step_word;
  logic                   step_row;

  assign pass_final  = pass_q == PASS_BITS'(PASSES - 1);
  assign word_final  = pass_final & (word_q == word_end_q);
  assign figure_done = walk_empty_q | (word_final & row_final_q);
  assign slot_free   = !walk_valid_q | figure_done;

  // Claims stay a cycle apart so that plane_ready has seen the previous tile_start
  assign claim_ready = plane_ready & !tile_start_q;
  assign fig_take    = slot_free & fig_valid & (!fig_first | claim_ready);

  assign step_pass = walk_valid_q & !walk_empty_q & !pass_final;
  assign step_word = walk_valid_q & !walk_empty_q & pass_final & (word_q != word_end_q);
  assign step_row  = walk_valid_q & !figure_done & word_final;

  // ==========================================================================
  // Next row
  // ==========================================================================

  logic [5:0]             row_next;
  logic                   row_next_final;
  logic [18:0]            threshold [4];
  logic [3:0]             compare_left_ahead;
  logic [3:0]             compare_right_ahead;
  logic [3:0]             word_left_next;
  logic [3:0]             word_right_next;
  logic [3:0]             start_flags;
  logic [3:0]             end_flags;

  assign row_next       = row_q + 6'd1;
  assign row_next_final = row_next == row_last_q;

  assign threshold[0] = {2'b0, height_q, 7'd0};
  assign threshold[1] = {1'b0, height_q, 8'd0};
  assign threshold[2] = 19'({height3_q, 7'd0});
  assign threshold[3] = {height_q, 9'd0};

  // A stepped crossing past the figure can go negative, but then it is never used
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      compare_left_ahead[j]  = cross_left_ahead_q >= {1'b0, threshold[j]};
      compare_right_ahead[j] = cross_right_ahead_q > {1'b0, threshold[j]};
    end
  end

  assign word_left_next  = row_next_final ? word_left_top_q : compare_left_ahead;
  assign word_right_next = row_next_final ? word_right_top_q : compare_right_ahead;
  assign start_flags     = word_left_above_q & word_left_next;
  assign end_flags       = start_flags | word_right_above_q | word_right_next;

  // ==========================================================================
  // Control state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_valid_q     <= 1'b0;
      walk_empty_q     <= 1'b0;
      walk_tile_last_q <= 1'b0;
      plane_q          <= 1'b0;
      tile_start_q     <= 1'b0;
      row_q            <= 6'd0;
      row_last_q       <= 6'd0;
      row_final_q      <= 1'b0;
      word_q           <= 3'd0;
      word_end_q       <= 3'd0;
      pass_q           <= '0;
    end else begin
      tile_start_q <= fig_take & fig_first;
      if (fig_take) begin
        walk_valid_q     <= 1'b1;
        walk_empty_q     <= fig_empty;
        walk_tile_last_q <= fig_last;
        row_q            <= fig_row_first;
        row_last_q       <= fig_row_last;
        row_final_q      <= fig_single_row;
        word_q           <= fig_word_start;
        word_end_q       <= fig_word_end;
        pass_q           <= '0;
        if (fig_first) begin
          plane_q <= plane_id;
        end
      end else if (slot_free) begin
        walk_valid_q <= 1'b0;
      end else if (step_pass) begin
        pass_q <= pass_q + 1'b1;
      end else if (step_word) begin
        word_q <= word_q + 3'd1;
        pass_q <= '0;
      end else if (step_row) begin
        row_q       <= row_next;
        row_final_q <= row_next_final;
        word_q      <= word_count(start_flags);
        word_end_q  <= word_count(end_flags);
        pass_q      <= '0;
      end
    end
  end

  assign tile_start = tile_start_q;

  // ==========================================================================
  // Figure and row data
  // ==========================================================================

  logic                   figure_load;
  logic                   figure_clk;

  assign figure_load = rst | fig_take | step_row;

  pdr_clock_gate u_figure_gate (
    .clk         (clk),
    .enable      (figure_load),
    .test_enable (test_mode),
    .gated_clk   (figure_clk)
  );

  // Apart from reset, the gate opens only for a take or a row step
  always_ff @(posedge figure_clk) begin
    if (fig_take) begin
      height_q             <= fig_height;
      height3_q            <= fig_height3;
      dx_left_q            <= fig_dx_left;
      dx_right_q           <= fig_dx_right;
      width_left_q         <= fig_width_left;
      width_right_q        <= fig_width_right;
      width_product_q      <= fig_width_product;
      height_width_left_q  <= fig_height_width_left;
      height_width_right_q <= fig_height_width_right;
      denominator_q        <= fig_denominator;
      slab_last_q          <= fig_slab_last;
      cross_left_top_q     <= fig_cross_left_top;
      cross_right_top_q    <= fig_cross_right_top;
      word_left_top_q      <= fig_word_left_top;
      word_right_top_q     <= fig_word_right_top;
      slab_q               <= fig_slab_first;
      cross_left_below_q   <= fig_cross_left_bottom;
      cross_right_below_q  <= fig_cross_right_bottom;
      cross_left_above_q   <= fig_cross_left_first;
      cross_right_above_q  <= fig_cross_right_first;
      cross_left_ahead_q   <= {1'b0, fig_cross_left_first} + {{5{fig_dx_left[10]}}, fig_dx_left, 4'd0};
      cross_right_ahead_q  <= {1'b0, fig_cross_right_first} + {{5{fig_dx_right[10]}}, fig_dx_right, 4'd0};
      word_left_above_q    <= fig_word_left_first;
      word_right_above_q   <= fig_word_right_first;
    end else begin
      slab_q              <= row_next_final ? slab_last_q : 5'd16;
      cross_left_below_q  <= cross_left_above_q;
      cross_right_below_q <= cross_right_above_q;
      cross_left_above_q  <= row_next_final ? cross_left_top_q : cross_left_ahead_q[18:0];
      cross_right_above_q <= row_next_final ? cross_right_top_q : cross_right_ahead_q[18:0];
      cross_left_ahead_q  <= cross_left_ahead_q + {{5{dx_left_q[10]}}, dx_left_q, 4'd0};
      cross_right_ahead_q <= cross_right_ahead_q + {{5{dx_right_q[10]}}, dx_right_q, 4'd0};
      word_left_above_q   <= word_left_next;
      word_right_above_q  <= word_right_next;
    end
  end

  // ==========================================================================
  // Word register
  // ==========================================================================

  logic [18:0]            left_high;
  logic [18:0]            left_low;
  logic [18:0]            right_high;
  logic [18:0]            right_low;
  logic [5:0]             pixel_base;
  logic [18:0]            base_scaled;

  assign left_high   = (cross_left_above_q > cross_left_below_q) ? cross_left_above_q : cross_left_below_q;
  assign left_low    = (cross_left_above_q > cross_left_below_q) ? cross_left_below_q : cross_left_above_q;
  assign right_high  = (cross_right_above_q > cross_right_below_q) ? cross_right_above_q : cross_right_below_q;
  assign right_low   = (cross_right_above_q > cross_right_below_q) ? cross_right_below_q : cross_right_above_q;
  assign pixel_base  = {word_q, 3'd0} + 6'(LANES * pass_q);
  assign base_scaled = {15'(height_q * pixel_base), 4'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      word_event  <= 1'b0;
      word_update <= 1'b0;
      word_last   <= 1'b0;
    end else begin
      word_event  <= walk_valid_q;
      word_update <= walk_valid_q & !walk_empty_q & pass_final;
      word_last   <= walk_valid_q & walk_tile_last_q & figure_done;
    end
  end

  // The word terms load only for a word in flight, and are stale otherwise
  logic                   word_load;
  logic                   word_clk;

  assign word_load = rst | walk_valid_q;

  pdr_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (test_mode),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_plane              <= plane_q;
    word_address            <= {row_q, 2'd0} + {2'd0, row_q} + {5'd0, word_q};
    word_pass               <= pass_q;
    word_reach_left_high    <= {2'b0, left_high} - {2'b0, base_scaled};
    word_reach_left_low     <= {2'b0, left_low} - {2'b0, base_scaled};
    word_reach_right_high   <= {2'b0, right_high} - {2'b0, base_scaled};
    word_reach_right_low    <= {2'b0, right_low} - {2'b0, base_scaled};
    word_height             <= height_q;
    word_slab               <= slab_q;
    word_area_rate          <= 23'(width_product_q * slab_q);
    word_denominator        <= denominator_q;
    word_width_left         <= width_left_q;
    word_width_right        <= width_right_q;
    word_height_width_left  <= height_width_left_q;
    word_height_width_right <= height_width_right_q;
  end

endmodule
