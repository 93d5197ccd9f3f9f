// ============================================================================
// pdr_slice_tb.sv  Self-checking top-level testbench of the slice
// ============================================================================

module pdr_slice_tb;

  import pdr_model_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  localparam int  WATCHDOG_CYCLES = 20000;
  localparam int  REG_TIMEOUT     = 400;
  localparam int  ERROR_LIMIT     = 20;
  localparam int  RESET_MINIMUM   = 3;
  localparam real RUN_LIMIT_NS    = 3.0e6;

  string test_name     = "figures";
  int    seed          = 1;
  real   clk_period    = 1.0;
  real   reg_period    = 10.0;
  real   reg_stretch   = 0.0;
  int    credit_return = 0;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic          clk         = 1'b0;
  logic          rst_n       = 1'b0;
  logic          fig_valid   = 1'b0;
  logic [63:0]   fig_data    = '0;
  wire           fig_ready;
  wire           link_valid;
  wire  [127:0]  link_data;
  logic          link_credit = 1'b0;
  logic          reg_clk     = 1'b0;
  logic          reg_rst_n   = 1'b0;
  logic          reg_req     = 1'b0;
  logic          reg_we      = 1'b0;
  logic [15:0]   reg_addr    = '0;
  logic [31:0]   reg_wdata   = '0;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;
  logic          scan_en     = 1'b0;
  logic          test_mode   = 1'b0;
  logic [8:0]    scan_in     = '0;
  wire  [8:0]    scan_out;

  pdr_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .fig_valid   (fig_valid),
    .fig_data    (fig_data),
    .fig_ready   (fig_ready),
    .link_valid  (link_valid),
    .link_data   (link_data),
    .link_credit (link_credit),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  typedef struct {
    realtime first_time;
    realtime done_time;
    int      clamped;
    int      lost;
  } tile_count_t;

  longint      cycle          = 0;
  longint      progress_cycle = 0;
  int          errors         = 0;
  bit          settings_ready = 0;
  bit          clk_armed      = 0;
  bit          reg_armed      = 0;
  logic [63:0] random_state   = 64'h9E37_79B9_7F4A_7C15;

  // Pin values decided at the rising edge and applied at the falling edge
  logic          drive_rst_n          = 1'b0;
  logic          drive_fig_valid      = 1'b0;
  logic [63:0]   drive_fig_data       = '0;
  logic          drive_link_credit    = 1'b0;

  // Figure source and framing
  record_t       fig_queue[$];
  int            fig_gap_percent      = 0;
  int            core_reset_request   = 0;
  int            reset_after_records  = 0;
  int            reset_after_length   = 6;
  int            reset_in_flow        = 0;
  bit            offer_in_reset       = 0;
  record_t       restart_records[$];
  int            core_reset_left      = 12;
  int            core_reset_edges     = 0;
  int            core_release_edges   = 0;
  pdr_tile_model building             = null;
  pdr_tile_model expected[$];
  int            tiles_since_reset    = 0;
  int            tiles_accepted       = 0;
  string         drain_what           = "the resets";

  // Expected counters and the times of their events
  longint  count_tiles_in   = 0;
  longint  count_tiles_out  = 0;
  longint  count_dropped    = 0;
  longint  count_malformed  = 0;
  longint  count_clamped    = 0;
  longint  count_lost       = 0;
  realtime times_tiles_in[$];
  realtime times_tiles_out[$];
  realtime times_dropped[$];
  realtime times_malformed[$];
  tile_count_t tile_counts[$];
  realtime     clear_request    = 0;
  realtime     clear_ack        = 0;

  // Link model
  int      return_min         = 8;
  int      return_max         = 8;
  int      stall_percent      = 0;
  int      stall_left         = 0;
  longint  credit_due[$];
  longint  last_due           = 0;
  int      rx_count           = 0;
  int      rx_peak            = 0;
  beat_t   rx_beats[$];
  beat_t   last_beat          = '0;
  bit      beat_seen          = 0;
  int      tiles_received     = 0;
  int      window_first_tile  = -1;
  int      window_last_tile   = -1;
  longint  window_first_cycle = 0;
  longint  window_last_cycle  = 0;
  longint  window_beats       = 0;

  // Configuration history
  register_write_t gain_writes[$];
  int              gain_used     = 0;
  bit              gain_distinct = 0;
  register_write_t fault_writes[FAULT_WORDS][$];
  logic [31:0]     fault_current[FAULT_WORDS];

  // Register port
  bit          reg_abort         = 0;
  realtime     ack_rise_time     = 0;
  int          reg_reset_edges   = 0;
  int          reg_release_edges = 0;
  int          reg_reset_recent  = 0;
  logic        previous_req      = 1'b0;
  logic        previous_ack      = 1'b0;
  logic [31:0] previous_rdata    = '0;
  bit          request_acked     = 0;
  int          ack_wait          = 0;
  int          ack_wait_peak     = 0;
  realtime     core_reset_seen   = 0;

  // Statistics
  int      bypass_hits[7]   = '{default: 0};
  int      boundary_hits    = 0;
  int      last_update_word = -1;
  int      class_count[string];
  int      good_pass_count[5];
  int      gain_open_tiles  = 0;
  int      gain_open_newer  = 0;
  int      gain_narrowed    = 0;
  int      fault_words_new  = 0;
  int      clamped_quads    = 0;
  int      lost_quads       = 0;

  // ==========================================================================
  // Bench procedures
  // ==========================================================================
  // Kept as static methods so that the simulator compiles each procedure once
  // instead of expanding it at every call.
  class bench;

    // ========================================================================
    // Utilities
    // ========================================================================
    // xorshift64, so that every simulator draws the same stimulus for a seed
    static function automatic int unsigned random_next();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[31:0];
    endfunction

    static function automatic int random_range(int low, int high);
      if (high <= low) return low;
      return low + int'(random_next() % (high - low + 1));
    endfunction

    static function automatic logic [31:0] random_word();
      return random_next();
    endfunction

    static function automatic void finish_run();
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL (%0d errors)", errors);
        $error("bench found %0d errors", errors);
      end
      $finish;
    endfunction

    static function automatic void report_error(string message);
      errors++;
      $display("ERROR %0.1f ns run %s: %s", $realtime, test_name, message);
      if (errors >= ERROR_LIMIT) begin
        finish_run();
      end
    endfunction

    // ========================================================================
    // Figure source, core reset and framing
    // ========================================================================
    static function automatic void present_record();
      if (fig_queue.size() > 0 && random_range(0, 99) >= fig_gap_percent) begin
        drive_fig_valid = 1'b1;
        drive_fig_data  = fig_queue[0];
      end else begin
        drive_fig_valid = 1'b0;
        drive_fig_data  = {random_word(), random_word()};
      end
    endfunction

    static function automatic void flush_core_state();
      if (!offer_in_reset) fig_queue.delete();
      foreach (restart_records[i]) fig_queue.push_back(restart_records[i]);
      restart_records.delete();
      building          = null;
      expected.delete();
      tiles_since_reset = 0;
      count_tiles_in    = 0;
      count_tiles_out   = 0;
      count_dropped     = 0;
      count_malformed   = 0;
      count_clamped     = 0;
      count_lost        = 0;
      times_tiles_in.delete();
      times_tiles_out.delete();
      times_dropped.delete();
      times_malformed.delete();
      tile_counts.delete();
      gain_writes.push_back('{32'd0, $realtime, $realtime});
      gain_used         = gain_writes.size() - 1;
      last_update_word  = -1;
    endfunction

    static function automatic void accept_record(record_t record);
      int           index;
      record_kind_e kind;
      if (building == null) begin
        building            = new();
        building.first_time = $realtime;
      end
      index = building.records.size();
      building.records.push_back(record);
      kind = classify(record, index);
      if (kind == KIND_DROPPED) begin
        count_dropped++;
        times_dropped.push_back($realtime);
      end
      if (kind == KIND_MALFORMED) begin
        count_malformed++;
        times_malformed.push_back($realtime);
      end

      if (record[60]) begin
        building.parity    = tiles_since_reset % 2;
        building.build();
        count_bypass(building);
        expected.push_back(building);
        building = null;
        tiles_since_reset++;
        tiles_accepted++;
        count_tiles_in++;
        times_tiles_in.push_back($realtime);
      end
    endfunction

    static function automatic void receive_beat(beat_t beat);
      longint due;
      progress_cycle = cycle;

      if (rx_count >= CREDITS) begin
        report_error($sformatf("receive buffer overflow: beat %0d of tile %0d arrived with %0d beats held",
                               rx_beats.size(), tiles_received, rx_count));
      end
      rx_count++;
      if (rx_count > rx_peak) rx_peak = rx_count;

      // Credit goes back return time cycles after the beat's cycle
      due = cycle + longint'(random_range(return_min, return_max)) - 1;
      if (due <= last_due) due = last_due + 1;
      last_due = due;
      credit_due.push_back(due);

      // Throughput window
      if (tiles_received >= window_first_tile && tiles_received <= window_last_tile) begin
        if (tiles_received == window_first_tile && rx_beats.size() == 0) window_first_cycle = cycle;
        window_last_cycle = cycle;
        window_beats++;
      end

      rx_beats.push_back(beat);
      if (rx_beats.size() == TILE_BEATS) begin
        if (expected.size() == 0) begin
          report_error($sformatf("tile of 256 beats arrived with no tile expected (%0d received)", tiles_received));
        end else begin
          check_tile(expected.pop_front(), rx_beats);
        end
        rx_beats.delete();
        tiles_received++;
        count_tiles_out++;
        times_tiles_out.push_back($realtime);
      end
    endfunction

    // ========================================================================
    // Tile check
    // ========================================================================
    // Index range of writes that a tile may use: from the last one acknowledged
    // before its first record to the last one requested before its last beat.
    static function automatic void write_range(ref register_write_t writes[$], input realtime first_time,
                                               output int low, output int high);
      low  = 0;
      high = 0;
      foreach (writes[i]) begin
        if (writes[i].ack_time >= 0 && writes[i].ack_time < first_time) low = i;
        if (writes[i].request_time < $realtime) high = i;
      end
      if (high < low) high = low;
    endfunction

    // A quad is the four pixels of one splitter transfer, x = 4 k to 4 k + 3
    static function automatic bit word_matches(pdr_tile_model tile, ref beat_t beats[$], input int y, input int group,
                                               input logic [31:0] fault_word, output int clamped, output int lost,
                                               output int full_clamped, output int full_lost);
      int quad_clamped;
      int quad_lost;
      clamped      = 0;
      lost         = 0;
      full_clamped = 0;
      full_lost    = 0;
      quad_clamped = 0;
      quad_lost    = 0;
      for (int x = 8 * group; x < 8 * group + 8; x++) begin
        int value[PASSES];
        int pixel_clamped;
        int pixel_lost;
        pdr_model::split_pixel(tile.blurred[y][x], fault_bits(fault_word, x), value, pixel_clamped, pixel_lost);
        clamped      += pixel_clamped;
        lost         += pixel_lost;
        quad_clamped += pixel_clamped;
        quad_lost    += pixel_lost;
        if (x % 4 == 3) begin
          if (quad_clamped == 4) full_clamped++;
          if (quad_lost == 4) full_lost++;
          quad_clamped = 0;
          quad_lost    = 0;
        end
        for (int pass = 0; pass < PASSES; pass++) begin
          if (beats[beat_index(pass, y, x)][8*beat_byte(x) +: 8] !== 8'(value[pass])) return 0;
        end
      end
      return 1;
    endfunction

    static function automatic bit tile_matches(pdr_tile_model tile, ref beat_t beats[$], input int gain,
                                               output int clamped, output int lost, output int newer,
                                               output int full_clamped, output int full_lost);
      clamped      = 0;
      lost         = 0;
      newer        = 0;
      full_clamped = 0;
      full_lost    = 0;
      tile.blur(gain);
      for (int word = 0; word < CORE_SIZE * 4; word++) begin
        int y;
        int group;
        int address;
        int low;
        int high;
        bit matched;
        y       = word / 4;
        group   = word % 4;
        address = fault_address(tile.parity, 8 * group, y);
        write_range(fault_writes[address], tile.first_time, low, high);
        matched = 0;
        for (int i = low; i <= high && !matched; i++) begin
          int word_clamped;
          int word_lost;
          int word_full_clamped;
          int word_full_lost;
          if (word_matches(tile, beats, y, group, fault_writes[address][i].value, word_clamped, word_lost,
                           word_full_clamped, word_full_lost)) begin
            matched       = 1;
            clamped      += word_clamped;
            lost         += word_lost;
            full_clamped += word_full_clamped;
            full_lost    += word_full_lost;
            if (i > low) newer++;
          end
        end
        if (!matched) return 0;
      end
      return 1;
    endfunction

    static function automatic void check_tile(pdr_tile_model tile, beat_t beats[$]);
      int alone;
      int first;
      int high;
      int clamped;
      int lost;
      int newer;
      int full_clamped;
      int full_lost;

      tile_gain_choices(gain_writes, tile.first_time, 0, alone, high);
      tile_gain_choices(gain_writes, tile.first_time, gain_used, first, high);
      if (high > alone) gain_open_tiles++;
      if (first > alone) gain_narrowed++;
      for (int g = first; g <= high; g++) begin
        if (g > first && gain_writes[g].value == gain_writes[g-1].value) continue;
        if (tile_matches(tile, beats, int'(gain_writes[g].value), clamped, lost, newer, full_clamped, full_lost)) begin
          if (g > first) gain_open_newer++;
          if (gain_distinct) check_gain_distinct(tile, beats, int'(gain_writes[g].value));
          fault_words_new += newer;
          gain_used        = g;
          count_clamped   += longint'(clamped);
          count_lost      += longint'(lost);
          clamped_quads   += full_clamped;
          lost_quads      += full_lost;
          tile_counts.push_back('{tile.first_time, $realtime, clamped, lost});
          return;
        end
      end
      if (first > alone) begin
        $display("  tile %0d had record 0 during a GAIN write, and the tile before already took a newer write", tiles_received);
      end
      report_mismatch(tile, beats, first, high);
    endfunction

    // A tile that would also match another gain of the run proves nothing about its own
    static function automatic void check_gain_distinct(pdr_tile_model tile, ref beat_t beats[$], input int gain);
      int clamped;
      int lost;
      int newer;
      int full_clamped;
      int full_lost;
      int tried[int];
      foreach (gain_writes[i]) begin
        int other;
        other = int'(gain_writes[i].value);
        if (other == gain || tried.exists(other)) continue;
        tried[other] = 1;
        if (tile_matches(tile, beats, other, clamped, lost, newer, full_clamped, full_lost)) begin
          report_error($sformatf("tile %0d matches gain %0d as well as its own gain %0d", tiles_received, other, gain));
        end
      end
      tile.blur(gain);
    endfunction

    // First differing bytes against the oldest allowed fault map, under the
    // allowed gain that explains most of the tile
    static function automatic void report_mismatch(pdr_tile_model tile, beat_t beats[$], int first, int last);
      logic [31:0] fault_map[FAULT_WORDS];
      beat_t       want[TILE_BEATS];
      int          clamped;
      int          lost;
      int          wrong;
      int          fewest;
      int          gain;
      int          low;
      int          high;

      foreach (fault_map[address]) begin
        write_range(fault_writes[address], tile.first_time, low, high);
        fault_map[address] = fault_writes[address][low].value;
      end
      fewest = TILE_BEATS * 16 + 1;
      gain   = int'(gain_writes[first].value);
      for (int g = first; g <= last; g++) begin
        tile.blur(int'(gain_writes[g].value));
        tile.beats(fault_map, want, clamped, lost);
        wrong = 0;
        foreach (want[j]) begin
          for (int i = 0; i < 16; i++) begin
            if (beats[j][8*i +: 8] !== want[j][8*i +: 8]) wrong++;
          end
        end
        if (wrong < fewest) begin
          fewest = wrong;
          gain   = int'(gain_writes[g].value);
        end
      end
      // Gains of the run that the tile does match, outside the allowed writes
      foreach (gain_writes[g]) begin
        int other_clamped;
        int other_lost;
        int newer;
        int other_full_clamped;
        int other_full_lost;
        if (g >= first && g <= last) continue;
        if (tile_matches(tile, beats, int'(gain_writes[g].value), other_clamped, other_lost, newer,
                         other_full_clamped, other_full_lost)) begin
          $display("  tile %0d matches gain %0d of the write requested at %0.1f ns, outside the writes allowed by its record 0 at %0.1f ns",
                   tiles_received, gain_writes[g].value, gain_writes[g].request_time, tile.first_time);
          break;
        end
      end

      tile.blur(gain);
      tile.beats(fault_map, want, clamped, lost);

      // Count as the model would, so that a wrong tile does not also fail the counters
      count_clamped += longint'(clamped);
      count_lost    += longint'(lost);
      tile_counts.push_back('{tile.first_time, $realtime, clamped, lost});

      wrong = 0;
      for (int position = 0; position < TILE_BEATS * 16; position++) begin
        int j;
        int i;
        j = position / 16;
        i = position % 16;
        if (beats[j][8*i +: 8] !== want[j][8*i +: 8]) begin
          if (wrong < 4) begin
            int pass;
            int y;
            int x;
            int seen_sum;
            pass = j >> 6;
            y    = (j >> 1) & 31;
            x    = 16 * (j & 1) + i;

            // With four good passes and no clamp the passes add up to the blurred dose
            seen_sum = 0;
            for (int p = 0; p < PASSES; p++) seen_sum += int'(beats[beat_index(p, y, x)][8*i +: 8]);
            $display("  tile %0d (parity %0d, gain %0d) beat %0d byte %0d: expected 0x%02h, seen 0x%02h (pass %0d, pixel x %0d y %0d, dose %0d, blurred %0d of %0d before the clamp, passes add to %0d, fault bits %b)",
                     tiles_received, tile.parity, gain, j, i, want[j][8*i +: 8], beats[j][8*i +: 8],
                     pass, x, y, tile.dose[y+1][x+1], tile.blurred[y][x], tile.unclamped_blur(x, y, gain), seen_sum,
                     fault_bits(fault_map[fault_address(tile.parity, x, y)], x));
          end
          if (wrong == 0) begin
            print_word_updates(tile, 16 * (j & 1) + i, (j >> 1) & 31);
          end
          wrong++;
        end
      end
      report_error($sformatf("tile %0d differs from the model in %0d of 4096 bytes (%0d figures, %0d updates)",
                             tiles_received, wrong, tile.figures, tile.rasterizer_cycles()));
    endfunction

    // Updates of the dose word that holds core pixel (x, y), with their distances
    static function automatic void print_word_updates(pdr_tile_model tile, int x, int y);
      int    address;
      int    lane;
      int    previous;
      string text;
      address  = ROW_WORDS * (y + 1) + (x + 1) / 8;
      lane     = (x + 1) % 8;
      previous = -1;
      text     = "";
      foreach (tile.update_address[i]) begin
        if (tile.update_address[i] == address) begin
          text = {text, $sformatf(" %0d(+%0d)", i, int'(tile.update_coverage[i][8*lane +: 8]))};
          if (previous >= 0) text = {text, $sformatf("[d%0d]", i - previous)};
          previous = i;
        end
      end
      $display("  updates of word %0d, lane %0d, by cycle of the tile:%s", address, lane, text);
    endfunction

    // Distances between updates of one dose word, within a tile and across tiles
    static function automatic void count_bypass(pdr_tile_model tile);
      int last_seen[PLANE_WORDS];
      foreach (last_seen[a]) last_seen[a] = -100;
      foreach (tile.update_address[i]) begin
        int address;
        int distance;
        address  = tile.update_address[i];
        distance = i - last_seen[address];
        if (distance >= 1 && distance <= 6) bypass_hits[distance]++;
        last_seen[address] = i;
      end
      if (tile.update_address.size() > 0) begin
        if (tile.update_address[0] == last_update_word) boundary_hits++;
        last_update_word = tile.update_address[tile.update_address.size() - 1];
      end
    endfunction

    // ========================================================================
    // Register access
    // ========================================================================
    static function automatic bit is_fault_address(logic [15:0] address);
      return address >= ADDR_FAULT_MAP && address < ADDR_FAULT_MAP + 16'h0400;
    endfunction

    // Four-phase access. A register-port reset during the access ends it, unless
    // the request is held across the reset, which then starts a new access.
    static task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit done, input bit hold = 0,
                              input bit start_now = 0);
      int waited;
      int gain_index;
      int fault_word;
      int fault_index;
      gain_index  = -1;
      fault_index = -1;
      fault_word  = (int'(address) - int'(ADDR_FAULT_MAP)) >> 2;
      done        = 0;
      read_data   = 'x;

      if (!start_now) @(negedge reg_clk);
      reg_req   = 1'b1;
      reg_we    = write;
      reg_addr  = address;
      reg_wdata = data;
      if (write && address[15:2] == ADDR_GAIN[15:2]) begin
        gain_writes.push_back('{data & GAIN_MASK, $realtime, -1.0});
        gain_index = gain_writes.size() - 1;
      end
      if (write && is_fault_address(address)) begin
        fault_writes[fault_word].push_back('{data, $realtime, -1.0});
        fault_index = fault_writes[fault_word].size() - 1;
        fault_current[fault_word] = data;
      end

      // Wait for the acknowledge
      waited = 0;
      do begin
        @(posedge reg_clk);
        waited++;
        if (reg_abort && !hold) begin
          @(negedge reg_clk);
          reg_req = 1'b0;
          while (reg_rst_n !== 1'b1) @(posedge reg_clk);
          return;
        end
      end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
      if (reg_ack !== 1'b1) begin
        report_error($sformatf("no acknowledge for %s of 0x%04h", write ? "write" : "read", address));
        @(negedge reg_clk);
        reg_req = 1'b0;
        return;
      end
      read_data = reg_rdata;
      if (gain_index >= 0) gain_writes[gain_index].ack_time = ack_rise_time;
      if (fault_index >= 0) fault_writes[fault_word][fault_index].ack_time = ack_rise_time;

      // Release
      @(negedge reg_clk);
      reg_req = 1'b0;
      waited = 0;
      do begin
        @(posedge reg_clk);
        waited++;
      end while (reg_ack !== 1'b0 && waited < REG_TIMEOUT);
      if (reg_ack !== 1'b0) begin
        report_error($sformatf("reg_ack stays high after the request of 0x%04h fell", address));
      end
      done = 1;
    endtask

    static task automatic reg_write(logic [15:0] address, logic [31:0] data);
      logic [31:0] unused;
      bit          done;
      reg_access(1, address, data, unused, done);
    endtask

    static task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
      bit done;
      reg_access(0, address, '0, data, done);
    endtask

    static task automatic reg_expect(logic [15:0] address, logic [31:0] want, string what);
      logic [31:0] data;
      reg_read(address, data);
      if (data !== want) begin
        report_error($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h", what, address, data, want));
      end
    endtask

    // ========================================================================
    // Resets
    // ========================================================================
    static task automatic core_reset(int length);
      @(posedge clk);
      core_reset_request = length;
      wait (rst_n === 1'b0);
      wait (rst_n === 1'b1);
    endtask

    static task automatic reg_port_reset(int length);
      @(negedge reg_clk);
      reg_rst_n = 1'b0;
      reg_abort = 1;
      repeat (length) @(negedge reg_clk);
      reg_rst_n = 1'b1;
      reg_abort = 0;
    endtask

    // ========================================================================
    // Stimulus
    // ========================================================================
    static function automatic int clamp_plane(int value);
      if (value < 0) return 0;
      if (value > PLANE_LIMIT) return PLANE_LIMIT;
      return value;
    endfunction

    // A legal figure of one slope class, at most about max_size units across
    static function automatic record_t random_figure(string kind, int max_size = 200);
      int y_bottom;
      int y_top;
      int x_left_bottom;
      int x_right_bottom;
      int x_left_top;
      int x_right_top;
      int width;
      int lean;
      int row;

      class_count[kind]++;
      y_bottom = random_range(0, PLANE_LIMIT - 1);
      y_top    = clamp_plane(y_bottom + random_range(1, max_size));
      x_left_bottom = random_range(0, PLANE_LIMIT);
      width    = random_range(0, max_size);
      lean     = random_range(1, max_size / 2);

      case (kind)
        "vertical": begin
          x_right_bottom = clamp_plane(x_left_bottom + width);
          x_left_top     = x_left_bottom;
          x_right_top    = x_right_bottom;
        end
        "left": begin
          x_left_bottom  = random_range(lean, PLANE_LIMIT);
          x_right_bottom = clamp_plane(x_left_bottom + width);
          x_left_top     = x_left_bottom - lean;
          x_right_top    = clamp_plane(x_right_bottom - random_range(1, lean));
          if (x_right_top < x_left_top) x_right_top = x_left_top;
        end
        "right": begin
          x_left_bottom  = random_range(0, PLANE_LIMIT - lean);
          x_right_bottom = clamp_plane(x_left_bottom + width);
          x_left_top     = x_left_bottom + lean;
          x_right_top    = clamp_plane(x_right_bottom + random_range(1, lean));
          if (x_right_top < x_left_top) x_right_top = x_left_top;
        end
        "widen": begin
          x_right_bottom = clamp_plane(x_left_bottom + width);
          x_left_top     = clamp_plane(x_left_bottom - lean);
          x_right_top    = clamp_plane(x_right_bottom + lean);
        end
        "narrow": begin
          x_right_bottom = clamp_plane(x_left_bottom + width);
          x_left_top     = x_left_bottom + (x_right_bottom - x_left_bottom) / 3;
          x_right_top    = x_right_bottom - (x_right_bottom - x_left_bottom) / 3;
        end
        "apex_top": begin
          x_right_bottom = clamp_plane(x_left_bottom + width);
          x_left_top     = random_range(clamp_plane(x_left_bottom - lean), clamp_plane(x_right_bottom + lean));
          x_right_top    = x_left_top;
        end
        "apex_bottom": begin
          x_right_bottom = x_left_bottom;
          x_left_top     = clamp_plane(x_left_bottom - random_range(0, width));
          x_right_top    = clamp_plane(x_left_bottom + random_range(0, width));
        end
        "line": begin
          x_right_bottom = x_left_bottom;
          x_left_top     = clamp_plane(x_left_bottom + random_range(-lean, lean));
          x_right_top    = x_left_top;
        end
        "one_row": begin
          row            = random_range(0, PLANE_SIZE - 1);
          y_bottom       = 16 * row + random_range(0, 14);
          y_top          = random_range(y_bottom + 1, 16 * row + 16);
          x_right_bottom = clamp_plane(x_left_bottom + width);
          x_left_top     = clamp_plane(x_left_bottom + random_range(-lean, lean));
          x_right_top    = clamp_plane(x_right_bottom + random_range(-lean, lean));
          if (x_right_top < x_left_top) x_right_top = x_left_top;
        end
        "one_word": begin
          return one_word_figure(random_range(0, PLANE_WORDS - 1), 16);
        end
        "full_plane": begin
          return pack_record(0, PLANE_LIMIT, 0, PLANE_LIMIT, 0, PLANE_LIMIT);
        end
        default: begin
          x_right_bottom = clamp_plane(x_left_bottom + width);
          x_left_top     = random_range(0, PLANE_LIMIT);
          x_right_top    = clamp_plane(x_left_top + random_range(0, max_size));
        end
      endcase
      return pack_record(y_bottom, y_top, x_left_bottom, x_right_bottom, x_left_top, x_right_top);
    endfunction

    // A figure inside one dose word, with sloped edges so that the lanes differ
    static function automatic record_t one_word_figure(int address, int max_height);
      int row;
      int word;
      int x_low;
      int x_high;
      int y_bottom;
      int x_left_bottom;
      int x_right_bottom;
      int x_left_top;
      int x_right_top;
      row      = address / ROW_WORDS;
      word     = address % ROW_WORDS;
      x_low    = 128 * word;
      x_high   = (x_low + 128 > PLANE_LIMIT) ? PLANE_LIMIT : x_low + 128;
      y_bottom = 16 * row + random_range(0, 16 - max_height);
      x_left_bottom  = random_range(x_low, x_high);
      x_right_bottom = random_range(x_left_bottom, x_high);
      x_left_top     = random_range(x_low, x_high);
      x_right_top    = random_range(x_left_top, x_high);
      return pack_record(y_bottom, y_bottom + random_range(1, max_height),
                         x_left_bottom, x_right_bottom, x_left_top, x_right_top);
    endfunction

    // One malformed record of each class, by number
    static function automatic record_t malformed_record(int kind);
      record_t record;
      record = pack_record(32, 64, 100, 200, 110, 190);
      case (kind % 10)
        0: record[9:0]   = 10'(random_range(545, 1023));
        1: record[19:10] = 10'(random_range(545, 1023));
        2: record[29:20] = 10'(random_range(545, 1023));
        3: record[39:30] = 10'(random_range(545, 1023));
        4: record[49:40] = 10'(random_range(545, 1023));
        5: record[59:50] = 10'(random_range(545, 1023));
        6: record[19:10] = 10'd32;
        7: record[19:10] = 10'd20;
        8: begin
          record[29:20] = 10'd201;
          record[39:30] = 10'd200;
        end
        default: begin
          record[49:40] = 10'd191;
          record[59:50] = 10'd190;
        end
      endcase
      class_count["malformed"]++;
      return record;
    endfunction

    static function automatic record_t empty_record(bit last = 0);
      record_t record;
      record     = {random_word(), random_word()};
      record[60] = last;
      record[61] = 1'b1;
      return record;
    endfunction

    static function automatic string random_kind();
      string kinds[12];
      kinds = '{"vertical", "left", "right", "widen", "narrow", "apex_top", "apex_bottom",
                "line", "one_row", "one_word", "any", "any"};
      return kinds[random_range(0, 11)];
    endfunction

    // Queue a tile; the last record gets last = 1
    static task automatic send_tile(record_t records[$]);
      records[records.size() - 1][60] = 1'b1;
      foreach (records[i]) fig_queue.push_back(records[i]);
    endtask

    static function automatic void random_tile(output record_t records[$], input int figures, input int max_size = 160);
      records.delete();
      for (int i = 0; i < figures; i++) begin
        record_t record;
        record = random_figure(random_kind(), max_size);
        if (random_range(0, 9) == 0) record[63:62] = 2'(random_range(1, 3));
        records.push_back(record);
      end
      if (records.size() == 0) records.push_back(empty_record());
    endfunction

    // Rasterizer cycles of a list of records, from the model's walk alone
    static function automatic int tile_cycles(record_t records[$]);
      pdr_tile_model probe;
      probe = new();
      foreach (records[i]) begin
        if (classify(records[i], i) == KIND_FIGURE) probe.walk_figure(unpack_record(records[i]), 0);
      end
      return probe.rasterizer_cycles();
    endfunction

    // Figures that cost exactly 256 rasterizer cycles
    static function automatic void workload_tile(output record_t records[$]);
      int cycles;
      records.delete();
      records.push_back(random_figure("full_plane"));
      cycles = 170;
      for (int tries = 0; tries < 6; tries++) begin
        record_t record;
        int      added;
        record = random_figure(random_kind(), 96);
        records.push_back(record);
        added = tile_cycles(records) - cycles;
        if (cycles + added > 236) begin
          void'(records.pop_back());
        end else begin
          cycles += added;
        end
      end
      while (cycles < 256) begin
        records.push_back(one_word_figure(random_range(0, PLANE_WORDS - 1), 6));
        cycles++;
      end
    endfunction

    // ========================================================================
    // Waiting and quiescent checks
    // ========================================================================
    static task automatic wait_drained(string where);
      int quiet;
      quiet      = 0;
      drain_what = where;
      while (quiet < 40) begin
        @(posedge clk);
        if (fig_queue.size() == 0 && building == null && expected.size() == 0 && rx_count == 0 &&
            fig_valid !== 1'b1 && core_reset_left == 0) begin
          quiet++;
        end else begin
          quiet = 0;
        end
      end
    endtask

    static task automatic check_counters(string where);
      reg_expect(ADDR_TILES_IN, 32'(count_tiles_in), {where, " TILES_IN"});
      reg_expect(ADDR_TILES_OUT, 32'(count_tiles_out), {where, " TILES_OUT"});
      reg_expect(ADDR_FIG_DROPPED, 32'(count_dropped), {where, " FIG_DROPPED"});
      reg_expect(ADDR_FIG_MALFORMED, 32'(count_malformed), {where, " FIG_MALFORMED"});
      reg_expect(ADDR_CLAMPED, 32'(count_clamped), {where, " CLAMPED"});
      reg_expect(ADDR_LOST, 32'(count_lost), {where, " LOST"});
      reg_expect(ADDR_STATUS, 32'(((tiles_since_reset % 2) << 4) | CREDITS), {where, " STATUS"});
    endtask

    // Counter read during traffic: between the count some cycles before the
    // request and the count when the acknowledge rose
    static function automatic int count_before(ref realtime times[$], input realtime limit);
      int count;
      count = 0;
      foreach (times[i]) if (times[i] < limit) count++;
      return count;
    endfunction

    static task automatic check_counter_live(logic [15:0] address, ref realtime times[$], input real early_ns, input real late_ns, input string name);
      logic [31:0] data;
      realtime     request_time;
      int          low;
      int          high;
      request_time = $realtime;
      reg_read(address, data);
      low  = count_before(times, request_time - early_ns);
      high = count_before(times, ack_rise_time + late_ns);
      if (int'(data) < low || int'(data) > high) begin
        report_error($sformatf("%s read during traffic gives %0d, outside %0d..%0d", name, data, low, high));
      end
    endtask

    // CLEAR while counting: events near the clearing cycle may go either way
    static task automatic clear_in_traffic();
      clear_request = $realtime;
      reg_write(ADDR_CONTROL, 32'h1);
      clear_ack = ack_rise_time;
    endtask

    static function automatic int count_after(ref realtime times[$], input realtime limit);
      int count;
      count = 0;
      foreach (times[i]) if (times[i] > limit) count++;
      return count;
    endfunction

    static task automatic check_cleared(logic [15:0] address, int low, int high, string name, output int value);
      logic [31:0] data;
      reg_read(address, data);
      value = int'(data);
      if (value < low || value > high) begin
        report_error($sformatf("%s after a CLEAR in traffic reads %0d, outside %0d..%0d", name, value, low, high));
      end
    endtask

    // The counts since the CLEAR become the bench's own for the exact checks that follow
    static task automatic check_cleared_counters();
      int     value;
      int     clamped_low;
      int     clamped_high;
      int     lost_low;
      int     lost_high;
      realtime early;
      early = clear_request - 20.0 * clk_period;
      check_cleared(ADDR_TILES_IN, count_after(times_tiles_in, clear_ack), count_after(times_tiles_in, early), "TILES_IN", value);
      count_tiles_in = longint'(value);
      check_cleared(ADDR_TILES_OUT, count_after(times_tiles_out, clear_ack + 5.0 * clk_period),
                    count_after(times_tiles_out, early), "TILES_OUT", value);
      count_tiles_out = longint'(value);
      check_cleared(ADDR_FIG_DROPPED, count_after(times_dropped, clear_ack), count_after(times_dropped, early), "FIG_DROPPED", value);
      count_dropped = longint'(value);
      check_cleared(ADDR_FIG_MALFORMED, count_after(times_malformed, clear_ack), count_after(times_malformed, early),
                    "FIG_MALFORMED", value);
      count_malformed = longint'(value);

      // A tile is split after its first record and before its last beat
      clamped_low  = 0;
      clamped_high = 0;
      lost_low     = 0;
      lost_high    = 0;
      foreach (tile_counts[i]) begin
        if (tile_counts[i].first_time > clear_ack) begin
          clamped_low += tile_counts[i].clamped;
          lost_low    += tile_counts[i].lost;
        end
        if (tile_counts[i].done_time > clear_request) begin
          clamped_high += tile_counts[i].clamped;
          lost_high    += tile_counts[i].lost;
        end
      end
      check_cleared(ADDR_CLAMPED, clamped_low, clamped_high, "CLAMPED", value);
      count_clamped = longint'(value);
      check_cleared(ADDR_LOST, lost_low, lost_high, "LOST", value);
      count_lost = longint'(value);
      $display("counters after a CLEAR in traffic: TILES_IN %0d, TILES_OUT %0d, FIG_MALFORMED %0d, CLAMPED %0d, LOST %0d",
               count_tiles_in, count_tiles_out, count_malformed, count_clamped, count_lost);
    endtask

    // ========================================================================
    // Fault map
    // ========================================================================
    static task automatic write_fault_map(string pattern);
      for (int address = 0; address < FAULT_WORDS; address++) begin
        logic [31:0] word;
        case (pattern)
          "good":  word = '0;
          "mixed": word = random_word();
          default: begin
            // Mostly good, with every count of good passes present
            word = '0;
            for (int pixel = 0; pixel < 8; pixel++) begin
              if (random_range(0, 2) == 0) word[4*pixel +: 4] = 4'(random_range(1, 15));
            end
          end
        endcase
        reg_write(fault_map_address(address), word);
      end
    endtask

    static function automatic void count_good_passes();
      foreach (good_pass_count[n]) good_pass_count[n] = 0;
      foreach (fault_current[address]) begin
        for (int pixel = 0; pixel < 8; pixel++) begin
          good_pass_count[4 - $countones(fault_current[address][4*pixel +: 4])]++;
        end
      end
    endfunction

    // ========================================================================
    // Runs
    // ========================================================================
    static task automatic run_figures();
      record_t records[$];

      // Hand-computed figures at gain 0
      reg_write(ADDR_GAIN, 0);
      records = '{pack_record(16, 32, 16, 32, 16, 32),
                  pack_record(48, 64, 16, 32, 16, 16),
                  pack_record(80, 85, 16, 19, 16, 16),
                  pack_record(100, 101, 200, 200, 200, 201),
                  pack_record(0, 7, 0, 20, 0, 0),
                  pack_record(200, 201, 207, 209, 207, 207),
                  pack_record(0, 16, 544, 544, 544, 544),
                  pack_record(528, 544, 528, 544, 528, 544),
                  pack_record(300, 400, 250, 250, 300, 300)};
      send_tile(records);

      // Empty tile, then malformed records of every class ending on a malformed one
      records = '{empty_record()};
      send_tile(records);
      records.delete();
      for (int kind = 0; kind < 10; kind++) records.push_back(malformed_record(kind));
      records.push_back(random_figure("vertical"));
      records.push_back(malformed_record(random_range(0, 9)));
      send_tile(records);

      // Empty last record with junk fields, after figures
      random_tile(records, 4);
      records.push_back(empty_record(1));
      foreach (records[i]) fig_queue.push_back(records[i]);

      // 256 records of one word each
      records.delete();
      for (int i = 0; i < TILE_RECORDS; i++) records.push_back(one_word_figure(random_range(0, PLANE_WORDS - 1), 16));
      send_tile(records);

      // Overlong tiles: last on the first dropped record, and on a later one
      for (int variant = 0; variant < 2; variant++) begin
        int length;
        length = (variant == 0) ? TILE_RECORDS + 1 : TILE_RECORDS + 44;
        records.delete();
        for (int i = 0; i < length; i++) begin
          case (random_range(0, 7))
            0:       records.push_back(malformed_record(random_range(0, 9)));
            1:       records.push_back(empty_record());
            default: records.push_back(one_word_figure(random_range(0, PLANE_WORDS - 1), 16));
          endcase
        end
        records[length - 1] = (variant == 0) ? malformed_record(3) : random_figure("full_plane");
        send_tile(records);
      end

      // Clamped dose and full plane
      records = '{random_figure("full_plane"), random_figure("full_plane"), random_figure("widen")};
      send_tile(records);
      wait_drained("hand tiles");
      check_counters("after the hand tiles");

      // Random figures of every class with random gains
      for (int batch = 0; batch < 4; batch++) begin
        reg_write(ADDR_GAIN, (batch == 0) ? 0 : random_range(0, 63));
        for (int tile = 0; tile < 5; tile++) begin
          random_tile(records, random_range(1, 12));
          send_tile(records);
        end
        wait_drained("random tiles");
      end
      check_counters("after the random tiles");

      foreach (class_count[kind]) $display("figures of class %s: %0d", kind, class_count[kind]);
      $display("coverage ties %0d, full pixels %0d", stat_ties, stat_full);
      if (stat_ties == 0) report_error("no coverage tie was exercised");
      if (stat_full == 0) report_error("no full pixel was exercised");
    endtask

    static task automatic run_bypass();
      record_t records[$];
      int      sequence_words[$];
      int      hits_per_word[PLANE_WORDS];
      int      previous_word;

      // Gain 0 first, so that the beats show the dose plane itself
      reg_write(ADDR_GAIN, 0);
      for (int tile = 0; tile < 6; tile++) begin
        sequence_words.delete();
        foreach (hits_per_word[a]) hits_per_word[a] = 0;

        // Same word as the last update of the previous tile
        if (tile > 0) begin
          sequence_words.push_back(previous_word);
          hits_per_word[previous_word]++;
        end

        while (sequence_words.size() < TILE_RECORDS) begin
          int distance;
          int address;
          bit repeated;
          distance = random_range(1, 8);
          repeated = 0;
          if (distance <= 6 && sequence_words.size() >= distance) begin
            address  = sequence_words[sequence_words.size() - distance];
            repeated = hits_per_word[address] < 5;
            for (int k = 1; k < distance; k++) begin
              if (sequence_words[sequence_words.size() - k] == address) repeated = 0;
            end
          end
          if (!repeated) begin
            bit fresh;
            do begin
              address = random_range(0, PLANE_WORDS - 1);
              fresh   = hits_per_word[address] < 5;
              for (int k = 1; k <= 7 && k <= sequence_words.size(); k++) begin
                if (sequence_words[sequence_words.size() - k] == address) fresh = 0;
              end
            end while (!fresh);
          end
          sequence_words.push_back(address);
          hits_per_word[address]++;
        end

        records.delete();
        foreach (sequence_words[i]) records.push_back(one_word_figure(sequence_words[i], 3));
        send_tile(records);

        previous_word = sequence_words[sequence_words.size() - 1];

      end
      wait (tiles_accepted >= 4);
      reg_write(ADDR_GAIN, random_range(1, 63));
      wait_drained("bypass tiles");
      check_counters("after the bypass tiles");

      for (int distance = 1; distance <= 6; distance++) begin
        $display("bypass distance %0d: %0d updates", distance, bypass_hits[distance]);
        if (bypass_hits[distance] == 0) report_error($sformatf("bypass distance %0d was never created", distance));
      end
      $display("same word across a tile boundary: %0d", boundary_hits);
      if (boundary_hits == 0) report_error("no tile boundary hit the same word");
    endtask

    static task automatic run_faults();
      record_t     records[$];
      logic [31:0] data;
      int          clamped;
      int          lost;

      // Words of no good pass, one good pass and two good passes in every pixel of
      // a quad. They lose or clamp whole quads only under high doses, which the
      // full-plane tiles below give.
      for (int parity = 0; parity < 2; parity++) begin
        for (int kind = 0; kind < 4; kind++) begin
          logic [31:0] word;
          word = '1;
          for (int pixel = 0; pixel < 8; pixel++) begin
            if (kind == 1 || (kind == 3 && pixel >= 4)) word[4*pixel + random_range(0, 3)] = 1'b0;
            if (kind == 2) word[4*pixel +: 4] = (random_range(0, 1) == 0) ? 4'b0101 : 4'b1001;
          end
          reg_write(fault_map_address(128 * parity + 32 * kind + random_range(0, 31)), word);
        end
      end

      count_good_passes();
      $display("pixels with 0 to 4 good passes: %0d %0d %0d %0d %0d", good_pass_count[0], good_pass_count[1],
               good_pass_count[2], good_pass_count[3], good_pass_count[4]);
      reg_write(ADDR_GAIN, 20);

      // High doses so that single good passes clamp
      for (int tile = 0; tile < 4; tile++) begin
        records = '{random_figure("full_plane")};
        for (int i = 0; i < 6; i++) records.push_back(random_figure(random_kind(), 200));
        send_tile(records);
      end
      records = '{empty_record()};
      send_tile(records);
      wait_drained("fault tiles");
      check_counters("after the fault tiles");

      // Gain and fault-map writes and reads while tiles are in flight
      for (int tile = 0; tile < 10; tile++) begin
        records.delete();
        if (tile % 3 == 0) records.push_back(random_figure("full_plane"));
        for (int i = 0; i < 5; i++) records.push_back(random_figure(random_kind(), 160));
        records.push_back(malformed_record(random_range(0, 9)));
        send_tile(records);
      end
      for (int access = 0; access < 24; access++) begin
        int word;
        word = random_range(0, FAULT_WORDS - 1);
        if (access == 13) clear_in_traffic();
        case (access % 4)
          0: reg_write(ADDR_GAIN, random_range(0, 63));
          1: reg_write(fault_map_address(word), random_word());
          2: begin
            reg_read(fault_map_address(word), data);
            if (data !== fault_current[word]) begin
              report_error($sformatf("fault-map word %0d reads 0x%08h during traffic, expected 0x%08h", word, data, fault_current[word]));
            end
          end
          default: if (access < 13) begin
            check_counter_live(ADDR_TILES_IN, times_tiles_in, 20.0 * clk_period, 0.0, "TILES_IN");
            check_counter_live(ADDR_TILES_OUT, times_tiles_out, 20.0 * clk_period, 5.0 * clk_period, "TILES_OUT");
            check_counter_live(ADDR_FIG_MALFORMED, times_malformed, 20.0 * clk_period, 0.0, "FIG_MALFORMED");
          end
        endcase
        repeat (random_range(0, 30)) @(posedge clk);
      end
      wait_drained("tiles during writes");
      check_cleared_counters();
      check_counters("after the writes during traffic");
      $display("tiles with record 0 during a GAIN write %0d (%0d on the new value), fault words on a new value %0d",
               gain_open_tiles, gain_open_newer, fault_words_new);
      clamped = 0;
      lost    = 0;
      foreach (tile_counts[i]) begin
        clamped += tile_counts[i].clamped;
        lost    += tile_counts[i].lost;
      end
      $display("clamped %0d, lost %0d", clamped, lost);
      if (clamped == 0 || lost == 0) report_error("no clamp or no lost pixel was exercised");
      $display("quads with four clamped pixels %0d, with four lost pixels %0d", clamped_quads, lost_quads);
      if (clamped_quads == 0 || lost_quads == 0) report_error("no quad had all four pixels clamped or lost");
    endtask

    static task automatic run_credits();
      record_t records[$];
      return_min      = 1;
      return_max      = 24;
      stall_percent   = 8;
      fig_gap_percent = 30;
      reg_write(ADDR_GAIN, random_range(0, 63));
      for (int tile = 0; tile < 10; tile++) begin
        random_tile(records, random_range(0, 8));
        send_tile(records);
      end
      wait_drained("credit stalls");
      check_counters("after the credit stalls");
      $display("receive buffer peak %0d of %0d", rx_peak, CREDITS);
      if (rx_peak < CREDITS) report_error("the credit stalls never filled the receive buffer");
    endtask

    static task automatic run_registers();
      record_t     records[$];
      logic [15:0] unmapped[8];
      unmapped = '{16'h0028, 16'h00FC, 16'h0100, 16'h0FFC, 16'h1400, 16'h2000, 16'h8000, 16'hFFFC};

      // Reset values and read-only registers
      reg_expect(ADDR_ID, ID_VALUE, "reset");
      reg_expect(ADDR_CONTROL, 0, "reset");
      reg_expect(ADDR_STATUS, 32'h0000_000C, "reset");
      reg_expect(ADDR_GAIN, 0, "reset");
      for (int address = int'(ADDR_TILES_IN); address <= int'(ADDR_LOST); address += 4) reg_expect(16'(address), 0, "reset");
      reg_write(ADDR_ID, 32'hFFFF_FFFF);
      reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
      reg_write(ADDR_TILES_IN, 32'h1234_5678);
      reg_write(ADDR_LOST, 32'h1234_5678);
      reg_expect(ADDR_ID, ID_VALUE, "write to ID");
      reg_expect(ADDR_STATUS, 32'h0000_000C, "write to STATUS");
      reg_expect(ADDR_TILES_IN, 0, "write to TILES_IN");
      reg_expect(ADDR_LOST, 0, "write to LOST");

      // GAIN width and the ignored low address bits
      reg_write(ADDR_GAIN, 32'hFFFF_FFFF);
      reg_expect(ADDR_GAIN, 32'h3F, "GAIN all ones");
      reg_write(ADDR_GAIN | 16'h3, 32'h0000_0015);
      reg_expect(ADDR_GAIN | 16'h2, 32'h15, "GAIN low address bits");
      reg_expect(ADDR_ID | 16'h1, ID_VALUE, "ID low address bits");

      // Unmapped addresses read 0 and ignore writes
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], 32'hA5A5_5A5A);
        reg_expect(unmapped[i], 0, "unmapped");
      end
      reg_expect(fault_map_address(0), fault_current[0], "fault map beside an unmapped write");
      reg_expect(fault_map_address(255), fault_current[255], "fault map beside an unmapped write");

      // Whole fault map read back
      for (int word = 0; word < FAULT_WORDS; word++) begin
        reg_expect(fault_map_address(word), fault_current[word], "fault map read back");
      end

      // Traffic to make every counter move
      reg_write(ADDR_GAIN, 40);
      records = '{random_figure("full_plane"), malformed_record(1), malformed_record(7)};
      send_tile(records);
      records.delete();
      for (int i = 0; i < TILE_RECORDS + 3; i++) records.push_back(one_word_figure(random_range(0, PLANE_WORDS - 1), 16));
      send_tile(records);
      wait_drained("register traffic");
      check_counters("after the register traffic");
      if (count_clamped == 0 || count_lost == 0 || count_dropped == 0) report_error("register traffic left a counter at zero");

      // CLEAR: bit 0 only, CONTROL reads 0
      reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
      check_counters("after CONTROL without CLEAR");
      reg_write(ADDR_CONTROL, 32'h0000_0001);
      reg_expect(ADDR_CONTROL, 0, "CONTROL");
      count_tiles_in  = 0;
      count_tiles_out = 0;
      count_dropped   = 0;
      count_malformed = 0;
      count_clamped   = 0;
      count_lost      = 0;
      check_counters("after CLEAR");
      random_tile(records, 3);
      send_tile(records);
      wait_drained("after CLEAR");
      check_counters("after CLEAR and one tile");

      // A core reset alone clears GAIN
      reg_write(ADDR_GAIN, 33);
      reg_expect(ADDR_GAIN, 33, "GAIN before the core reset");
      repeat (20) @(posedge clk);
      core_reset(6);
      repeat (10) @(posedge clk);
      reg_expect(ADDR_GAIN, 0, "GAIN after a core reset with no register access");
      reg_expect(fault_map_address(7), fault_current[7], "fault map after a core reset");
      check_counters("after the core reset");

      // Test mode while idle: gates open and the reset pin acts without its synchronizer
      @(negedge clk);
      test_mode = 1'b1;
      reg_write(ADDR_GAIN, 51);
      reg_expect(ADDR_GAIN, 51, "GAIN in test mode");
      core_reset(6);
      reg_expect(ADDR_GAIN, 0, "GAIN after a core reset in test mode");
      @(negedge clk);
      test_mode = 1'b0;
      random_tile(records, 3);
      send_tile(records);
      wait_drained("after test mode");
      check_counters("after test mode");
    endtask

    static task automatic run_core_reset();
      record_t     records[$];
      logic [31:0] data;
      bit          done;
      int          received;
      int          accepted;
      int          waited;

      // Beats outstanding at the reset, then a record and an access in the first cycle after it
      return_min = 8;
      return_max = 8;
      for (int round = 0; round < 4; round++) begin
        reg_write(ADDR_GAIN, random_range(1, 63));
        for (int tile = 0; tile < 3; tile++) begin
          random_tile(records, random_range(1, 6));
          send_tile(records);
        end
        wait (rx_count >= 4 + round);
        repeat (random_range(0, 300)) @(posedge clk);
        $display("core reset with %0d beats held by the link and %0d tiles expected", rx_count, expected.size());
        @(posedge clk);

        // In odd rounds the reset cuts a tile's records and they stay offered through it
        offer_in_reset = (round % 2) == 1;
        if (offer_in_reset) begin
          records.delete();
          for (int i = 0; i < 60; i++) records.push_back(one_word_figure(random_range(0, PLANE_WORDS - 1), 16));
          send_tile(records);
          repeat (random_range(8, 40)) @(posedge clk);
        end
        core_reset_request = 5 + round;
        wait (rst_n === 1'b0);
        repeat (2) @(posedge clk);
        random_tile(records, random_range(1, 6));
        send_tile(records);
        wait (rst_n === 1'b1);
        offer_in_reset = 0;
        reg_read(ADDR_GAIN, data);
        if (data !== 0) report_error($sformatf("GAIN reads %0d right after a core reset", data));
        wait_drained("after a core reset");
        check_counters("after a core reset in traffic");
      end

      // Shortest core reset, at a record taken while a beat leaves. The source
      // and the link model are reset with the core. Three tiles wait in the
      // source for the first cycle after the reset, and a GAIN read starts there.
      reg_write(ADDR_GAIN, random_range(1, 63));
      for (int tile = 0; tile < 10; tile++) begin
        records.delete();
        for (int i = 0; i < 90; i++) records.push_back(one_word_figure(random_range(0, PLANE_WORDS - 1), 16));
        send_tile(records);
      end
      for (int tile = 0; tile < 3; tile++) begin
        random_tile(records, random_range(2, 8));

        // A wide record 0, so that losing it changes the tile
        if (tile == 0) records[0] = pack_record(64, 200, 48, 300, 80, 260);
        records[records.size() - 1][60] = 1'b1;
        foreach (records[i]) restart_records.push_back(records[i]);
      end
      wait (rx_count >= 4);
      reset_in_flow = RESET_MINIMUM;
      waited = 0;
      while (reset_in_flow > 0 && waited < 4000) begin
        @(posedge clk);
        waited++;
      end
      // Reset anyway, so that the run goes on
      if (reset_in_flow > 0) begin
        report_error("no cycle took a record while a beat left, for the shortest core reset");
        reset_in_flow = 0;
        restart_records.delete();
        core_reset_request = RESET_MINIMUM;
      end
      wait (rst_n === 1'b0);
      wait (rst_n === 1'b1);
      received = tiles_received;
      accepted = tiles_accepted;
      fork
        reg_access(0, ADDR_GAIN, '0, data, done, 0, 1);
        begin
          @(posedge clk);
          if (fig_valid !== 1'b1) report_error("no record offered in the first cycle after the shortest core reset");
        end
      join
      if (!done || data !== 0) begin
        report_error($sformatf("GAIN read started in the first cycle after a core reset of %0d cycles reads %0d, expected 0",
                               RESET_MINIMUM, data));
      end
      wait_drained("after the shortest core reset");
      check_counters("after the shortest core reset");
      if (tiles_accepted - accepted != 3 || tiles_received - received != 3 || rx_beats.size() != 0) begin
        report_error($sformatf("after a core reset of %0d cycles: %0d tiles taken and %0d tiles out for 3 sent, %0d beats left over",
                               RESET_MINIMUM, tiles_accepted - accepted, tiles_received - received, rx_beats.size()));
      end
      $display("core reset of %0d cycles at a record taken while a beat left: %0d tiles in, %0d tiles out after it",
               RESET_MINIMUM, tiles_accepted - accepted, tiles_received - received);

      // Reset after record 100 of a tile of 200 figures. The source is reset with
      // the core and sends the same tile again from record 0, offering it in the
      // first cycle after the reset.
      records.delete();
      for (int i = 0; i < 200; i++) records.push_back(one_word_figure(random_range(0, PLANE_WORDS - 1), 16));
      reg_write(ADDR_GAIN, 29);
      received = tiles_received;
      reset_after_records = 100;
      reset_after_length  = 6;
      send_tile(records);
      wait (rst_n === 1'b0);
      repeat (2) @(posedge clk);
      if (building != null || fig_queue.size() != 0) report_error("figure source not reset with the core");
      send_tile(records);
      wait (rst_n === 1'b1);
      @(posedge clk);
      if (fig_valid !== 1'b1) report_error("no record offered in the first cycle after the core reset");

      // Written after record 0, so the tile keeps the reset value of GAIN
      wait (building != null);
      reg_write(ADDR_GAIN, 45);
      wait_drained("after a core reset in mid-tile");
      check_counters("after a core reset in mid-tile");
      if (tiles_received != received + 1) begin
        report_error($sformatf("%0d tiles left the block for a tile cut by a core reset and sent again, expected 1",
                               tiles_received - received));
      end
      $display("tile of 200 figures cut after record 100 by a core reset and sent again from record 0: %0d tile out",
               tiles_received - received);

      // Reset at 0 to 39 core cycles after the request, over four reg_clk phases
      for (int offset = 0; offset < 80; offset++) begin
        bit          fault;
        logic [31:0] value;
        realtime     reset_time;
        realtime     acknowledge_time;
        fault = offset >= 40;
        value = fault ? random_word() : 32'(random_range(1, 63));
        reg_stretch = 0.25 * (offset % 4) * clk_period;
        fork
          reg_access(1, fault ? fault_map_address(offset) : ADDR_GAIN, value, data, done);
          begin
            wait (reg_req === 1'b1);
            repeat (offset % 40) @(posedge clk);
            core_reset_request = 6;
            wait (rst_n === 1'b0);
            reset_time = $realtime;
            wait (rst_n === 1'b1);
          end
        join
        acknowledge_time = ack_rise_time;
        repeat (4) @(posedge clk);
        reg_read(fault ? fault_map_address(offset) : ADDR_GAIN, data);
        if (fault && data !== value) begin
          report_error($sformatf("fault-map write with a core reset %0d cycles after the request reads 0x%08h, expected 0x%08h",
                                 offset % 40, data, value));
        end
        if (!fault && data !== 0 && (data !== value || acknowledge_time < reset_time)) begin
          report_error($sformatf("GAIN write with a core reset %0d cycles after the request reads %0d, expected 0%s",
                                 offset, data, (acknowledge_time < reset_time) ? "" : $sformatf(" or %0d", value)));
        end
      end

      // Reset 0 to 4 core cycles after the acknowledge
      for (int delay = 0; delay < 20; delay++) begin
        reg_stretch = 0.25 * (delay / 5) * clk_period;
        fork
          reg_access(1, ADDR_GAIN, 32'(random_range(1, 63)), data, done);
          begin
            wait (reg_ack === 1'b1);
            repeat (delay % 5) @(posedge clk);
            core_reset_request = 6;
            wait (rst_n === 1'b0);
            wait (rst_n === 1'b1);
          end
        join
        reg_expect(ADDR_GAIN, 0, $sformatf("GAIN after a core reset %0d cycles after the acknowledge", delay % 5));
      end

      // Traffic after the sweep
      reg_write(ADDR_GAIN, 17);
      for (int tile = 0; tile < 3; tile++) begin
        random_tile(records, random_range(1, 6));
        send_tile(records);
      end
      wait_drained("after the reset sweep");
      check_counters("after the reset sweep");
    endtask

    static task automatic run_reg_reset();
      record_t     records[$];
      logic [31:0] data;
      bit          done;
      int          gain;

      return_min = 1;
      return_max = 8;
      gain = 9;
      reg_write(ADDR_GAIN, gain);
      for (int tile = 0; tile < 14; tile++) begin
        random_tile(records, random_range(1, 8));
        send_tile(records);
      end

      for (int round = 0; round < 8; round++) begin
        bit          hold;
        int          value;
        logic [31:0] after;
        bit          after_done;
        hold  = (round % 2) == 1;
        value = random_range(0, 63);
        fork
          reg_access(1, ADDR_GAIN, value, data, done, hold);
          begin
            wait (reg_req === 1'b1);
            repeat (random_range(0, 8)) @(posedge reg_clk);
            reg_port_reset(random_range(4, 6));

            // An access in the first reg_clk cycle after the reset
            if (!hold) begin
              reg_access(0, ADDR_GAIN, '0, after, after_done, 0, 1);
              if (after !== gain && after !== value) begin
                report_error($sformatf("GAIN write cut by a register-port reset reads %0d, expected %0d or %0d", after, gain, value));
              end
            end
          end
        join

        // A request held across the reset is served as a new access
        if (hold) begin
          reg_expect(ADDR_GAIN, value, "GAIN write held across a register-port reset");
        end
        reg_expect(ADDR_ID, ID_VALUE, "after a register-port reset");
        gain = random_range(0, 63);
        reg_write(ADDR_GAIN, gain);
      end

      // Shortest register-port resets during a GAIN write, at its acknowledge and
      // while it waits for one, each with a GAIN read in the first reg_clk cycle
      // after it. reg_rdata holds the ID value before the write, so a read that
      // meets the outputs from before the reset returns that value.
      for (int tile = 0; tile < 6; tile++) begin
        random_tile(records, random_range(1, 8));
        send_tile(records);
      end
      for (int round = 0; round < 2; round++) begin
        int          value;
        logic [31:0] after;
        bit          after_done;
        string       where;
        where = (round == 0) ? "at the acknowledge" : "before the acknowledge";
        value = (gain + random_range(1, 63)) % 64;
        reg_expect(ADDR_ID, ID_VALUE, "before the shortest register-port reset");
        fork
          reg_access(1, ADDR_GAIN, value, data, done);
          begin
            wait (reg_req === 1'b1);
            if (round == 0) begin
              wait (reg_ack === 1'b1);
            end else begin
              repeat (random_range(1, 2)) @(posedge reg_clk);
            end
            reg_port_reset(RESET_MINIMUM);
            reg_access(0, ADDR_GAIN, '0, after, after_done, 0, 1);
          end
        join

        // A write acknowledged before the reset has been performed
        if (!after_done || (after !== value && (round == 0 || after !== gain))) begin
          report_error($sformatf("GAIN read in the first cycle after a register-port reset of %0d cycles %s reads %0d, expected %0d%s",
                                 RESET_MINIMUM, where, after, value, (round == 0) ? "" : $sformatf(" or %0d", gain)));
        end
        if (after === value) gain = value;
        $display("register-port reset of %0d cycles %s of a GAIN write: read after it gives %0d", RESET_MINIMUM, where, after);
      end
      wait_drained("register-port resets");
      check_counters("after the register-port resets");
    endtask

    // A strip two units high along one plane row. Each core pixel inside it
    // blurs to 32 + g, so every gain gives a different dose.
    static function automatic record_t gain_probe();
      int row;
      int left;
      int right;
      row   = random_range(2, PLANE_SIZE - 3);
      left  = 16 * random_range(1, 12);
      right = left + 16 * random_range(6, 20);
      return pack_record(16 * row, 16 * row + 2, left, right, left, right);
    endfunction

    // Probe and random figures, drawn again until the model tells the tile's
    // gain apart from every other gain of the run
    static function automatic void gain_tile(output record_t records[$], input int own[$], input int gains[$],
                                             input int figures);
      pdr_tile_model probe;
      bit            distinct;
      do begin
        records.delete();
        records.push_back(gain_probe());
        for (int i = 0; i < figures; i++) records.push_back(random_figure(random_kind(), 96));
        probe         = new();
        probe.records = records;
        probe.build();
        distinct = 1;
        foreach (own[k]) begin
          if (!probe.gains_differ(own[k], 0)) distinct = 0;
          foreach (gains[i]) begin
            if (gains[i] != own[k] && !probe.gains_differ(own[k], gains[i])) distinct = 0;
          end
        end
      end while (!distinct);
    endfunction

    static task automatic run_tile_gain();
      localparam int QUEUED_TILES = 16;
      localparam int OPEN_ROUNDS  = 6;
      localparam int OPEN_TILES   = 3;
      int      values[$];
      int      gains[$];
      int      lengths[$];
      int      leads[$];
      record_t pending[$];
      record_t records[$];
      int      accepted_before;
      int      queued_peak;
      int      stalled_writes;
      int      swap;

      // A different gain for every write, none of them the reset value
      for (int value = 1; value < 64; value++) values.push_back(value);
      for (int i = values.size() - 1; i > 0; i--) begin
        int j;
        j         = random_range(0, i);
        swap      = values[i];
        values[i] = values[j];
        values[j] = swap;
      end
      for (int i = 0; i < QUEUED_TILES + OPEN_ROUNDS; i++) gains.push_back(values[i]);

      // Every tile drawn up front, so that the stimulus does not follow the design's timing
      for (int tile = 0; tile < QUEUED_TILES; tile++) begin
        gain_tile(records, '{gains[tile]}, gains, random_range(1, 5));
        lengths.push_back(records.size());
        foreach (records[i]) pending.push_back(records[i]);
      end
      for (int round = 0; round < OPEN_ROUNDS; round++) begin
        leads.push_back((round % 2 == 0) ? random_range(0, 15) : random_range(0, 40));
        for (int tile = 0; tile < OPEN_TILES; tile++) begin
          gain_tile(records, '{gains[QUEUED_TILES + round - 1], gains[QUEUED_TILES + round]}, gains, random_range(0, 1));
          lengths.push_back(records.size());
          foreach (records[i]) pending.push_back(records[i]);
        end
      end
      gain_distinct = 1;

      // Tiles queue in the block behind slow credits and link stalls. The gain of
      // tile n + 1 is written once the last record of tile n is accepted, and
      // record 0 of tile n + 1 is offered once reg_ack has risen.
      return_min      = 16;
      return_max      = 40;
      stall_percent   = 10;
      queued_peak     = 0;
      stalled_writes  = 0;
      accepted_before = tiles_accepted;
      reg_write(ADDR_GAIN, gains[0]);
      for (int tile = 0; tile < QUEUED_TILES; tile++) begin
        records.delete();
        repeat (lengths.pop_front()) records.push_back(pending.pop_front());
        if (tile == 0) begin
          send_tile(records);
        end else begin
          wait (tiles_accepted == accepted_before + tile);
          repeat (random_range(0, 20)) @(posedge clk);
          if (tile == 3) stall_left = 2000;
          if (expected.size() > queued_peak) queued_peak = expected.size();
          if (stall_left > 0) stalled_writes++;
          fork
            reg_write(ADDR_GAIN, gains[tile]);
            begin
              wait (reg_req === 1'b1);
              wait (reg_ack === 1'b1);
              send_tile(records);
            end
          join
        end
      end
      wait_drained("tiles queued behind GAIN writes");
      check_counters("after the tiles queued behind GAIN writes");
      if (gain_open_tiles != 0) report_error($sformatf("%0d queued tiles had record 0 during a GAIN write", gain_open_tiles));

      // Record 0 of several short tiles around the request of a write, where
      // each tile may take either value but none an older one than the tile before
      return_min      = 8;
      return_max      = 8;
      stall_percent   = 0;
      fig_gap_percent = 75;
      for (int round = 0; round < OPEN_ROUNDS; round++) begin
        int lead;
        lead = leads.pop_front();
        records.delete();
        for (int tile = 0; tile < OPEN_TILES; tile++) begin
          record_t tile_records[$];
          repeat (lengths.pop_front()) tile_records.push_back(pending.pop_front());
          tile_records[tile_records.size() - 1][60] = 1'b1;
          foreach (tile_records[i]) records.push_back(tile_records[i]);
        end
        if (round % 2 == 0) begin
          fork
            begin
              repeat (lead) @(posedge clk);
              reg_write(ADDR_GAIN, gains[QUEUED_TILES + round]);
            end
            foreach (records[i]) fig_queue.push_back(records[i]);
          join
        end else begin
          fork
            reg_write(ADDR_GAIN, gains[QUEUED_TILES + round]);
            begin
              wait (reg_req === 1'b1);
              repeat (lead) @(posedge clk);
              foreach (records[i]) fig_queue.push_back(records[i]);
            end
          join
        end
        wait_drained("short tiles around GAIN writes");
      end
      fig_gap_percent = 0;
      check_counters("after the short tiles around GAIN writes");

      $display("tile_gain: queue peak %0d tiles at a GAIN write, %0d writes during a link stall", queued_peak, stalled_writes);
      $display("tile_gain: %0d tiles with record 0 during a GAIN write, %0d on the new value, %0d held to a newer write by the tile before",
               gain_open_tiles, gain_open_newer, gain_narrowed);
      if (queued_peak < 4) report_error($sformatf("at most %0d tiles queued in the block at a GAIN write", queued_peak));
      if (stalled_writes == 0) report_error("no GAIN write during a link stall");
      if (gain_open_tiles < OPEN_ROUNDS) report_error($sformatf("only %0d tiles had record 0 during a GAIN write", gain_open_tiles));
    endtask

    static task automatic run_workload(int return_time);
      record_t records[$];
      int      tiles;
      real     ratio;
      tiles = 12;
      return_min = return_time;
      return_max = return_time;
      window_first_tile = tiles_received + 2;
      window_last_tile  = tiles_received + tiles - 1;
      reg_write(ADDR_GAIN, 24);
      for (int tile = 0; tile < tiles; tile++) begin
        workload_tile(records);
        if (tile_cycles(records) != 256) report_error("workload tile does not cost 256 rasterizer cycles");
        send_tile(records);
      end
      wait_drained("workload");
      check_counters("after the workload");

      ratio = real'(window_beats) / real'(window_last_cycle - window_first_cycle + 1);
      if (return_time == 8) begin
        // Truncated, so that a single lost cycle never prints as 1.000
        $display("FIGURE sustained_beats_per_cycle %0.3f", $floor(ratio * 1000.0) / 1000.0);
        $display("FIGURE cycles %0d", window_last_cycle - window_first_cycle + 1);
        if (window_beats != window_last_cycle - window_first_cycle + 1) begin
          report_error($sformatf("%0d beats took %0d cycles at a credit return of 8 cycles",
                                 window_beats, window_last_cycle - window_first_cycle + 1));
        end
      end else begin
        $display("beats per cycle at a credit return of %0d cycles: %0.4f (12/%0d = %0.4f)",
                 return_time, ratio, return_time + 4, 12.0 / (return_time + 4));
        if (ratio > 12.0 / (return_time + 4) + 0.002 || ratio < 12.0 / (return_time + 4) - 0.002) begin
          report_error("the credit-limited rate differs from 12 beats per credit loop");
        end
      end
    endtask

  endclass

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Both clocks run from module processes. Generated inside a class task, the
  // clock reached the clock-gate model out of order and gated registers missed edges.
  initial begin
    wait (settings_ready);
    forever begin
      #(clk_period / 2.0);
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  // Offset so that no reg_clk edge meets a clk edge
  initial begin
    wait (settings_ready);
    #(reg_period * 0.33);
    forever begin
      reg_clk = 1'b1;
      #(reg_period / 2.0);
      reg_clk = 1'b0;
      #(reg_period / 2.0 + reg_stretch);
      reg_stretch = 0.0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Figure source, core reset and framing
  // ==========================================================================

  // Inputs change at the falling edge, so that no simulator orders them against the rising one
  always @(negedge clk) begin
    rst_n       = drive_rst_n;
    fig_valid   = drive_fig_valid;
    fig_data    = drive_fig_data;
    link_credit = drive_link_credit;
  end

  always @(posedge clk) begin
    bit accepted;
    accepted = 0;

    // Record taken in the cycle that ends here
    if (rst_n === 1'b1 && fig_valid === 1'b1) begin
      if (fig_ready === 1'b1) begin
        bench::accept_record(fig_data);
        void'(fig_queue.pop_front());
        accepted       = 1;
        progress_cycle = cycle;

        // Reset in mid-tile, with the source dropping fig_valid in the same cycle
        if (reset_after_records > 0 && building != null && building.records.size() == reset_after_records) begin
          core_reset_request  = reset_after_length;
          reset_after_records = 0;
        end

        // Reset in mid-traffic, at a record taken while a beat leaves
        if (reset_in_flow > 0 && link_valid === 1'b1) begin
          core_reset_request = reset_in_flow;
          reset_in_flow      = 0;
        end
      end else if (fig_ready !== 1'b0 && clk_armed) begin
        bench::report_error("fig_ready is unknown");
      end
    end

    // Reset of the core while the bench drives it. With E the first edge that
    // samples rst_n low and F the first that samples it high again, the outputs
    // are seen at their reset values from edge E + 3 to edge F + 2. In test mode
    // the pin acts directly, so only the edges while it is low are checked there.
    if (rst_n === 1'b0) begin
      if (core_release_edges > 0) begin
        core_reset_edges   = 0;
        core_release_edges = 0;
      end
      core_reset_seen = $realtime;
      core_reset_edges++;
      if (core_reset_edges == 1) begin
        bench::flush_core_state();
      end
      if (core_reset_edges >= 4) begin
        clk_armed = 1;
      end
    end else if (core_reset_edges > 0) begin
      core_release_edges++;
    end
    if (core_reset_edges + core_release_edges >= 4 && (core_release_edges == 0 || test_mode === 1'b0)) begin
      if (fig_ready !== 1'b0 || link_valid !== 1'b0) begin
        bench::report_error($sformatf("fig_ready %b and link_valid %b must be low at edge E + %0d of a core reset (%0d edges low)",
                                      fig_ready, link_valid, core_reset_edges + core_release_edges - 1, core_reset_edges));
      end
    end
    if (core_release_edges == 3) begin
      core_reset_edges   = 0;
      core_release_edges = 0;
    end

    if (core_reset_request > 0) begin
      drive_rst_n        = 1'b0;
      core_reset_left    = core_reset_request;
      core_reset_request = 0;
      if (offer_in_reset) begin
        if (accepted || fig_valid !== 1'b1) bench::present_record();
      end else begin
        drive_fig_valid = 1'b0;
      end
    end else if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        drive_rst_n = 1'b1;
        bench::present_record();
      end else if (offer_in_reset) begin
        bench::present_record();
      end
    end else if (rst_n === 1'b1 && (accepted || fig_valid !== 1'b1)) begin
      bench::present_record();
    end
  end

  // ==========================================================================
  // Link model
  // ==========================================================================
  always @(posedge clk) begin
    // link_data holds while link_valid is low, reset included
    if (clk_armed && link_valid === 1'b0 && beat_seen && link_data !== last_beat) begin
      bench::report_error($sformatf("link_data changed while link_valid was low (rst_n %b): 0x%032h to 0x%032h",
                                    rst_n, last_beat, link_data));
      last_beat = link_data;
    end
    if (clk_armed && link_valid === 1'b1) begin
      last_beat = link_data;
      beat_seen = 1;
    end

    if (rst_n !== 1'b1) begin
      // The receive side is reset by the same rst_n
      drive_link_credit = 1'b0;
      credit_due.delete();
      rx_count  = 0;
      rx_beats.delete();
      stall_left = 0;
    end else begin
      if (link_valid === 1'b1) begin
        bench::receive_beat(link_data);
      end else if (link_valid !== 1'b0 && clk_armed) begin
        bench::report_error("link_valid is unknown");
      end

      // Credit return, one per cycle
      if (stall_left > 0) begin
        stall_left--;
      end else if (stall_percent > 0 && bench::random_range(0, 999) < stall_percent) begin
        stall_left = bench::random_range(1, 60);
      end
      if (credit_due.size() > 0 && credit_due[0] <= cycle && stall_left == 0) begin
        drive_link_credit = 1'b1;
        void'(credit_due.pop_front());
        rx_count--;
      end else begin
        drive_link_credit = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Register port monitor
  // ==========================================================================
  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
  end

  always @(posedge reg_clk) begin
    bit rose;
    rose = 0;
    if (reg_rst_n !== 1'b1) begin
      if (reg_release_edges > 0) begin
        reg_reset_edges   = 0;
        reg_release_edges = 0;
      end
      reg_reset_edges++;
      reg_reset_recent = 4;
    end else begin
      if (reg_reset_edges > 0) reg_release_edges++;
      if (reg_reset_recent > 0) reg_reset_recent--;
    end
    if (reg_reset_edges >= 4) begin
      reg_armed = 1;
    end

    // Reset values from edge E + 3 to edge F + 2, as for the core reset
    if (reg_reset_edges + reg_release_edges >= 4 && (reg_release_edges == 0 || test_mode === 1'b0)) begin
      if (reg_ack !== 1'b0 || reg_rdata !== 32'd0) begin
        bench::report_error($sformatf("reg_ack %b and reg_rdata 0x%08h at edge E + %0d of a register-port reset (%0d edges low)",
                                      reg_ack, reg_rdata, reg_reset_edges + reg_release_edges - 1, reg_reset_edges));
      end
      request_acked = 0;
    end
    if (reg_release_edges == 3) begin
      reg_reset_edges   = 0;
      reg_release_edges = 0;
    end

    if (reg_armed) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
        bench::report_error("reg_ack is unknown");
      end

      // Four-phase order
      if (reg_ack === 1'b1 && previous_ack === 1'b0) begin
        rose = 1;
        progress_cycle = cycle;
        a_ack_rise: assert ((reg_req === 1'b1 && previous_req === 1'b1 && !request_acked) || reg_reset_recent > 0)
          else bench::report_error("reg_ack rose without a fresh request");
        request_acked = 1;
      end
      if (reg_ack === 1'b0 && previous_ack === 1'b1) begin
        progress_cycle = cycle;
        a_ack_fall: assert (previous_req === 1'b0 || reg_reset_recent > 0)
          else bench::report_error("reg_ack fell while reg_req was high");
      end
      if (reg_req === 1'b0) begin
        request_acked = 0;
      end

      // reg_ack follows reg_req within 8 reg_clk cycles outside both resets
      if (reg_req !== reg_ack && reg_reset_recent == 0 && $realtime - core_reset_seen > 2.0 * reg_period) begin
        ack_wait++;
        if (ack_wait > ack_wait_peak) ack_wait_peak = ack_wait;
        a_ack_latency: assert (ack_wait <= 9)
          else bench::report_error($sformatf("reg_ack has not followed reg_req %b for %0d reg_clk cycles", reg_req, ack_wait - 1));
      end else begin
        ack_wait = 0;
      end

      // reg_rdata changes only with the acknowledge of a read
      a_rdata_hold: assert (reg_rdata === previous_rdata || (rose && reg_we === 1'b0) || reg_reset_recent > 0)
        else bench::report_error($sformatf("reg_rdata changed from 0x%08h to 0x%08h outside a read", previous_rdata, reg_rdata));
    end

    previous_req   = reg_req;
    previous_ack   = reg_ack;
    previous_rdata = reg_rdata;
  end

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("reg_period_ns=%f", reg_period));
    void'($value$plusargs("credit_return=%d", credit_return));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
    for (int i = 0; i < 8; i++) void'(bench::random_next());
    foreach (fault_current[address]) fault_current[address] = 'x;
    gain_writes.push_back('{32'd0, 0.0, 0.0});
    $display("run %s seed %0d clk %0.3f ns reg_clk %0.3f ns", test_name, seed, clk_period, reg_period);
    settings_ready = 1;

    // Both resets from power-up
    repeat (4) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    wait (rst_n === 1'b1);
    repeat (10) @(posedge clk);
    if (!clk_armed || !reg_armed) bench::report_error("resets did not reach the monitors");

    // The fault map is unknown after power-up
    case (test_name)
      "figures", "bypass": bench::write_fault_map("good");
      "faults":            bench::write_fault_map("mixed");
      default:             bench::write_fault_map("sparse");
    endcase

    case (test_name)
      "figures":       bench::run_figures();
      "bypass":        bench::run_bypass();
      "faults":        bench::run_faults();
      "credits":       bench::run_credits();
      "registers":     bench::run_registers();
      "core_reset":    bench::run_core_reset();
      "reg_reset":     bench::run_reg_reset();
      "tile_gain":     bench::run_tile_gain();
      "workload":      bench::run_workload(8);
      "credit_margin": bench::run_workload(credit_return > 0 ? credit_return : 9);
      default:         bench::report_error($sformatf("unknown test %s", test_name));
    endcase

    $display("run %s: %0d tiles accepted, %0d tiles checked, %0d cycles, register handshake edges at most %0d reg_clk cycles apart",
             test_name, tiles_accepted, tiles_received, cycle, ack_wait_peak - 1);
    bench::finish_run();
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  always @(posedge clk) begin
    if (cycle - progress_cycle > longint'(WATCHDOG_CYCLES)) begin
      bench::report_error($sformatf("watchdog: nothing moved for %0d cycles at %s (%0d records queued, %0d tiles expected, %0d beats held)",
                             WATCHDOG_CYCLES, drain_what, fig_queue.size(), expected.size(), rx_count));
      bench::finish_run();
    end
    if ($realtime > RUN_LIMIT_NS) begin
      bench::report_error("watchdog: run time limit");
      bench::finish_run();
    end
  end

endmodule
