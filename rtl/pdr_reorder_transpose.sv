// ============================================================================
// pdr_reorder_transpose.sv  Pass-value transposer, four transfers to four beats
// ============================================================================

module pdr_reorder_transpose (
  input  logic          clk,
  input  logic          rst,

  input  logic          pass_valid,
  output logic          pass_ready,
  input  logic [111:0]  pass_data,

  output logic          beat_valid,
  input  logic          beat_ready,
  output logic [7:0]    beat_addr,
  output logic [127:0]  beat_data,

  output logic          busy
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // One 4 x 4 array of 28-bit slots is filled and drained in place. A block is
  // written by rows and read by columns, the next by columns and read by rows,
  // so every slot is read out before the following block overwrites it.
  logic [27:0]   slot [4][4];

  logic [1:0]    fill_index;
  logic [5:0]    fill_group;
  logic          by_column;
  logic          fill_free;
  logic          fill_take;
  logic          fill_done;

  logic          drain_valid;
  logic [1:0]    drain_index;
  logic [5:0]    drain_group;
  logic          drain_take;
  logic          drain_done;

  logic [27:0]   lane    [4];
  logic [27:0]   element [4];

  // ==========================================================================
  // Fill and drain control
  // ==========================================================================

  // A slot row or column is free once its beat of the older block has been
  // taken, which may happen in the same cycle.
  assign fill_free  = ~drain_valid | (drain_index != fill_index) | drain_take;
  assign fill_take  = pass_valid & fill_free;
  assign fill_done  = fill_take & (fill_index == 2'd3);
  assign pass_ready = fill_free;

  assign drain_take = drain_valid & beat_ready;
  assign drain_done = drain_take & (drain_index == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_index  <= 2'd0;
      fill_group  <= 6'd0;
      by_column   <= 1'b0;
      drain_valid <= 1'b0;
      drain_index <= 2'd0;
    end else begin
      if (fill_take) begin
        fill_index <= fill_index + 2'd1;
      end
      if (fill_done) begin
        fill_group <= fill_group + 6'd1;
        by_column  <= ~by_column;
      end
      if (drain_take) begin
        drain_index <= drain_index + 2'd1;
      end
      drain_valid <= fill_done | (drain_valid & ~drain_done);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_done) begin
      drain_group <= fill_group;
    end
  end

  assign busy = drain_valid | (fill_index != 2'd0);

  // ==========================================================================
  // Slot array
  // ==========================================================================

  for (genvar p = 0; p < 4; p++) begin : g_lane
    assign lane[p] = pass_data[28*p +: 28];
  end

  for (genvar r = 0; r < 4; r++) begin : g_row
    for (genvar c = 0; c < 4; c++) begin : g_column
      logic write;

      assign write = fill_take & (by_column ? (fill_index == c) : (fill_index == r));

      always_ff @(posedge clk) begin
        if (write) begin
          slot[r][c] <= by_column ? lane[r] : lane[c];
        end
      end
    end
  end

  // ==========================================================================
  // Beat assembly
  // ==========================================================================

  // Element e is quad e of the 16 pixels in the pass given by drain_index
  for (genvar e = 0; e < 4; e++) begin : g_element
    assign element[e] = by_column ? slot[e][drain_index] : slot[drain_index][e];

    for (genvar i = 0; i < 4; i++) begin : g_byte
      assign beat_data[32*e + 8*i +: 8] = {1'b0, element[e][7*i +: 7]};
    end
  end

  assign beat_valid = drain_valid;
  assign beat_addr  = {drain_index, drain_group};

endmodule
