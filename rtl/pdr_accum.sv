// ============================================================================
// pdr_accum.sv  Dose plane accumulator and plane hand-over
// ============================================================================

module pdr_accum (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  output logic        plane_ready,
  output logic        plane_id,
  input  logic        tile_start,
  input  logic [5:0]  plane_gain,
  input  logic        upd_valid,
  input  logic        upd_plane,
  input  logic [7:0]  upd_addr,
  input  logic [63:0] upd_cov,
  input  logic        upd_last,

  output logic        plane_full,
  input  logic        blur_ren,
  input  logic [7:0]  blur_raddr,
  input  logic        plane_release,
  output logic        blur_rvalid,
  output logic [63:0] blur_rdata,
  output logic [5:0]  blur_gain
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  // Plane roles
  logic              fill_plane_q;
  logic              finish_plane_q;
  logic              blur_plane_q;
  logic [1:0]        busy_q;
  logic [1:0]        full_q;
  logic              ready_q;
  logic              full_out_q;
  logic              fill_plane_next;
  logic              finish_plane_next;
  logic              blur_plane_next;
  logic [1:0]        busy_next;
  logic [1:0]        full_next;

  // Macro pins, indexed {plane, address bit 7}
  logic [3:0]        read_en_q;
  logic [1:0][7:0]   read_addr_q;
  logic [3:0]        write_en_q;
  logic              write_valid_q;
  logic              write_plane_q;
  logic [7:0]        write_addr_q;
  logic [63:0]       write_data_q;
  logic [3:0][63:0]  macro_rdata;
  logic [3:0]        upd_macro;
  logic [3:0]        blur_macro;
  logic [1:0]        upd_to_plane;

  // Written-word maps
  logic [1:0][255:0] written;
  logic [1:0]        plane_written_q;
  logic [1:0]        clear_plane;
  logic [1:0]        mark_plane;

  // A0
  logic              stage0_valid;
  logic              stage0_last;
  logic              stage0_plane;
  logic [7:0]        stage0_addr;
  logic [63:0]       stage0_cov;
  logic [4:1]        hit;

  // A1
  logic              stage1_valid;
  logic              stage1_last;
  logic              stage1_plane;
  logic [7:0]        stage1_addr;
  logic [63:0]       stage1_cov;
  logic              stage1_from_loop;
  logic              stage1_from_acc;
  logic              stage1_from_write;
  logic              stage1_from_previous;
  logic              stage1_from_memory;
  logic [3:0]        memory_select;
  logic [63:0]       read_merge;
  logic [63:0]       rd_q;

  // A2
  logic              stage2_valid;
  logic              stage2_last;
  logic              stage2_plane;
  logic [7:0]        stage2_addr;
  logic [63:0]       stage2_cov;
  logic              stage2_from_loop;
  logic [63:0]       acc_next;
  logic [63:0]       acc_q;

  // A3
  logic              stage3_valid;
  logic              stage3_last;
  logic              stage3_plane;
  logic [7:0]        stage3_addr;
  logic [63:0]       previous_write_q;

  // Blur reads
  logic              blur0_valid;
  logic              blur0_plane;
  logic              blur0_half;
  logic              blur1_valid;
  logic              blur1_plane;
  logic              blur1_half;
  logic [3:0]        blur_select;
  logic [63:0]       blur_merge;
  logic              blur_rvalid_q;
  logic [63:0]       blur_rdata_q;

  // Gated clocks
  logic              update_clk;
  logic              stage0_clk;
  logic              stage1_clk;
  logic              stage2_clk;
  logic              stage3_clk;
  logic              write_clk;
  logic              read_port_enable;
  logic              read_port_clk;
  logic              blur_data_clk;
  logic              gain_clk;

  // ==========================================================================
  // Plane roles
  // ==========================================================================

  // A plane is claimed by tile_start, marked full by its last update and freed
  // by the blur's release. Because planes strictly alternate, the raster side,
  // the drain and the blur each keep a plane pointer of their own.
  always_comb begin
    fill_plane_next   = fill_plane_q ^ tile_start;
    finish_plane_next = finish_plane_q ^ stage3_last;
    blur_plane_next   = blur_plane_q ^ plane_release;
    busy_next         = busy_q;
    full_next         = full_q;

    if (tile_start) begin
      busy_next[fill_plane_q] = 1'b1;
    end

    if (stage3_last) begin
      full_next[finish_plane_q] = 1'b1;
    end

    if (plane_release) begin
      busy_next[blur_plane_q] = 1'b0;
      full_next[blur_plane_q] = 1'b0;
    end
  end

  // The full flag rises one cycle before the last write. The blur's first read
  // then reaches the macro in the cycle after that write.
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_plane_q   <= 1'b0;
      finish_plane_q <= 1'b0;
      blur_plane_q   <= 1'b0;
      busy_q         <= 2'b00;
      full_q         <= 2'b00;
      ready_q        <= 1'b0;
      full_out_q     <= 1'b0;
    end else begin
      fill_plane_q   <= fill_plane_next;
      finish_plane_q <= finish_plane_next;
      blur_plane_q   <= blur_plane_next;
      busy_q         <= busy_next;
      full_q         <= full_next;
      ready_q        <= !busy_next[fill_plane_next];
      full_out_q     <= full_next[blur_plane_next];
    end
  end

  assign plane_ready = ready_q;
  assign plane_id    = fill_plane_q;
  assign plane_full  = full_out_q;

  // Gain of each plane's tile
  logic [5:0] gain_q [2];

  pdr_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (rst | tile_start),
    .test_enable (test_mode),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    if (tile_start) begin
      gain_q[fill_plane_q] <= plane_gain;
    end
  end

  assign blur_gain = gain_q[blur_plane_q];

  // ==========================================================================
  // Read port registers
  // ==========================================================================

  assign upd_macro    = upd_valid ? (4'b0001 << {upd_plane, upd_addr[7]}) : 4'b0000;
  assign blur_macro   = blur_ren ? (4'b0001 << {blur_plane_q, blur_raddr[7]}) : 4'b0000;
  assign upd_to_plane = upd_valid ? (2'b01 << upd_plane) : 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_en_q <= 4'b0000;
    end else begin
      read_en_q <= upd_macro | blur_macro;
    end
  end

  // The blur reads only while plane_full is high, so that and upd_valid cover
  // every read issue
  assign read_port_enable = rst | upd_valid | full_out_q;

  pdr_clock_gate u_read_port_gate (
    .clk         (clk),
    .enable      (read_port_enable),
    .test_enable (test_mode),
    .gated_clk   (read_port_clk)
  );

  // Read address per plane
  always_ff @(posedge read_port_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (upd_to_plane[p]) begin
        read_addr_q[p] <= upd_addr;
      end else begin
        read_addr_q[p] <= blur_raddr;
      end
    end
  end

  // ==========================================================================
  // Written-word maps
  // ==========================================================================

  assign clear_plane = tile_start ? (2'b01 << fill_plane_q) : 2'b00;
  assign mark_plane  = stage0_valid ? (2'b01 << stage0_plane) : 2'b00;

  // A word is marked when its read issues. Any read within the write depth
  // takes the bypass, so the early mark never exposes a stale macro word.
  // Each quarter of a plane's map has its own clock gate, open for a clear of
  // the plane or a mark in that quarter.
  for (genvar q = 0; q < 8; q++) begin : g_written
    localparam int PLANE   = q / 4;
    localparam int QUARTER = q % 4;

    logic        mark;
    logic        map_enable;
    logic        map_clk;
    logic [63:0] written_q;

    assign mark       = mark_plane[PLANE] & (stage0_addr[7:6] == 2'(QUARTER));
    assign map_enable = rst | clear_plane[PLANE] | mark;

    pdr_clock_gate u_map_gate (
      .clk         (clk),
      .enable      (map_enable),
      .test_enable (test_mode),
      .gated_clk   (map_clk)
    );

    always_ff @(posedge map_clk) begin
      if (rst || clear_plane[PLANE]) begin
        written_q <= '0;
      end else if (mark) begin
        written_q[stage0_addr[5:0]] <= 1'b1;
      end
    end

    assign written[PLANE][64*QUARTER +: 64] = written_q;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      plane_written_q[p] <= written[p][read_addr_q[p]];
    end
  end

  // ==========================================================================
  // A0: read issue and bypass compare
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      stage0_valid <= 1'b0;
      stage0_last  <= 1'b0;
    end else begin
      stage0_valid <= upd_valid;
      stage0_last  <= upd_last;
    end
  end

  // Stage registers below load only with a valid update, because every
  // reader qualifies them with the valid of their stage
  pdr_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (rst | upd_valid),
    .test_enable (test_mode),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    stage0_plane <= upd_plane;
    stage0_addr  <= upd_addr;
    stage0_cov   <= upd_cov;
  end

  // Update at distance k, now in stage k
  always_comb begin
    hit[1] = stage1_valid && stage1_plane == stage0_plane && stage1_addr == stage0_addr;
    hit[2] = stage2_valid && stage2_plane == stage0_plane && stage2_addr == stage0_addr;
    hit[3] = stage3_valid && stage3_plane == stage0_plane && stage3_addr == stage0_addr;
    hit[4] = write_valid_q && write_plane_q == stage0_plane && write_addr_q == stage0_addr;
  end

  // ==========================================================================
  // A1: read data and early bypass
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage1_last  <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
      stage1_last  <= stage0_last;
    end
  end

  pdr_clock_gate u_stage0_gate (
    .clk         (clk),
    .enable      (rst | stage0_valid),
    .test_enable (test_mode),
    .gated_clk   (stage0_clk)
  );

  // Bypass select, newest first
  always_ff @(posedge stage0_clk) begin
    stage1_plane         <= stage0_plane;
    stage1_addr          <= stage0_addr;
    stage1_cov           <= stage0_cov;
    stage1_from_loop     <= hit[1];
    stage1_from_acc      <= hit[2];
    stage1_from_write    <= !hit[2] && hit[3];
    stage1_from_previous <= !hit[2] && !hit[3] && hit[4];
    stage1_from_memory   <= !hit[2] && !hit[3] && !hit[4];
  end

  // Distances 2 to 4 are settled here. The loop below sees only distance 1.
  always_comb begin
    memory_select = 4'b0000;
    if (stage1_from_memory && plane_written_q[stage1_plane]) begin
      memory_select = 4'b0001 << {stage1_plane, stage1_addr[7]};
    end

    read_merge = ({64{stage1_from_acc}} & acc_q)
               | ({64{stage1_from_write}} & write_data_q)
               | ({64{stage1_from_previous}} & previous_write_q);

    for (int m = 0; m < 4; m++) begin
      read_merge = read_merge | ({64{memory_select[m]}} & macro_rdata[m]);
    end
  end

  pdr_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (rst | stage1_valid),
    .test_enable (test_mode),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    rd_q <= read_merge;
  end

  // ==========================================================================
  // A2: accumulate loop
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
      stage2_last  <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_last  <= stage1_last;
    end
  end

  always_ff @(posedge stage1_clk) begin
    stage2_plane     <= stage1_plane;
    stage2_addr      <= stage1_addr;
    stage2_cov       <= stage1_cov;
    stage2_from_loop <= stage1_from_loop;
  end

  // Saturating add per pixel
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [7:0] source;
      logic [8:0] sum;

      source = stage2_from_loop ? acc_q[8*i +: 8] : rd_q[8*i +: 8];
      sum    = {1'b0, source} + {1'b0, stage2_cov[8*i +: 8]};
      acc_next[8*i +: 8] = sum[8] ? 8'hFF : sum[7:0];
    end
  end

  pdr_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (rst | stage2_valid),
    .test_enable (test_mode),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    acc_q <= acc_next;
  end

  // ==========================================================================
  // A3: write port registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid  <= 1'b0;
      stage3_last   <= 1'b0;
      write_valid_q <= 1'b0;
      write_en_q    <= 4'b0000;
    end else begin
      stage3_valid  <= stage2_valid;
      stage3_last   <= stage2_last;
      write_valid_q <= stage3_valid;
      write_en_q    <= stage3_valid ? (4'b0001 << {stage3_plane, stage3_addr[7]}) : 4'b0000;
    end
  end

  always_ff @(posedge stage2_clk) begin
    stage3_plane <= stage2_plane;
    stage3_addr  <= stage2_addr;
  end

  pdr_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (rst | stage3_valid),
    .test_enable (test_mode),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    write_plane_q <= stage3_plane;
    write_addr_q  <= stage3_addr;
    write_data_q  <= acc_q;
  end

  pdr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (rst | write_valid_q),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    previous_write_q <= write_data_q;
  end

  // ==========================================================================
  // Plane macros
  // ==========================================================================

  pdr_rf_1r1w u_plane0_lower (
    .clk   (clk),
    .ren   (read_en_q[0]),
    .raddr (read_addr_q[0][6:0]),
    .rdata (macro_rdata[0]),
    .wen   (write_en_q[0]),
    .waddr (write_addr_q[6:0]),
    .wdata (write_data_q),
    .wmask ({64{1'b1}})
  );

  pdr_rf_1r1w u_plane0_upper (
    .clk   (clk),
    .ren   (read_en_q[1]),
    .raddr (read_addr_q[0][6:0]),
    .rdata (macro_rdata[1]),
    .wen   (write_en_q[1]),
    .waddr (write_addr_q[6:0]),
    .wdata (write_data_q),
    .wmask ({64{1'b1}})
  );

  pdr_rf_1r1w u_plane1_lower (
    .clk   (clk),
    .ren   (read_en_q[2]),
    .raddr (read_addr_q[1][6:0]),
    .rdata (macro_rdata[2]),
    .wen   (write_en_q[2]),
    .waddr (write_addr_q[6:0]),
    .wdata (write_data_q),
    .wmask ({64{1'b1}})
  );

  pdr_rf_1r1w u_plane1_upper (
    .clk   (clk),
    .ren   (read_en_q[3]),
    .raddr (read_addr_q[1][6:0]),
    .rdata (macro_rdata[3]),
    .wen   (write_en_q[3]),
    .waddr (write_addr_q[6:0]),
    .wdata (write_data_q),
    .wmask ({64{1'b1}})
  );

  // ==========================================================================
  // Blur read data
  // ==========================================================================

  // Each read carries its own plane, because the blur pointer moves on with the
  // release of the last read.
  always_ff @(posedge clk) begin
    if (rst) begin
      blur0_valid   <= 1'b0;
      blur1_valid   <= 1'b0;
      blur_rvalid_q <= 1'b0;
    end else begin
      blur0_valid   <= blur_ren;
      blur1_valid   <= blur0_valid;
      blur_rvalid_q <= blur1_valid;
    end
  end

  always_ff @(posedge read_port_clk) begin
    blur0_plane <= blur_plane_q;
    blur0_half  <= blur_raddr[7];
  end

  always_ff @(posedge clk) begin
    blur1_plane <= blur0_plane;
    blur1_half  <= blur0_half;
  end

  always_comb begin
    blur_select = 4'b0000;
    if (blur1_valid && plane_written_q[blur1_plane]) begin
      blur_select = 4'b0001 << {blur1_plane, blur1_half};
    end

    blur_merge = '0;
    for (int m = 0; m < 4; m++) begin
      blur_merge = blur_merge | ({64{blur_select[m]}} & macro_rdata[m]);
    end
  end

  pdr_clock_gate u_blur_data_gate (
    .clk         (clk),
    .enable      (rst | blur1_valid),
    .test_enable (test_mode),
    .gated_clk   (blur_data_clk)
  );

  always_ff @(posedge blur_data_clk) begin
    blur_rdata_q <= blur_merge;
  end

  assign blur_rvalid = blur_rvalid_q;
  assign blur_rdata  = blur_rdata_q;

  // ==========================================================================
  // Hand-over checks
  // ==========================================================================

  property start_on_free_plane;
    @(posedge clk) disable iff (rst)
      tile_start |-> plane_ready;
  endproperty

  property update_on_open_plane;
    @(posedge clk) disable iff (rst)
      upd_valid |-> !full_q[upd_plane];
  endproperty

  property blur_on_full_plane;
    @(posedge clk) disable iff (rst)
      blur_ren |-> full_q[blur_plane_q] && !(upd_valid && upd_plane == blur_plane_q);
  endproperty

  assert property (start_on_free_plane);
  assert property (update_on_open_plane);
  assert property (blur_on_full_plane);

endmodule
