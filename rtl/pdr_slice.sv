// ============================================================================
// pdr_slice.sv  Pixel-dose rasterizer slice, top level
// ============================================================================

module pdr_slice #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fig_valid,
  input  logic [63:0]  fig_data,
  output logic         fig_ready,
  output logic         link_valid,
  output logic [127:0] link_data,
  input  logic         link_credit,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  // Chains are stitched after placement
  assign scan_out = 9'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic reg_rst_sync_n;
  logic rst;
  logic reg_rst;

  pdr_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  pdr_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_rst_sync_n)
  );

  assign rst     = !core_rst_n;
  assign reg_rst = !reg_rst_sync_n;

  // ==========================================================================
  // Figure input and figure buffer
  // ==========================================================================

  logic        fig_wr_valid;
  logic        fig_wr_ready;
  logic        fig_wr_store;
  logic        fig_wr_last;
  logic [63:0] fig_wr_data;
  logic [5:0]  fig_wr_gain;
  logic [5:0]  cfg_gain;
  logic        ev_tile_in;
  logic        ev_dropped;
  logic        ev_malformed;

  pdr_fig_in u_fig_in (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .fig_valid    (fig_valid),
    .fig_data     (fig_data),
    .fig_ready    (fig_ready),
    .cfg_gain     (cfg_gain),
    .wr_valid     (fig_wr_valid),
    .wr_ready     (fig_wr_ready),
    .wr_store     (fig_wr_store),
    .wr_last      (fig_wr_last),
    .wr_data      (fig_wr_data),
    .wr_gain      (fig_wr_gain),
    .ev_tile_in   (ev_tile_in),
    .ev_dropped   (ev_dropped),
    .ev_malformed (ev_malformed)
  );

  logic        tile_valid;
  logic [8:0]  tile_count;
  logic [5:0]  tile_gain;
  logic        rec_rd_en;
  logic [7:0]  rec_rd_index;
  logic [63:0] rec_rd_data;
  logic        tile_done;

  pdr_fig_buf u_fig_buf (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .wr_valid     (fig_wr_valid),
    .wr_ready     (fig_wr_ready),
    .wr_store     (fig_wr_store),
    .wr_last      (fig_wr_last),
    .wr_data      (fig_wr_data),
    .wr_gain      (fig_wr_gain),
    .tile_valid   (tile_valid),
    .tile_count   (tile_count),
    .tile_gain    (tile_gain),
    .rec_rd_en    (rec_rd_en),
    .rec_rd_index (rec_rd_index),
    .rec_rd_data  (rec_rd_data),
    .tile_done    (tile_done)
  );

  // ==========================================================================
  // Rasterizer
  // ==========================================================================

  logic        plane_ready;
  logic        plane_id;
  logic        tile_start;
  logic [5:0]  plane_gain;
  logic        upd_valid;
  logic        upd_plane;
  logic [7:0]  upd_addr;
  logic [63:0] upd_cov;
  logic        upd_last;

  pdr_raster #(
    .LANES (LANES)
  ) u_raster (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .tile_valid   (tile_valid),
    .tile_count   (tile_count),
    .tile_gain    (tile_gain),
    .rec_rd_en    (rec_rd_en),
    .rec_rd_index (rec_rd_index),
    .rec_rd_data  (rec_rd_data),
    .tile_done    (tile_done),
    .plane_ready  (plane_ready),
    .plane_id     (plane_id),
    .tile_start   (tile_start),
    .plane_gain   (plane_gain),
    .upd_valid    (upd_valid),
    .upd_plane    (upd_plane),
    .upd_addr     (upd_addr),
    .upd_cov      (upd_cov),
    .upd_last     (upd_last)
  );

  // ==========================================================================
  // Accumulator and blur
  // ==========================================================================

  logic        plane_full;
  logic        blur_ren;
  logic [7:0]  blur_raddr;
  logic        plane_release;
  logic        blur_rvalid;
  logic [63:0] blur_rdata;
  logic [5:0]  blur_gain;
  logic        pix_valid;
  logic        pix_ready;
  logic [31:0] pix_data;

  pdr_accum u_accum (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .plane_ready   (plane_ready),
    .plane_id      (plane_id),
    .tile_start    (tile_start),
    .plane_gain    (plane_gain),
    .upd_valid     (upd_valid),
    .upd_plane     (upd_plane),
    .upd_addr      (upd_addr),
    .upd_cov       (upd_cov),
    .upd_last      (upd_last),
    .plane_full    (plane_full),
    .blur_ren      (blur_ren),
    .blur_raddr    (blur_raddr),
    .plane_release (plane_release),
    .blur_rvalid   (blur_rvalid),
    .blur_rdata    (blur_rdata),
    .blur_gain     (blur_gain)
  );

  pdr_blur u_blur (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .blur_gain     (blur_gain),
    .plane_full    (plane_full),
    .blur_ren      (blur_ren),
    .blur_raddr    (blur_raddr),
    .plane_release (plane_release),
    .blur_rvalid   (blur_rvalid),
    .blur_rdata    (blur_rdata),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data)
  );

  // ==========================================================================
  // Splitter and reorder
  // ==========================================================================

  logic         fm_req;
  logic         fm_we;
  logic [7:0]   fm_addr;
  logic [31:0]  fm_wdata;
  logic         fm_ack;
  logic [31:0]  fm_rdata;
  logic [2:0]   ev_clamped;
  logic [2:0]   ev_lost;
  logic         st_parity;
  logic         split_clk;
  logic         transpose_busy;
  logic         pass_valid;
  logic         pass_ready;
  logic [111:0] pass_data;
  logic [3:0]   st_credits;
  logic         ev_tile_out;

  pdr_split u_split (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_data       (pix_data),
    .fm_req         (fm_req),
    .fm_we          (fm_we),
    .fm_addr        (fm_addr),
    .fm_wdata       (fm_wdata),
    .fm_ack         (fm_ack),
    .fm_rdata       (fm_rdata),
    .ev_clamped     (ev_clamped),
    .ev_lost        (ev_lost),
    .st_parity      (st_parity),
    .split_clk      (split_clk),
    .transpose_busy (transpose_busy),
    .pass_valid     (pass_valid),
    .pass_ready     (pass_ready),
    .pass_data      (pass_data)
  );

  pdr_reorder u_reorder (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .transpose_clk  (split_clk),
    .pass_valid     (pass_valid),
    .pass_ready     (pass_ready),
    .pass_data      (pass_data),
    .transpose_busy (transpose_busy),
    .link_valid     (link_valid),
    .link_data      (link_data),
    .link_credit    (link_credit),
    .st_credits     (st_credits),
    .ev_tile_out    (ev_tile_out)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  pdr_regs u_regs (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .reg_clk      (reg_clk),
    .reg_rst      (reg_rst),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .cfg_gain     (cfg_gain),
    .ev_tile_in   (ev_tile_in),
    .ev_dropped   (ev_dropped),
    .ev_malformed (ev_malformed),
    .ev_clamped   (ev_clamped),
    .ev_lost      (ev_lost),
    .ev_tile_out  (ev_tile_out),
    .st_credits   (st_credits),
    .st_parity    (st_parity),
    .fm_req       (fm_req),
    .fm_we        (fm_we),
    .fm_addr      (fm_addr),
    .fm_wdata     (fm_wdata),
    .fm_ack       (fm_ack),
    .fm_rdata     (fm_rdata)
  );

endmodule
