// ============================================================================
// pdr_raster.sv  Figure rasterizer with coverage lanes
// ============================================================================

module pdr_raster #(
  parameter int LANES = 8
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_mode,

  input  logic          tile_valid,
  input  logic [8:0]    tile_count,
  input  logic [5:0]    tile_gain,
  output logic          rec_rd_en,
  output logic [7:0]    rec_rd_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]   rec_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          tile_done,

  input  logic          plane_ready,
  input  logic          plane_id,
  output logic          tile_start,
  output logic [5:0]    plane_gain,
  output logic          upd_valid,
  output logic          upd_plane,
  output logic [7:0]    upd_addr,
  output logic [63:0]   upd_cov,
  output logic          upd_last
);

  localparam int PASSES     = (8 + LANES - 1) / LANES;
  localparam int PASS_BITS  = (PASSES > 1) ? $clog2(PASSES) : 1;
  localparam int FIFO_DEPTH = 4;
  localparam int CAPACITY   = FIFO_DEPTH + 3;
  localparam int DEPTH      = 10;

  // ==========================================================================
  // Record fetch
  // ==========================================================================

  // Reads run ahead of the walk as far as the record FIFO and the three setup
  // stages can hold, so that tile_done comes with the last read of the tile.
  logic          fetch_active_q;
  logic [8:0]    fetch_index_q;
  logic [8:0]    fetch_count_q;
  logic [3:0]    occupancy_q;
  logic          fetch_go;
  logic          fetch_final;
  logic [8:0]    fetch_index;
  logic [8:0]    fetch_count;
  logic          fig_take;

  assign fetch_index  = fetch_active_q ? fetch_index_q : 9'd0;
  assign fetch_count  = fetch_active_q ? fetch_count_q : tile_count;
  assign fetch_go     = (fetch_active_q | tile_valid) & (occupancy_q < 4'(CAPACITY));
  assign fetch_final  = (fetch_index + 9'd1) >= fetch_count;
  assign rec_rd_en    = fetch_go & (fetch_count != 9'd0);
  assign rec_rd_index = fetch_index[7:0];
  assign tile_done    = fetch_go & fetch_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_active_q <= 1'b0;
      occupancy_q    <= 4'd0;
    end else begin
      if (fetch_go) begin
        fetch_active_q <= !fetch_final;
      end
      occupancy_q <= occupancy_q + 4'(fetch_go) - 4'(fig_take);
    end
  end

  // Index and count are read only while fetch_active_q is set
  logic          fetch_load;
  logic          fetch_clk;

  assign fetch_load = rst | fetch_go;

  pdr_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_load),
    .test_enable (test_mode),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (rst) begin
      fetch_index_q <= 9'd0;
      fetch_count_q <= 9'd0;
    end else begin
      fetch_index_q <= fetch_index + 9'd1;
      fetch_count_q <= fetch_count;
    end
  end

  // ==========================================================================
  // Tile gain queue
  // ==========================================================================

  // The gain of each tile waits here from the fetch of its record 0 to its
  // tile_start. Every tile holds at least one record in the fetch pipeline until
  // its tile_start, one cycle after the walk takes record 0, so at most
  // CAPACITY + 1 gains wait at once.
  localparam int GAIN_DEPTH = 8;

  logic [5:0]    gain_entry [GAIN_DEPTH];
  logic [3:0]    gain_write_q;
  logic [3:0]    gain_read_q;
  logic          gain_push;
  logic          gain_empty;
  logic          gain_full;

  assign gain_push  = fetch_go & !fetch_active_q;
  assign gain_empty = gain_write_q == gain_read_q;
  assign gain_full  = gain_write_q == (gain_read_q ^ 4'b1000);
  assign plane_gain = gain_entry[gain_read_q[2:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      gain_write_q <= 4'd0;
      gain_read_q  <= 4'd0;
    end else begin
      if (gain_push) begin
        gain_write_q <= gain_write_q + 4'd1;
      end
      if (tile_start) begin
        gain_read_q <= gain_read_q + 4'd1;
      end
    end
  end

  logic          gain_load;
  logic          gain_clk;

  assign gain_load = rst | gain_push;

  pdr_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (gain_load),
    .test_enable (test_mode),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    gain_entry[gain_write_q[2:0]] <= tile_gain;
  end

  property gain_push_with_room;
    @(posedge clk) disable iff (rst)
      gain_push |-> !gain_full;
  endproperty

  property gain_pop_with_entry;
    @(posedge clk) disable iff (rst)
      tile_start |-> !gain_empty;
  endproperty

  assert property (gain_push_with_room);
  assert property (gain_pop_with_entry);

  // A tile without figures still travels as one empty record
  logic          pending_valid_q;
  logic          pending_empty_q;
  logic          pending_first_q;
  logic          pending_last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid_q <= 1'b0;
      pending_empty_q <= 1'b0;
      pending_first_q <= 1'b0;
      pending_last_q  <= 1'b0;
    end else begin
      pending_valid_q <= fetch_go;
      pending_empty_q <= fetch_count == 9'd0;
      pending_first_q <= fetch_index == 9'd0;
      pending_last_q  <= fetch_final;
    end
  end

  // ==========================================================================
  // Record FIFO
  // ==========================================================================

  logic [FIFO_DEPTH-1:0][62:0] fifo_entry;
  logic [1:0]    fifo_write_q;
  logic [1:0]    fifo_read_q;
  logic [2:0]    fifo_fill_q;
  logic          fifo_pop;
  logic [62:0]   fifo_head;
  logic          setup_ready;

  assign fifo_head = fifo_entry[fifo_read_q];
  assign fifo_pop  = (fifo_fill_q != 3'd0) & setup_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write_q <= 2'd0;
      fifo_read_q  <= 2'd0;
      fifo_fill_q  <= 3'd0;
    end else begin
      if (pending_valid_q) begin
        fifo_write_q <= fifo_write_q + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read_q <= fifo_read_q + 2'd1;
      end
      fifo_fill_q <= fifo_fill_q + 3'(pending_valid_q) - 3'(fifo_pop);
    end
  end

  // One gate per entry, opened only for a write to that entry
  logic [FIFO_DEPTH-1:0] fifo_load;

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    logic entry_clk;

    assign fifo_load[i] = rst | (pending_valid_q & (fifo_write_q == 2'(i)));

    pdr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (fifo_load[i]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fifo_entry[i] <= {pending_empty_q, pending_last_q, pending_first_q, rec_rd_data[59:0]};
    end
  end

  // ==========================================================================
  // Figure setup
  // ==========================================================================

  logic          fig_valid;
  logic          fig_first;
  logic          fig_last;
  logic          fig_empty;
  logic [5:0]    fig_row_first;
  logic [5:0]    fig_row_last;
  logic          fig_single_row;
  logic [4:0]    fig_slab_first;
  logic [4:0]    fig_slab_last;
  logic [9:0]    fig_height;
  logic [11:0]   fig_height3;
  logic [10:0]   fig_dx_left;
  logic [10:0]   fig_dx_right;
  logic [9:0]    fig_width_left;
  logic [9:0]    fig_width_right;
  logic [18:0]   fig_width_product;
  logic [19:0]   fig_height_width_left;
  logic [19:0]   fig_height_width_right;
  logic [28:0]   fig_denominator;
  logic [18:0]   fig_cross_left_bottom;
  logic [18:0]   fig_cross_right_bottom;
  logic [18:0]   fig_cross_left_first;
  logic [18:0]   fig_cross_right_first;
  logic [18:0]   fig_cross_left_top;
  logic [18:0]   fig_cross_right_top;
  logic [3:0]    fig_word_left_first;
  logic [3:0]    fig_word_right_first;
  logic [3:0]    fig_word_left_top;
  logic [3:0]    fig_word_right_top;
  logic [2:0]    fig_word_start;
  logic [2:0]    fig_word_end;

  pdr_fig_setup u_setup (
    .clk                    (clk),
    .rst                    (rst),
    .test_mode              (test_mode),
    .in_valid               (fifo_fill_q != 3'd0),
    .in_ready               (setup_ready),
    .in_record              (fifo_head[59:0]),
    .in_first               (fifo_head[60]),
    .in_last                (fifo_head[61]),
    .in_empty               (fifo_head[62]),
    .out_valid              (fig_valid),
    .out_take               (fig_take),
    .out_first              (fig_first),
    .out_last               (fig_last),
    .out_empty              (fig_empty),
    .out_row_first          (fig_row_first),
    .out_row_last           (fig_row_last),
    .out_single_row         (fig_single_row),
    .out_slab_first         (fig_slab_first),
    .out_slab_last          (fig_slab_last),
    .out_height             (fig_height),
    .out_height3            (fig_height3),
    .out_dx_left            (fig_dx_left),
    .out_dx_right           (fig_dx_right),
    .out_width_left         (fig_width_left),
    .out_width_right        (fig_width_right),
    .out_width_product      (fig_width_product),
    .out_height_width_left  (fig_height_width_left),
    .out_height_width_right (fig_height_width_right),
    .out_denominator        (fig_denominator),
    .out_cross_left_bottom  (fig_cross_left_bottom),
    .out_cross_right_bottom (fig_cross_right_bottom),
    .out_cross_left_first   (fig_cross_left_first),
    .out_cross_right_first  (fig_cross_right_first),
    .out_cross_left_top     (fig_cross_left_top),
    .out_cross_right_top    (fig_cross_right_top),
    .out_word_left_first    (fig_word_left_first),
    .out_word_right_first   (fig_word_right_first),
    .out_word_left_top      (fig_word_left_top),
    .out_word_right_top     (fig_word_right_top),
    .out_word_start         (fig_word_start),
    .out_word_end           (fig_word_end)
  );

  // ==========================================================================
  // Row and word walk
  // ==========================================================================

  logic                   word_event;
  logic                   word_update;
  logic                   word_last;
  logic                   word_plane;
  logic [7:0]             word_address;
  logic [PASS_BITS-1:0]   word_pass;
  logic [20:0]            word_reach_left_high;
  logic [20:0]            word_reach_left_low;
  logic [20:0]            word_reach_right_high;
  logic [20:0]            word_reach_right_low;
  logic [9:0]             word_height;
  logic [4:0]             word_slab;
  logic [22:0]            word_area_rate;
  logic [28:0]            word_denominator;
  logic [9:0]             word_width_left;
  logic [9:0]             word_width_right;
  logic [19:0]            word_height_width_left;
  logic [19:0]            word_height_width_right;

  pdr_span_walk #(
    .LANES     (LANES),
    .PASS_BITS (PASS_BITS)
  ) u_walk (
    .clk                     (clk),
    .rst                     (rst),
    .test_mode               (test_mode),
    .fig_valid               (fig_valid),
    .fig_take                (fig_take),
    .fig_first               (fig_first),
    .fig_last                (fig_last),
    .fig_empty               (fig_empty),
    .fig_row_first           (fig_row_first),
    .fig_row_last            (fig_row_last),
    .fig_single_row          (fig_single_row),
    .fig_slab_first          (fig_slab_first),
    .fig_slab_last           (fig_slab_last),
    .fig_height              (fig_height),
    .fig_height3             (fig_height3),
    .fig_dx_left             (fig_dx_left),
    .fig_dx_right            (fig_dx_right),
    .fig_width_left          (fig_width_left),
    .fig_width_right         (fig_width_right),
    .fig_width_product       (fig_width_product),
    .fig_height_width_left   (fig_height_width_left),
    .fig_height_width_right  (fig_height_width_right),
    .fig_denominator         (fig_denominator),
    .fig_cross_left_bottom   (fig_cross_left_bottom),
    .fig_cross_right_bottom  (fig_cross_right_bottom),
    .fig_cross_left_first    (fig_cross_left_first),
    .fig_cross_right_first   (fig_cross_right_first),
    .fig_cross_left_top      (fig_cross_left_top),
    .fig_cross_right_top     (fig_cross_right_top),
    .fig_word_left_first     (fig_word_left_first),
    .fig_word_right_first    (fig_word_right_first),
    .fig_word_left_top       (fig_word_left_top),
    .fig_word_right_top      (fig_word_right_top),
    .fig_word_start          (fig_word_start),
    .fig_word_end            (fig_word_end),
    .plane_ready             (plane_ready),
    .plane_id                (plane_id),
    .tile_start              (tile_start),
    .word_event              (word_event),
    .word_update             (word_update),
    .word_last               (word_last),
    .word_plane              (word_plane),
    .word_address            (word_address),
    .word_pass               (word_pass),
    .word_reach_left_high    (word_reach_left_high),
    .word_reach_left_low     (word_reach_left_low),
    .word_reach_right_high   (word_reach_right_high),
    .word_reach_right_low    (word_reach_right_low),
    .word_height             (word_height),
    .word_slab               (word_slab),
    .word_area_rate          (word_area_rate),
    .word_denominator        (word_denominator),
    .word_width_left         (word_width_left),
    .word_width_right        (word_width_right),
    .word_height_width_left  (word_height_width_left),
    .word_height_width_right (word_height_width_right)
  );

  // ==========================================================================
  // Update control pipeline
  // ==========================================================================

  logic [DEPTH:1]         stage_event;
  logic [DEPTH:1]         stage_update;
  logic [DEPTH:1]         stage_last;
  logic [DEPTH:1]         stage_plane;
  logic [7:0]             stage_address [DEPTH:1];
  logic [PASS_BITS-1:0]   stage_pass    [DEPTH:1];

  assign stage_event[1]   = word_event;
  assign stage_update[1]  = word_update;
  assign stage_last[1]    = word_last;
  assign stage_plane[1]   = word_plane;
  assign stage_address[1] = word_address;
  assign stage_pass[1]    = word_pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_event[DEPTH:2]  <= '0;
      stage_update[DEPTH:2] <= '0;
      stage_last[DEPTH:2]   <= '0;
    end else begin
      stage_event[DEPTH:2]  <= stage_event[DEPTH-1:1];
      stage_update[DEPTH:2] <= stage_update[DEPTH-1:1];
      stage_last[DEPTH:2]   <= stage_last[DEPTH-1:1];
    end
  end

  // Stage s loads only when a word leaves stage s-1. Data in a stage without a
  // word is stale, and only the results of words in flight are kept.
  logic [DEPTH:2]         stage_load;
  logic [DEPTH:2]         stage_clk;
  logic [5:3]             right_stage_clk;

  assign stage_load = {(DEPTH-1){rst}} | stage_event[DEPTH-1:1];

  for (genvar s = 2; s <= DEPTH; s++) begin : g_stage
    pdr_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_load[s]),
      .test_enable (test_mode),
      .gated_clk   (stage_clk[s])
    );

    always_ff @(posedge stage_clk[s]) begin
      stage_plane[s]   <= stage_plane[s-1];
      stage_address[s] <= stage_address[s-1];
      stage_pass[s]    <= stage_pass[s-1];
    end
  end

  // Stages 3 to 5 of the edge terms hold too many flops for one gate, so the
  // right edge takes a second copy
  for (genvar s = 3; s <= 5; s++) begin : g_right_stage
    pdr_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_load[s]),
      .test_enable (test_mode),
      .gated_clk   (right_stage_clk[s])
    );
  end

  // ==========================================================================
  // Edge terms
  // ==========================================================================

  logic [LANES:0]   left_trap;
  logic [LANES:0]   left_zero;
  logic [35:0]      left_first_value;
  logic [35:0]      left_last_value;
  logic [36:0]      left_exit_value;
  logic [36:0]      left_slope_value;
  logic [36:0]      left_step_value;
  logic [LANES:0]   right_trap;
  logic [LANES:0]   right_zero;
  logic [35:0]      right_first_value;
  logic [35:0]      right_last_value;
  logic [36:0]      right_exit_value;
  logic [36:0]      right_slope_value;
  logic [36:0]      right_step_value;

  // Each edge term is scaled by the width of the other edge
  pdr_raster_edge #(
    .LANES (LANES)
  ) u_left (
    .s2_clk             (stage_clk[2]),
    .s3_clk             (stage_clk[3]),
    .s4_clk             (stage_clk[4]),
    .s5_clk             (stage_clk[5]),
    .reach_high         (word_reach_left_high),
    .reach_low          (word_reach_left_low),
    .height             (word_height),
    .width_other        (word_width_right),
    .height_width_other (word_height_width_right),
    .area_rate          (word_area_rate),
    .trap               (left_trap),
    .zero               (left_zero),
    .first_value        (left_first_value),
    .last_value         (left_last_value),
    .exit_value         (left_exit_value),
    .slope_value        (left_slope_value),
    .step_value         (left_step_value)
  );

  pdr_raster_edge #(
    .LANES (LANES)
  ) u_right (
    .s2_clk             (stage_clk[2]),
    .s3_clk             (right_stage_clk[3]),
    .s4_clk             (right_stage_clk[4]),
    .s5_clk             (right_stage_clk[5]),
    .reach_high         (word_reach_right_high),
    .reach_low          (word_reach_right_low),
    .height             (word_height),
    .width_other        (word_width_left),
    .height_width_other (word_height_width_left),
    .area_rate          (word_area_rate),
    .trap               (right_trap),
    .zero               (right_zero),
    .first_value        (right_first_value),
    .last_value         (right_last_value),
    .exit_value         (right_exit_value),
    .slope_value        (right_slope_value),
    .step_value         (right_step_value)
  );

  // ==========================================================================
  // Denominator, its triple and the full-pixel term
  // ==========================================================================

  logic [9:2][28:0] stage_denominator;
  logic [9:6][30:0] stage_triple;
  logic [4:2][4:0]  stage_slab;
  logic [36:0]      full_value;

  always_ff @(posedge stage_clk[2]) begin
    stage_denominator[2] <= word_denominator;
    stage_slab[2]        <= word_slab;
  end

  always_ff @(posedge stage_clk[3]) begin
    stage_denominator[3] <= stage_denominator[2];
    stage_slab[3]        <= stage_slab[2];
  end

  always_ff @(posedge stage_clk[4]) begin
    stage_denominator[4] <= stage_denominator[3];
    stage_slab[4]        <= stage_slab[3];
  end

  always_ff @(posedge stage_clk[5]) begin
    stage_denominator[5] <= stage_denominator[4];
    full_value           <= {33'(stage_denominator[4] * stage_slab[4]), 4'd0};
  end

  always_ff @(posedge stage_clk[6]) begin
    stage_denominator[6] <= stage_denominator[5];
    stage_triple[6]      <= {2'd0, stage_denominator[5]} + {1'd0, stage_denominator[5], 1'b0};
  end

  for (genvar s = 7; s <= 9; s++) begin : g_divide
    always_ff @(posedge stage_clk[s]) begin
      stage_denominator[s] <= stage_denominator[s-1];
      stage_triple[s]      <= stage_triple[s-1];
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // Every lane sees clock edges while any word is in flight or reset is asserted
  logic             lane_enable;
  logic [LANES-1:0] lane_clk;
  logic [7:0]       lane_coverage [LANES];

  assign lane_enable = rst | (|stage_event);

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    pdr_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (test_mode),
      .gated_clk   (lane_clk[k])
    );

    pdr_cov_lane #(
      .INDEX (k)
    ) u_lane (
      .clk                  (lane_clk[k]),
      .left_trap            (left_trap[k]),
      .left_next_trap       (left_trap[k+1]),
      .left_zero            (left_zero[k]),
      .left_next_zero       (left_zero[k+1]),
      .left_first_value     (left_first_value),
      .left_last_value      (left_last_value),
      .left_exit_value      (left_exit_value),
      .left_slope_value     (left_slope_value),
      .left_step_value      (left_step_value),
      .right_trap           (right_trap[k]),
      .right_next_trap      (right_trap[k+1]),
      .right_zero           (right_zero[k]),
      .right_next_zero      (right_zero[k+1]),
      .right_first_value    (right_first_value),
      .right_last_value     (right_last_value),
      .right_exit_value     (right_exit_value),
      .right_slope_value    (right_slope_value),
      .right_step_value     (right_step_value),
      .full_value           (full_value),
      .half_denominator     (stage_denominator[5][28:1]),
      .divide_denominator_a (stage_denominator[6]),
      .divide_denominator_b (stage_denominator[7]),
      .divide_denominator_c (stage_denominator[8]),
      .divide_denominator_d (stage_denominator[9]),
      .divide_triple_a      (stage_triple[6]),
      .divide_triple_b      (stage_triple[7]),
      .divide_triple_c      (stage_triple[8]),
      .divide_triple_d      (stage_triple[9]),
      .coverage             (lane_coverage[k])
    );
  end

  // ==========================================================================
  // Update output
  // ==========================================================================

  // With fewer than eight lanes a word takes several passes. The bytes of the
  // earlier passes wait here for the last one.
  for (genvar b = 0; b < 8; b++) begin : g_byte
    if (b / LANES == PASSES - 1) begin : g_direct
      assign upd_cov[8*b+7:8*b] = lane_coverage[b % LANES];
    end else begin : g_held
      logic [7:0] held_q;

      always_ff @(posedge lane_clk[b % LANES]) begin
        if (stage_event[DEPTH] && stage_pass[DEPTH] == PASS_BITS'(b / LANES)) begin
          held_q <= lane_coverage[b % LANES];
        end
      end

      assign upd_cov[8*b+7:8*b] = held_q;
    end
  end

  assign upd_valid = stage_update[DEPTH];
  assign upd_last  = stage_last[DEPTH];
  assign upd_plane = stage_plane[DEPTH];
  assign upd_addr  = stage_address[DEPTH];

endmodule
