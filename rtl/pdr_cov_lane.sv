// ============================================================================
// pdr_cov_lane.sv  Exact coverage of one pixel, rounded
// ============================================================================

module pdr_cov_lane #(
  parameter int INDEX = 0
) (
  input  logic          clk,

  input  logic          left_trap,
  input  logic          left_next_trap,
  input  logic          left_zero,
  input  logic          left_next_zero,
  input  logic [35:0]   left_first_value,
  input  logic [35:0]   left_last_value,
  input  logic [36:0]   left_exit_value,
  input  logic [36:0]   left_slope_value,
  input  logic [36:0]   left_step_value,

  input  logic          right_trap,
  input  logic          right_next_trap,
  input  logic          right_zero,
  input  logic          right_next_zero,
  input  logic [35:0]   right_first_value,
  input  logic [35:0]   right_last_value,
  input  logic [36:0]   right_exit_value,
  input  logic [36:0]   right_slope_value,
  input  logic [36:0]   right_step_value,

  input  logic [36:0]   full_value,
  input  logic [27:0]   half_denominator,
  input  logic [28:0]   divide_denominator_a,
  input  logic [28:0]   divide_denominator_b,
  input  logic [28:0]   divide_denominator_c,
  input  logic [28:0]   divide_denominator_d,
  input  logic [30:0]   divide_triple_a,
  input  logic [30:0]   divide_triple_b,
  input  logic [30:0]   divide_triple_c,
  input  logic [30:0]   divide_triple_d,

  output logic [7:0]    coverage
);

  // All sums are taken modulo 2^37. The area times D never exceeds 256 D < 2^37,
  // so the wrapped intermediate terms cancel exactly.

  // INDEX times the step value, as two shifted terms that join the adder tree
  localparam int  STEP_A_SHIFT = (INDEX == 7) ? 3 : (INDEX >= 4) ? 2 : (INDEX >= 2) ? 1 : 0;
  localparam bit  STEP_A_USE   = INDEX != 0;
  localparam int  STEP_B_SHIFT = (INDEX == 6) ? 1 : 0;
  localparam bit  STEP_B_USE   = (INDEX == 3) || (INDEX == 5) || (INDEX == 6) || (INDEX == 7);
  localparam bit  STEP_B_MINUS = INDEX == 7;

  // ==========================================================================
  // Stage 6: area numerator plus half the denominator
  // ==========================================================================

  logic [36:0]   left_enter;
  logic [36:0]   left_leave;
  logic [36:0]   left_step_a;
  logic [36:0]   left_step_b;
  logic [36:0]   right_enter;
  logic [36:0]   right_leave;
  logic [36:0]   right_step_a;
  logic [36:0]   right_step_b;
  logic          left_quads;
  logic          right_quads;

  // Pixel cases per edge: both boundaries trap (full), trap then quad or zero
  // (exit), both quad, quad then zero (last), both zero
  always_comb begin
    left_enter = 37'd0;
    if (left_next_trap) begin
      left_enter = full_value;
    end else if (left_trap) begin
      left_enter = left_exit_value;
    end else if (!left_next_zero) begin
      left_enter = left_slope_value;
    end else if (!left_zero) begin
      left_enter = {1'b0, left_last_value};
    end
  end

  always_comb begin
    right_enter = 37'd0;
    if (right_next_trap) begin
      right_enter = full_value;
    end else if (right_trap) begin
      right_enter = right_exit_value;
    end else if (!right_next_zero) begin
      right_enter = right_slope_value;
    end else if (!right_zero) begin
      right_enter = {1'b0, right_last_value};
    end
  end

  assign left_quads  = !left_trap & !left_next_zero;
  assign right_quads = !right_trap & !right_next_zero;

  assign left_leave   = (left_trap & !left_next_trap & !left_next_zero) ? {1'b0, left_first_value} : 37'd0;
  assign right_leave  = (right_trap & !right_next_trap & !right_next_zero) ? {1'b0, right_first_value} : 37'd0;
  assign left_step_a  = (STEP_A_USE && left_quads) ? (left_step_value << STEP_A_SHIFT) : 37'd0;
  assign left_step_b  = (STEP_B_USE && left_quads) ? (left_step_value << STEP_B_SHIFT) : 37'd0;
  assign right_step_a = (STEP_A_USE && right_quads) ? (right_step_value << STEP_A_SHIFT) : 37'd0;
  assign right_step_b = (STEP_B_USE && right_quads) ? (right_step_value << STEP_B_SHIFT) : 37'd0;

  logic [36:0]   numerator;

  always_comb begin
    if (STEP_B_MINUS) begin
      numerator = right_enter - right_leave - right_step_a + right_step_b
                - left_enter + left_leave + left_step_a - left_step_b
                + {9'd0, half_denominator};
    end else begin
      numerator = right_enter - right_leave - right_step_a - right_step_b
                - left_enter + left_leave + left_step_a + left_step_b
                + {9'd0, half_denominator};
    end
  end

  logic [36:0]   s6_remainder;

  always_ff @(posedge clk) begin
    s6_remainder <= numerator;
  end

  // ==========================================================================
  // Restoring division, two quotient bits per stage
  // ==========================================================================

  // Quotient bits j and j-1 come from one compare against D, 2D and 3D. Before
  // the step the remainder is below 2^(j+1) D, so the remainder shifted right by
  // j-1 fits in 31 bits.
  function automatic logic [38:0] divide_pair(input logic [36:0] remainder, input logic [28:0] divisor,
                                              input logic [30:0] triple, input int j);
    logic [30:0] upper;
    logic [31:0] trial_one;
    logic [31:0] trial_two;
    logic [31:0] trial_three;
    logic [30:0] kept;
    logic [1:0]  digit;
    upper       = 31'(remainder >> (j - 1));
    trial_one   = {1'b0, upper} - {3'b0, divisor};
    trial_two   = {1'b0, upper} - {2'b0, divisor, 1'b0};
    trial_three = {1'b0, upper} - {1'b0, triple};
    if (!trial_three[31]) begin
      digit = 2'd3;
      kept  = trial_three[30:0];
    end else if (!trial_two[31]) begin
      digit = 2'd2;
      kept  = trial_two[30:0];
    end else if (!trial_one[31]) begin
      digit = 2'd1;
      kept  = trial_one[30:0];
    end else begin
      digit = 2'd0;
      kept  = upper;
    end
    divide_pair = {digit, (remainder & ((37'd1 << (j - 1)) - 37'd1)) | (37'(kept) << (j - 1))};
  endfunction

  // A quotient of 256 clamps to 255 anyway, so bit 8 only needs a compare
  logic          saturate;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [38:0]   pair_a;
  logic [38:0]   pair_b;
  logic [38:0]   pair_c;
  logic [38:0]   pair_d;
  /* verilator lint_on UNUSEDSIGNAL */

  assign saturate = s6_remainder[36:8] >= divide_denominator_a;
  assign pair_a   = divide_pair(s6_remainder, divide_denominator_a, divide_triple_a, 7);

  logic [34:0]   s7_remainder;
  logic [1:0]    s7_quotient;
  logic          s7_saturate;

  always_ff @(posedge clk) begin
    s7_remainder <= pair_a[34:0];
    s7_quotient  <= pair_a[38:37];
    s7_saturate  <= saturate;
  end

  assign pair_b = divide_pair({2'd0, s7_remainder}, divide_denominator_b, divide_triple_b, 5);

  logic [32:0]   s8_remainder;
  logic [3:0]    s8_quotient;
  logic          s8_saturate;

  always_ff @(posedge clk) begin
    s8_remainder <= pair_b[32:0];
    s8_quotient  <= {s7_quotient, pair_b[38:37]};
    s8_saturate  <= s7_saturate;
  end

  assign pair_c = divide_pair({4'd0, s8_remainder}, divide_denominator_c, divide_triple_c, 3);

  logic [30:0]   s9_remainder;
  logic [5:0]    s9_quotient;
  logic          s9_saturate;

  always_ff @(posedge clk) begin
    s9_remainder <= pair_c[30:0];
    s9_quotient  <= {s8_quotient, pair_c[38:37]};
    s9_saturate  <= s8_saturate;
  end

  assign pair_d = divide_pair({6'd0, s9_remainder}, divide_denominator_d, divide_triple_d, 1);

  // ==========================================================================
  // Clamp
  // ==========================================================================

  always_ff @(posedge clk) begin
    coverage <= s9_saturate ? 8'hFF : {s9_quotient, pair_d[38:37]};
  end

endmodule
