// ============================================================================
// pdr_fig_buf.sv  Double figure buffer between link and rasterizer
// ============================================================================

module pdr_fig_buf (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic        wr_store,
  input  logic        wr_last,
  input  logic [63:0] wr_data,
  input  logic [5:0]  wr_gain,
  output logic        tile_valid,
  output logic [8:0]  tile_count,
  output logic [5:0]  tile_gain,
  input  logic        rec_rd_en,
  input  logic [7:0]  rec_rd_index,
  output logic [63:0] rec_rd_data,
  input  logic        tile_done
);

  // ==========================================================================
  // Buffer state
  // ==========================================================================

  logic       fill_sel_q;
  logic [8:0] fill_count_q;
  logic       read_sel_q;
  logic [1:0] full_q;
  logic [8:0] count_q [2];
  logic [5:0] gain_q [2];
  logic       close_q;
  logic       close_sel_q;
  logic       release_now;
  logic       accept;
  logic       write_enable;
  logic       write_clk;

  // A tile_done frees its buffer for a write in the same cycle. The write reaches
  // the macro one cycle later, after the last read that tile_done covers.
  assign release_now = tile_done & full_q[read_sel_q];
  assign wr_ready    = !full_q[fill_sel_q] | (release_now & (read_sel_q == fill_sel_q));
  assign accept      = wr_valid & wr_ready;

  // Every register of the write side but close_q changes only with an offered
  // record, so one gate on wr_valid serves them
  assign write_enable = rst | wr_valid;

  pdr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      close_q <= 1'b0;
    end else begin
      close_q <= accept & wr_last;
    end
  end

  always_ff @(posedge write_clk) begin
    if (rst) begin
      fill_sel_q   <= 1'b0;
      fill_count_q <= 9'd0;
    end else if (accept && wr_last) begin
      fill_sel_q   <= !fill_sel_q;
      fill_count_q <= 9'd0;
    end else if (accept && wr_store) begin
      fill_count_q <= fill_count_q + 9'd1;
    end
  end

  always_ff @(posedge write_clk) begin
    close_sel_q <= fill_sel_q;
    if (accept && wr_last) begin
      count_q[fill_sel_q] <= fill_count_q + {8'd0, wr_store};
      gain_q[fill_sel_q]  <= wr_gain;
    end
  end

  // The tile is marked full one cycle after its last write is issued, so that the
  // rasterizer never reads the word that the macro is still writing
  always_ff @(posedge clk) begin
    if (rst) begin
      full_q     <= 2'b00;
      read_sel_q <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (close_q && close_sel_q == 1'(i)) begin
          full_q[i] <= 1'b1;
        end else if (release_now && read_sel_q == 1'(i)) begin
          full_q[i] <= 1'b0;
        end
      end
      if (release_now) begin
        read_sel_q <= !read_sel_q;
      end
    end
  end

  assign tile_valid = full_q[read_sel_q];
  assign tile_count = count_q[read_sel_q];
  assign tile_gain  = gain_q[read_sel_q];

  // ==========================================================================
  // Write register
  // ==========================================================================

  logic        write_en_q;
  logic        write_sel_q;
  logic [7:0]  write_addr_q;
  logic [63:0] write_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_en_q <= 1'b0;
    end else begin
      write_en_q <= accept & wr_store;
    end
  end

  // A write left over from before a reset would land in a bank that the reset
  // has emptied
  property no_write_after_reset;
    @(posedge clk) $past(rst) |-> !write_en_q;
  endproperty

  assert property (no_write_after_reset);

  always_ff @(posedge write_clk) begin
    write_sel_q  <= fill_sel_q;
    write_addr_q <= fill_count_q[7:0];
    write_data_q <= wr_data;
  end

  // ==========================================================================
  // Figure SRAMs
  // ==========================================================================

  logic [63:0] macro_rdata [2];
  logic        data_sel_q;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       write_hit;
    logic       read_hit;
    logic [7:0] addr;

    assign write_hit = write_en_q & (write_sel_q == 1'(b));
    assign read_hit  = rec_rd_en & (read_sel_q == 1'(b)) & full_q[b];
    assign addr      = write_hit ? write_addr_q : rec_rd_index;

    pdr_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (write_hit | read_hit),
      .we    (write_hit),
      .addr  (addr),
      .wdata (write_data_q),
      .rdata (macro_rdata[b])
    );
  end

  // read_sel_q can move with tile_done, so the bank of a read is kept for its data
  always_ff @(posedge clk) begin
    data_sel_q <= read_sel_q;
  end

  assign rec_rd_data = macro_rdata[data_sel_q];

endmodule
