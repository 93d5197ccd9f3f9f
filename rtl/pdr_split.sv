// ============================================================================
// pdr_split.sv  Fault-map lookup and dose split over passes
// ============================================================================

module pdr_split (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_mode,

  input  logic          pix_valid,
  output logic          pix_ready,
  input  logic [31:0]   pix_data,

  input  logic          fm_req,
  input  logic          fm_we,
  input  logic [7:0]    fm_addr,
  input  logic [31:0]   fm_wdata,
  output logic          fm_ack,
  output logic [31:0]   fm_rdata,

  output logic [2:0]    ev_clamped,
  output logic [2:0]    ev_lost,
  output logic          st_parity,

  output logic          split_clk,
  input  logic          transpose_busy,
  output logic          pass_valid,
  input  logic          pass_ready,
  output logic [111:0]  pass_data
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic          gate_enable;

  logic          in_valid;
  logic [31:0]   in_data;
  logic [1:0]    in_tag;
  logic          skid_valid;
  logic [31:0]   skid_data;
  logic [1:0]    skid_tag;
  logic          pix_accept;
  logic          in_free;
  logic          in_advance;

  logic [7:0]    position;
  logic          tile_parity;
  logic          word_read;
  logic          word_read_q;
  logic          word_slot_q;
  logic [31:0]   word_hold [2];

  logic          fm_busy;
  logic          fm_issue;
  logic          fm_issue_q;
  logic          map_ce;
  logic          map_we;
  logic [7:0]    map_addr;
  logic [31:0]   map_rdata;

  logic          s1_valid;
  logic          s1_ready;
  logic          s1_advance;
  logic [1:0]    s1_tag;
  logic [31:0]   s1_dose;
  logic [31:0]   s1_word;

  logic          s2_valid;
  logic          s2_ready;
  logic          s2_advance;
  logic [31:0]   s2_dose;
  logic [6:0]    s2_third      [4];
  logic [1:0]    s2_third_rest [4];
  logic [15:0]   s2_fault;

  logic          s3_valid;
  logic          s3_ready;
  logic          s3_advance;
  logic [6:0]    s3_quotient  [4];
  logic [1:0]    s3_remainder [4];
  logic [3:0]    s3_good      [4];
  logic [3:0]    s3_clamped;
  logic [3:0]    s3_lost;

  logic          out_ready;

  logic [6:0]    third        [4];
  logic [1:0]    third_rest   [4];
  logic [6:0]    quotient     [4];
  logic [1:0]    remainder    [4];
  logic [3:0]    good         [4];
  logic [3:0]    clamped;
  logic [3:0]    lost;
  logic [6:0]    share        [4][4];

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  // The transposer in the reorder stage runs on this gated clock as well, so its
  // busy flag keeps the gate open while it still holds beats.
  assign gate_enable = rst
                     | pix_valid
                     | ~pix_ready
                     | in_valid
                     | s1_valid
                     | s2_valid
                     | s3_valid
                     | pass_valid
                     | transpose_busy
                     | fm_req
                     | fm_busy;

  pdr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (split_clk)
  );

  // ==========================================================================
  // Input register with skid entry
  // ==========================================================================

  assign pix_accept = pix_valid & pix_ready;
  assign in_free    = ~in_valid | s1_ready;
  assign in_advance = in_valid & s1_ready;

  always_ff @(posedge split_clk) begin
    if (rst) begin
      in_valid   <= 1'b0;
      skid_valid <= 1'b0;
      pix_ready  <= 1'b0;
    end else if (in_free) begin
      in_valid   <= skid_valid | pix_accept;
      skid_valid <= 1'b0;
      pix_ready  <= 1'b1;
    end else begin
      skid_valid <= skid_valid | pix_accept;
      pix_ready  <= ~(skid_valid | pix_accept);
    end
  end

  // Tag bit 0 marks an odd transfer and bit 1 selects its hold word
  always_ff @(posedge split_clk) begin
    if (in_free) begin
      in_data <= skid_valid ? skid_data : pix_data;
      in_tag  <= skid_valid ? skid_tag : position[1:0];
    end
    if (pix_accept) begin
      skid_data <= pix_data;
      skid_tag  <= position[1:0];
    end
  end

  // ==========================================================================
  // Tile position and parity
  // ==========================================================================

  // position is {y, k} of the next transfer from the blur
  always_ff @(posedge split_clk) begin
    if (rst) begin
      position    <= 8'd0;
      tile_parity <= 1'b0;
      st_parity   <= 1'b0;
    end else if (pix_accept) begin
      position <= position + 8'd1;
      if (position == 8'd255) begin
        tile_parity <= ~tile_parity;
      end
      if (position == 8'd0) begin
        st_parity <= ~st_parity;
      end
    end
  end

  // ==========================================================================
  // Fault map port
  // ==========================================================================

  // An even transfer reads the word of its 8 pixels as it is accepted, so the
  // read does not wait on the stall chain. The input, skid and stage 1
  // registers can hold transfers of two words, so two hold registers are used.
  assign word_read = pix_accept & ~position[0];

  // Register access takes a cycle without a pixel read. Pixel reads come at
  // most every other cycle, so a request waits no more than one cycle.
  assign fm_issue = fm_req & ~fm_busy & ~word_read & ~rst;

  assign map_ce   = word_read | fm_issue;
  assign map_we   = fm_issue & fm_we;
  assign map_addr = word_read ? {tile_parity, position[7:1]} : fm_addr;

  pdr_sram_256x32 u_fault_map (
    .clk   (clk),
    .ce    (map_ce),
    .we    (map_we),
    .addr  (map_addr),
    .wdata (fm_wdata),
    .rdata (map_rdata)
  );

  // fm_busy stays set until the request is withdrawn, so a request that is
  // still high in the acknowledge cycle is not served twice.
  always_ff @(posedge split_clk) begin
    if (rst) begin
      fm_busy     <= 1'b0;
      fm_issue_q  <= 1'b0;
      fm_ack      <= 1'b0;
      word_read_q <= 1'b0;
    end else begin
      fm_busy     <= fm_issue | (fm_busy & fm_req);
      fm_issue_q  <= fm_issue;
      fm_ack      <= fm_issue_q;
      word_read_q <= word_read;
    end
  end

  // A hold-word write left over from before a reset would overwrite a word
  // that no transfer has asked for
  property no_hold_write_after_reset;
    @(posedge split_clk) $past(rst) |-> !word_read_q;
  endproperty

  assert property (no_hold_write_after_reset);

  always_ff @(posedge split_clk) begin
    if (word_read) begin
      word_slot_q <= position[1];
    end
    if (fm_issue_q & ~fm_we) begin
      fm_rdata <= map_rdata;
    end
    if (word_read_q) begin
      word_hold[word_slot_q] <= map_rdata;
    end
  end

  // ==========================================================================
  // Stage 1: fault bits and division by 3
  // ==========================================================================

  assign s1_ready   = ~s1_valid | s2_ready;
  assign s1_advance = s1_valid & s2_ready;

  always_ff @(posedge split_clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else if (s1_ready) begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge split_clk) begin
    if (in_advance) begin
      s1_dose <= in_data;
      s1_tag  <= in_tag;
    end
  end

  assign s1_word = word_hold[s1_tag[1]];

  for (genvar i = 0; i < 4; i++) begin : g_third
    logic [7:0] dose;
    logic [3:0] pair_sum;

    assign dose = s1_dose[8*i +: 8];

    // dose / 3 as (dose * 171) >> 9, exact for every 8-bit dose
    assign third[i] = 7'(({8'd0, dose} * 16'd171) >> 9);

    // dose mod 3 from the sum of its bit pairs, because 4 mod 3 is 1
    assign pair_sum = 4'(dose[1:0]) + 4'(dose[3:2]) + 4'(dose[5:4]) + 4'(dose[7:6]);

    always_comb begin
      case (pair_sum)
        4'd1, 4'd4, 4'd7, 4'd10: third_rest[i] = 2'd1;
        4'd2, 4'd5, 4'd8, 4'd11: third_rest[i] = 2'd2;
        default:                 third_rest[i] = 2'd0;
      endcase
    end
  end

  // ==========================================================================
  // Stage 2: good passes, quotient and remainder
  // ==========================================================================

  assign s2_ready   = ~s2_valid | s3_ready;
  assign s2_advance = s2_valid & s3_ready;

  always_ff @(posedge split_clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else if (s2_ready) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge split_clk) begin
    if (s1_advance) begin
      s2_dose       <= s1_dose;
      s2_third      <= third;
      s2_third_rest <= third_rest;
      s2_fault      <= s1_tag[0] ? s1_word[31:16] : s1_word[15:0];
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_divide
    logic [7:0] dose;
    logic [2:0] count;

    assign dose    = s2_dose[8*i +: 8];
    assign good[i] = ~s2_fault[4*i +: 4];
    assign count   = 3'($countones(good[i]));

    // The quotient needs 7 bits except where the pixel clamps
    always_comb begin
      case (count)
        3'd1:    quotient[i] = dose[6:0];
        3'd2:    quotient[i] = dose[7:1];
        3'd3:    quotient[i] = s2_third[i];
        3'd4:    quotient[i] = {1'b0, dose[7:2]};
        default: quotient[i] = 7'd0;
      endcase
      case (count)
        3'd2:    remainder[i] = {1'b0, dose[0]};
        3'd3:    remainder[i] = s2_third_rest[i];
        3'd4:    remainder[i] = dose[1:0];
        default: remainder[i] = 2'd0;
      endcase
    end

    // Only one good pass with a dose of 128 or more, or two with 255, give a
    // share above 127. Every good pass of such a pixel is then 127 and exactly
    // one of them counts as clamped.
    assign clamped[i] = ((count == 3'd1) & dose[7]) | ((count == 3'd2) & (dose == 8'd255));
    assign lost[i]    = (count == 3'd0) & (dose != 8'd0);
  end

  // ==========================================================================
  // Stage 3: pass values
  // ==========================================================================

  assign s3_ready   = ~s3_valid | out_ready;
  assign s3_advance = s3_valid & out_ready;

  always_ff @(posedge split_clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else if (s3_ready) begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge split_clk) begin
    if (s2_advance) begin
      s3_quotient  <= quotient;
      s3_remainder <= remainder;
      s3_good      <= good;
      s3_clamped   <= clamped;
      s3_lost      <= lost;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_share
    logic [1:0] rank [4];

    // Good passes ahead of each pass
    assign rank[0] = 2'd0;
    assign rank[1] = {1'b0, s3_good[i][0]};
    assign rank[2] = 2'($countones(s3_good[i][1:0]));
    assign rank[3] = 2'($countones(s3_good[i][2:0]));

    for (genvar p = 0; p < 4; p++) begin : g_pass
      always_comb begin
        if (~s3_good[i][p]) begin
          share[p][i] = 7'd0;
        end else if (s3_clamped[i]) begin
          share[p][i] = 7'd127;
        end else begin
          share[p][i] = s3_quotient[i] + {6'd0, rank[p] < s3_remainder[i]};
        end
      end
    end
  end

  // ==========================================================================
  // Output register and event counts
  // ==========================================================================

  assign out_ready = ~pass_valid | pass_ready;

  always_ff @(posedge split_clk) begin
    if (rst) begin
      pass_valid <= 1'b0;
      ev_clamped <= 3'd0;
      ev_lost    <= 3'd0;
    end else begin
      if (out_ready) begin
        pass_valid <= s3_valid;
      end
      ev_clamped <= s3_advance ? 3'($countones(s3_clamped)) : 3'd0;
      ev_lost    <= s3_advance ? 3'($countones(s3_lost)) : 3'd0;
    end
  end

  // Lane p holds pass p of the four pixels, pixel i at bits 7i+6:7i
  always_ff @(posedge split_clk) begin
    if (s3_advance) begin
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < 4; i++) begin
          pass_data[28*p + 7*i +: 7] <= share[p][i];
        end
      end
    end
  end

endmodule
