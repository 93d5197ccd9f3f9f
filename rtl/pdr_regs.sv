// ============================================================================
// pdr_regs.sv  Register port, clock crossing and register map
// ============================================================================

module pdr_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_req,
  input  logic        reg_we,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic [5:0]  cfg_gain,
  input  logic        ev_tile_in,
  input  logic        ev_dropped,
  input  logic        ev_malformed,
  input  logic [2:0]  ev_clamped,
  input  logic [2:0]  ev_lost,
  input  logic        ev_tile_out,
  input  logic [3:0]  st_credits,
  input  logic        st_parity,
  output logic        fm_req,
  output logic        fm_we,
  output logic [7:0]  fm_addr,
  output logic [31:0] fm_wdata,
  input  logic        fm_ack,
  input  logic [31:0] fm_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5044_5201;

  localparam logic [5:0] INDEX_ID            = 6'h00;
  localparam logic [5:0] INDEX_CONTROL       = 6'h01;
  localparam logic [5:0] INDEX_STATUS        = 6'h02;
  localparam logic [5:0] INDEX_GAIN          = 6'h03;
  localparam logic [5:0] INDEX_TILES_IN      = 6'h04;
  localparam logic [5:0] INDEX_TILES_OUT     = 6'h05;
  localparam logic [5:0] INDEX_FIG_DROPPED   = 6'h06;
  localparam logic [5:0] INDEX_FIG_MALFORMED = 6'h07;
  localparam logic [5:0] INDEX_CLAMPED       = 6'h08;
  localparam logic [5:0] INDEX_LOST          = 6'h09;

  logic        req_level_q;
  logic        req_seen;
  logic        ack_level_q;
  logic        ack_seen;
  logic        held_we_q;
  logic [13:0] held_addr_q;
  logic [31:0] held_wdata_q;
  logic [31:0] read_word_q;

  // ==========================================================================
  // Register-port side (reg_clk)
  // ==========================================================================

  logic req_pin_q;
  logic start;
  logic finish;
  logic answer_enable;
  logic answer_clk;
  logic held_clk;

  assign start  = req_pin_q & !req_level_q & !reg_ack & !ack_seen;
  assign finish = req_level_q & ack_seen & !reg_ack;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      req_pin_q   <= 1'b0;
      req_level_q <= 1'b0;
      reg_ack     <= 1'b0;
    end else begin
      req_pin_q <= reg_req;

      if (start) begin
        req_level_q <= 1'b1;
      end else if (reg_ack && !req_pin_q) begin
        req_level_q <= 1'b0;
      end

      if (finish) begin
        reg_ack <= 1'b1;
      end else if (!req_level_q && !ack_seen) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Read data, clocked once per access
  assign answer_enable = reg_rst | finish;

  pdr_clock_gate u_answer_gate (
    .clk         (reg_clk),
    .enable      (answer_enable),
    .test_enable (test_mode),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (reg_rst) begin
      reg_rdata <= 32'd0;
    end else if (finish && !held_we_q) begin
      reg_rdata <= read_word_q;
    end
  end

  // Held for the clk side until the access is done
  pdr_clock_gate u_held_gate (
    .clk         (reg_clk),
    .enable      (reg_rst | start),
    .test_enable (test_mode),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (start) begin
      held_we_q    <= reg_we;
      held_addr_q  <= reg_addr[15:2];
      held_wdata_q <= reg_wdata;
    end
  end

  pdr_sync u_ack_sync (
    .clk (reg_clk),
    .d   (ack_level_q),
    .q   (ack_seen)
  );

  // ==========================================================================
  // Core side handshake (clk)
  // ==========================================================================

  logic       busy_q;
  logic       begin_access;
  logic       map_hit;
  logic       reg_access;
  logic       map_begin;
  logic       map_done;
  logic [5:0] index;

  pdr_sync u_req_sync (
    .clk (clk),
    .d   (req_level_q),
    .q   (req_seen)
  );

  assign map_hit      = (held_addr_q[13:8] == 6'b000100);
  assign index        = held_addr_q[5:0];
  assign begin_access = req_seen & !ack_level_q & !busy_q & !rst;
  assign reg_access   = begin_access & !map_hit;
  assign map_begin    = begin_access & map_hit;
  assign map_done     = busy_q & fm_ack;

  // The core reset keeps the acknowledge level until the request falls, so that
  // reg_ack keeps the four-phase order whatever the phase of the reset. A fault-map
  // access that ends after a register-port reset dropped its request is not
  // acknowledged, so no late acknowledge can meet the next request.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q      <= 1'b0;
      ack_level_q <= ack_level_q & req_seen;
    end else begin
      if (map_begin) begin
        busy_q <= 1'b1;
      end else if (map_done) begin
        busy_q <= 1'b0;
      end

      if (reg_access) begin
        ack_level_q <= 1'b1;
      end else if (map_done) begin
        ack_level_q <= req_seen;
      end else if (!req_seen) begin
        ack_level_q <= 1'b0;
      end
    end
  end

  assign fm_req = busy_q;

  // ==========================================================================
  // Event registers
  // ==========================================================================

  logic       tile_in_q;
  logic       tile_out_q;
  logic       dropped_q;
  logic       malformed_q;
  logic [2:0] clamped_q;
  logic [2:0] lost_q;
  logic       any_event;
  logic       event_enable;
  logic       event_clk;

  // Open for an incoming event and for the edge that clears it again
  assign event_enable = rst
                      | ev_tile_in
                      | ev_tile_out
                      | ev_dropped
                      | ev_malformed
                      | (ev_clamped != 3'd0)
                      | (ev_lost != 3'd0)
                      | any_event;

  pdr_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (event_enable),
    .test_enable (test_mode),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (rst) begin
      tile_in_q   <= 1'b0;
      tile_out_q  <= 1'b0;
      dropped_q   <= 1'b0;
      malformed_q <= 1'b0;
      clamped_q   <= 3'd0;
      lost_q      <= 3'd0;
    end else begin
      tile_in_q   <= ev_tile_in;
      tile_out_q  <= ev_tile_out;
      dropped_q   <= ev_dropped;
      malformed_q <= ev_malformed;
      clamped_q   <= ev_clamped;
      lost_q      <= ev_lost;
    end
  end

  assign any_event = tile_in_q | tile_out_q | dropped_q | malformed_q | (clamped_q != 3'd0) | (lost_q != 3'd0);

  // ==========================================================================
  // Gated configuration and counters
  // ==========================================================================

  logic gated_clk;

  pdr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (any_event | reg_access | map_begin | map_done | rst),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  logic        write_gain;
  logic        clear;
  logic [5:0]  gain_q;
  logic [31:0] tiles_in_q;
  logic [31:0] tiles_out_q;
  logic [31:0] dropped_count_q;
  logic [31:0] malformed_count_q;
  logic [31:0] clamped_count_q;
  logic [31:0] lost_count_q;

  assign write_gain = reg_access & held_we_q & (held_addr_q[13:6] == 8'd0) & (index == INDEX_GAIN);
  assign clear      = reg_access & held_we_q & (held_addr_q[13:6] == 8'd0) & (index == INDEX_CONTROL) & held_wdata_q[0];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      gain_q <= 6'd0;
    end else if (write_gain) begin
      gain_q <= held_wdata_q[5:0];
    end
  end

  assign cfg_gain = gain_q;

  // Increments in the clearing cycle are lost
  always_ff @(posedge gated_clk) begin
    if (rst || clear) begin
      tiles_in_q        <= 32'd0;
      tiles_out_q       <= 32'd0;
      dropped_count_q   <= 32'd0;
      malformed_count_q <= 32'd0;
      clamped_count_q   <= 32'd0;
      lost_count_q      <= 32'd0;
    end else begin
      tiles_in_q        <= tiles_in_q        + {31'd0, tile_in_q};
      tiles_out_q       <= tiles_out_q       + {31'd0, tile_out_q};
      dropped_count_q   <= dropped_count_q   + {31'd0, dropped_q};
      malformed_count_q <= malformed_count_q + {31'd0, malformed_q};
      clamped_count_q   <= clamped_count_q   + {29'd0, clamped_q};
      lost_count_q      <= lost_count_q      + {29'd0, lost_q};
    end
  end

  // ==========================================================================
  // Read data and fault-map request
  // ==========================================================================

  logic [31:0] register_word;

  always_comb begin
    register_word = 32'd0;
    if (held_addr_q[13:6] == 8'd0) begin
      case (index)
        INDEX_ID:            register_word = ID_VALUE;
        INDEX_STATUS:        register_word = {27'd0, st_parity, st_credits};
        INDEX_GAIN:          register_word = {26'd0, gain_q};
        INDEX_TILES_IN:      register_word = tiles_in_q;
        INDEX_TILES_OUT:     register_word = tiles_out_q;
        INDEX_FIG_DROPPED:   register_word = dropped_count_q;
        INDEX_FIG_MALFORMED: register_word = malformed_count_q;
        INDEX_CLAMPED:       register_word = clamped_count_q;
        INDEX_LOST:          register_word = lost_count_q;
        default:             register_word = 32'd0;
      endcase
    end
  end

  // Copy the fault-map fields into clk registers at the start of the access, so
  // that the crossing ends in this block and a register-port reset cannot move
  // them while fm_req waits
  always_ff @(posedge gated_clk) begin
    if (reg_access && !held_we_q) begin
      read_word_q <= register_word;
    end else if (map_done && !fm_we) begin
      read_word_q <= fm_rdata;
    end

    if (map_begin) begin
      fm_we    <= held_we_q;
      fm_addr  <= held_addr_q[7:0];
      fm_wdata <= held_wdata_q;
    end
  end

endmodule
