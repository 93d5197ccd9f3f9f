// ============================================================================
// pdr_fig_in.sv  Figure link input, record checks and tile framing
// ============================================================================

module pdr_fig_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        fig_valid,
  input  logic [63:0] fig_data,
  output logic        fig_ready,
  input  logic [5:0]  cfg_gain,
  output logic        wr_valid,
  input  logic        wr_ready,
  output logic        wr_store,
  output logic        wr_last,
  output logic [63:0] wr_data,
  output logic [5:0]  wr_gain,
  output logic        ev_tile_in,
  output logic        ev_dropped,
  output logic        ev_malformed
);

  localparam logic [9:0] COORD_MAX = 10'd544;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic        pin_valid_q;
  logic        pin_ready_q;
  logic [63:0] pin_data_q;
  logic        ready_q;
  logic        arrived;
  logic        pin_enable;
  logic        pin_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid_q <= 1'b0;
      pin_ready_q <= 1'b0;
    end else begin
      pin_valid_q <= fig_valid;
      pin_ready_q <= ready_q;
    end
  end

  // The data register loads only for a record that will arrive. fig_valid
  // reaches the gate straight from its pin.
  assign pin_enable = fig_valid & ready_q;

  pdr_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (pin_enable),
    .test_enable (test_mode),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data_q <= fig_data;
  end

  // pin_ready_q is fig_ready as the source saw it in the sampled cycle
  assign arrived   = pin_valid_q & pin_ready_q;
  assign fig_ready = ready_q;

  // ==========================================================================
  // Record clock gates
  // ==========================================================================

  // The first skid entry and the tile gain move only with an arrival or with
  // the second entry moving up. The index moves only with a record at the head.
  logic [1:0] skid_count_q;
  logic       head_valid;
  logic       record_enable;
  logic       record_clk;
  logic       index_enable;
  logic       index_clk;

  assign head_valid    = (skid_count_q != 2'd0) | arrived;
  assign record_enable = rst | arrived | skid_count_q[1];
  assign index_enable  = rst | head_valid;

  pdr_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_enable),
    .test_enable (test_mode),
    .gated_clk   (record_clk)
  );

  pdr_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (index_enable),
    .test_enable (test_mode),
    .gated_clk   (index_clk)
  );

  // ==========================================================================
  // Tile gain
  // ==========================================================================

  // A tile keeps the gain that was set when its record 0 arrived, however long
  // it waits behind earlier tiles. Records carry no first-of-tile mark, so
  // record 0 is the first arrival after a reset or after a last record.
  logic       record_zero_q;
  logic [5:0] tile_gain_q;
  logic [5:0] arrive_gain;

  assign arrive_gain = record_zero_q ? cfg_gain : tile_gain_q;

  always_ff @(posedge record_clk) begin
    if (rst) begin
      record_zero_q <= 1'b1;
    end else if (arrived) begin
      record_zero_q <= pin_data_q[60];
    end
  end

  always_ff @(posedge record_clk) begin
    if (arrived) begin
      tile_gain_q <= arrive_gain;
    end
  end

  // ==========================================================================
  // Skid register
  // ==========================================================================

  logic [1:0]  skid_count_next;
  logic [63:0] skid_first_q;
  logic [63:0] skid_second_q;
  logic [5:0]  skid_first_gain_q;
  logic [5:0]  skid_second_gain_q;
  logic [63:0] head;
  logic [5:0]  head_gain;
  logic        take;
  logic        second_clk;

  assign head       = (skid_count_q != 2'd0) ? skid_first_q : pin_data_q;
  assign head_gain  = (skid_count_q != 2'd0) ? skid_first_gain_q : arrive_gain;
  assign take       = head_valid & wr_ready;

  assign skid_count_next = skid_count_q + {1'b0, arrived} - {1'b0, take};

  // Oldest record first
  always_ff @(posedge record_clk) begin
    if (take) begin
      skid_first_q      <= (skid_count_q == 2'd2) ? skid_second_q : pin_data_q;
      skid_first_gain_q <= (skid_count_q == 2'd2) ? skid_second_gain_q : arrive_gain;
    end else if (skid_count_q == 2'd0) begin
      skid_first_q      <= pin_data_q;
      skid_first_gain_q <= arrive_gain;
    end
  end

  // The second entry fills only from an arrival behind a waiting record
  pdr_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (arrived),
    .test_enable (test_mode),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    if (!take && skid_count_q == 2'd1) begin
      skid_second_q      <= pin_data_q;
      skid_second_gain_q <= arrive_gain;
    end
  end

  // fig_ready is registered, so one record can still arrive after it falls and one
  // more sits in the pin register. Lower it early enough that both fit in the skid.
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count_q <= 2'd0;
      ready_q      <= 1'b0;
    end else begin
      skid_count_q <= skid_count_next;
      ready_q      <= ready_q ? (skid_count_next == 2'd0) : (skid_count_next <= 2'd1);
    end
  end

  // ==========================================================================
  // Record fields and checks
  // ==========================================================================

  logic [9:0] y_bottom;
  logic [9:0] y_top;
  logic [9:0] x_left_bottom;
  logic [9:0] x_right_bottom;
  logic [9:0] x_left_top;
  logic [9:0] x_right_top;
  logic       last;
  logic       empty;
  logic       out_of_plane;
  logic       malformed;

  assign y_bottom       = head[9:0];
  assign y_top          = head[19:10];
  assign x_left_bottom  = head[29:20];
  assign x_right_bottom = head[39:30];
  assign x_left_top     = head[49:40];
  assign x_right_top    = head[59:50];
  assign last           = head[60];
  assign empty          = head[61];

  assign out_of_plane = (y_bottom       > COORD_MAX)
                      | (y_top          > COORD_MAX)
                      | (x_left_bottom  > COORD_MAX)
                      | (x_right_bottom > COORD_MAX)
                      | (x_left_top     > COORD_MAX)
                      | (x_right_top    > COORD_MAX);

  assign malformed = out_of_plane
                   | (y_top <= y_bottom)
                   | (x_left_bottom > x_right_bottom)
                   | (x_left_top > x_right_top);

  // ==========================================================================
  // Record index within the tile
  // ==========================================================================

  // The index stops at 256, which marks every further record of the tile as dropped
  logic [8:0] index_q;
  logic       dropped;

  assign dropped = index_q[8];

  always_ff @(posedge index_clk) begin
    if (rst) begin
      index_q <= 9'd0;
    end else if (take) begin
      if (last) begin
        index_q <= 9'd0;
      end else if (!dropped) begin
        index_q <= index_q + 9'd1;
      end
    end
  end

  // ==========================================================================
  // Figure buffer write
  // ==========================================================================

  assign wr_valid = head_valid;
  assign wr_store = !dropped & !empty & !malformed;
  assign wr_last  = last;
  assign wr_data  = head;
  assign wr_gain  = head_gain;

  // ==========================================================================
  // Event pulses
  // ==========================================================================

  // A tile counts when its last record is accepted, even while that record
  // still waits in the skid for a free buffer

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_tile_in   <= 1'b0;
      ev_dropped   <= 1'b0;
      ev_malformed <= 1'b0;
    end else begin
      ev_tile_in   <= arrived & pin_data_q[60];
      ev_dropped   <= take & dropped;
      ev_malformed <= take & !dropped & !empty & malformed;
    end
  end

endmodule
