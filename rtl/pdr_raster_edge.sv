// ============================================================================
// pdr_raster_edge.sv  Area terms of one figure edge
// ============================================================================

module pdr_raster_edge #(
  parameter int LANES = 8
) (
  input  logic           s2_clk,
  input  logic           s3_clk,
  input  logic           s4_clk,
  input  logic           s5_clk,

  input  logic [20:0]    reach_high,
  input  logic [20:0]    reach_low,
  input  logic [9:0]     height,
  input  logic [9:0]     width_other,
  input  logic [19:0]    height_width_other,
  input  logic [22:0]    area_rate,

  output logic [LANES:0] trap,
  output logic [LANES:0] zero,
  output logic [35:0]    first_value,
  output logic [35:0]    last_value,
  output logic [36:0]    exit_value,
  output logic [36:0]    slope_value,
  output logic [36:0]    step_value
);

  // Terms are scaled by D = 2 h w_l w_r. At word boundary k the edge term is
  // linear (trap) left of the low crossing, w u_k^2 between the crossings (quad,
  // u_k = reach_high - 16 h k, at most 16 |dx|) and zero right of the high
  // crossing. Between two quad boundaries the difference of the terms is
  // 16 h w (u_k + u_k+1), which is slope_value - k step_value, so only the
  // first and the last quad boundary need a square.
  //
  // Each stage runs on a clock that pulses only when a word enters it, so the
  // terms of an empty stage are stale and must not be used.

  // ==========================================================================
  // Stage 2: regions at every boundary
  // ==========================================================================

  logic [20:0]   offset     [LANES+1];
  logic [20:0]   reach_up   [LANES+1];
  logic [20:0]   reach_down [LANES+1];
  logic [LANES:0] is_trap;
  logic [LANES:0] is_zero;
  logic [LANES:0] is_quad;
  logic [LANES:0] left_trap;
  logic [LANES:0] right_zero;
  logic [13:0]   first_root;
  logic [13:0]   last_root;

  always_comb begin
    for (int k = 0; k <= LANES; k++) begin
      offset[k]     = 21'(16 * k) * {11'd0, height};
      reach_up[k]   = reach_high - offset[k];
      reach_down[k] = reach_low - offset[k];
      is_zero[k]    = reach_up[k][20] | (reach_up[k] == 21'd0);
      is_trap[k]    = !reach_down[k][20] & (reach_down[k] != 21'd0);
      is_quad[k]    = !is_zero[k] & !is_trap[k];
    end
  end

  // One-hot picks: the quad boundary just right of a trap one, and the quad
  // boundary just left of a zero one
  assign left_trap  = {is_trap[LANES-1:0], 1'b0};
  assign right_zero = {1'b1, is_zero[LANES:1]};

  always_comb begin
    first_root = 14'd0;
    last_root  = 14'd0;
    for (int k = 0; k <= LANES; k++) begin
      if (is_quad[k] && left_trap[k]) begin
        first_root = first_root | reach_up[k][13:0];
      end
      if (is_quad[k] && right_zero[k]) begin
        last_root = last_root | reach_up[k][13:0];
      end
    end
  end

  logic [LANES:0] s2_trap;
  logic [LANES:0] s2_zero;
  logic [13:0]   s2_first_root;
  logic [13:0]   s2_last_root;
  logic [15:0]   s2_sum;
  logic [21:0]   s2_slope;
  logic [9:0]    s2_height;
  logic [9:0]    s2_width_other;
  logic [19:0]   s2_height_width_other;
  logic [22:0]   s2_area_rate;

  always_ff @(posedge s2_clk) begin
    s2_trap               <= is_trap;
    s2_zero               <= is_zero;
    s2_first_root         <= first_root;
    s2_last_root          <= last_root;
    s2_sum                <= reach_high[15:0] + reach_low[15:0];
    s2_slope              <= {reach_high, 1'b0} - {8'd0, height, 4'd0};
    s2_height             <= height;
    s2_width_other        <= width_other;
    s2_height_width_other <= height_width_other;
    s2_area_rate          <= area_rate;
  end

  // ==========================================================================
  // Stage 3: exit sum, first factors
  // ==========================================================================

  // Only the last trap boundary needs the linear term, where the reach sum
  // u + v is at most 26112 and fits in 16 bits
  logic [3:0]    trap_count;
  logic [15:0]   exit_shift;

  always_comb begin
    trap_count = 4'd0;
    for (int k = 0; k <= LANES; k++) begin
      trap_count = trap_count + 4'(s2_trap[k]);
    end
  end

  assign exit_shift = 16'({s2_height, 5'd0} * 3'(trap_count - 4'd1));

  logic [LANES:0] s3_trap;
  logic [LANES:0] s3_zero;
  logic [13:0]   s3_first_root;
  logic [13:0]   s3_last_root;
  logic [23:0]   s3_first_scaled;
  logic [23:0]   s3_last_scaled;
  logic [15:0]   s3_exit_sum;
  logic [32:0]   s3_slope_low;
  logic [22:0]   s3_slope_high;
  logic [9:0]    s3_height;
  logic [19:0]   s3_height_width_other;
  logic [22:0]   s3_area_rate;

  always_ff @(posedge s3_clk) begin
    s3_trap               <= s2_trap;
    s3_zero               <= s2_zero;
    s3_first_root         <= s2_first_root;
    s3_last_root          <= s2_last_root;
    s3_first_scaled       <= 24'(s2_first_root * s2_width_other);
    s3_last_scaled        <= 24'(s2_last_root * s2_width_other);
    s3_exit_sum           <= s2_sum - exit_shift;
    s3_slope_low          <= 33'($signed(s2_slope) * $signed({1'b0, s2_height_width_other[9:0]}));
    s3_slope_high         <= 23'($signed(s2_slope) * $signed({1'b0, s2_height_width_other[19:10]}));
    s3_height             <= s2_height;
    s3_height_width_other <= s2_height_width_other;
    s3_area_rate          <= s2_area_rate;
  end

  // ==========================================================================
  // Stage 4: half products
  // ==========================================================================

  // Each long product is split by the halves of one factor and summed in the
  // next stage, because a whole product does not fit in one cycle
  logic [LANES:0] s4_trap;
  logic [LANES:0] s4_zero;
  logic [35:0]   s4_first_low;
  logic [28:0]   s4_first_high;
  logic [35:0]   s4_last_low;
  logic [28:0]   s4_last_high;
  logic [30:0]   s4_exit_low;
  logic [28:0]   s4_exit_high;
  logic [32:0]   s4_slope;
  logic [27:0]   s4_step;

  always_ff @(posedge s4_clk) begin
    s4_trap       <= s3_trap;
    s4_zero       <= s3_zero;
    s4_first_low  <= 36'(s3_first_scaled * s3_first_root[6:0]);
    s4_first_high <= 29'(s3_first_scaled * s3_first_root[13:7]);
    s4_last_low   <= 36'(s3_last_scaled * s3_last_root[6:0]);
    s4_last_high  <= 29'(s3_last_scaled * s3_last_root[13:7]);
    s4_exit_low   <= 31'(s3_area_rate * s3_exit_sum[7:0]);
    s4_exit_high  <= 29'(s3_area_rate * s3_exit_sum[15:8]);
    s4_slope      <= s3_slope_low + {s3_slope_high[22:0], 10'd0};
    s4_step       <= 28'(s3_height * s3_height_width_other);
  end

  // ==========================================================================
  // Stage 5: scaled terms
  // ==========================================================================

  always_ff @(posedge s5_clk) begin
    trap        <= s4_trap;
    zero        <= s4_zero;
    first_value <= s4_first_low + {s4_first_high, 7'd0};
    last_value  <= s4_last_low + {s4_last_high, 7'd0};
    exit_value  <= {6'd0, s4_exit_low} + {s4_exit_high, 8'd0};
    slope_value <= {s4_slope, 4'd0};
    step_value  <= {s4_step, 9'd0};
  end

endmodule
