diff -ru a/tb/pdr_slice_tb.sv b/tb/pdr_slice_tb.sv
--- a/tb/pdr_slice_tb.sv
+++ b/tb/pdr_slice_tb.sv
@@ -17,6 +17,8 @@
 
   string test_name     = "figures";
   int    seed          = 1;
+  string then_name     = "";
+  int    then_seed     = 1;
   real   clk_period    = 1.0;
   real   reg_period    = 10.0;
   real   reg_stretch   = 0.0;
@@ -175,6 +177,24 @@
   int            peak_reads        = 0;
   int            peak_exact        = 0;
 
+  // Stall flags, and the link and source controls that make the stalls
+  pdr_stall_model stall               = new();
+  realtime        clk_rise_time       = 0;
+  int             credit_hold_beat    = -1;
+  int             credit_hold_cycles  = 0;
+  int             credit_delay_beat   = -1;
+  int             credit_delay_cycles = 0;
+  bit             offer_when_ready    = 0;
+  int             offers_held_back    = 0;
+  bit             stray_offer         = 0;
+  int             stray_edges         = 0;
+  int             status_reads        = 0;
+
+  // Counts at the start of the run's second test
+  int             phase_tiles_accepted = 0;
+  int             phase_tiles_received = 0;
+  longint         phase_cycle          = 0;
+
   // Statistics
   int      bypass_hits[7]   = '{default: 0};
   int      boundary_hits    = 0;
@@ -206,6 +226,11 @@
       return random_state[31:0];
     endfunction
 
+    static function automatic void seed_random(int value);
+      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(value) << 17) ^ 64'(value);
+      for (int i = 0; i < 8; i++) void'(random_next());
+    endfunction
+
     static function automatic int random_range(int low, int high);
       if (high <= low) return low;
       return low + int'(random_next() % (high - low + 1));
@@ -319,6 +344,7 @@
 
       // Credit goes back return time cycles after the beat's cycle
       due = cycle + longint'(random_range(return_min, return_max)) - 1;
+      if (credit_delay_beat >= 0 && rx_beats.size() >= credit_delay_beat) due += longint'(credit_delay_cycles);
       if (due <= last_due) due = last_due + 1;
       last_due = due;
       credit_due.push_back(due);
@@ -332,6 +358,12 @@
 
       if (rx_beats.size() == 0) load.first_beat(load_tiles_out, $realtime);
       rx_beats.push_back(beat);
+
+      // Every credit held back for a while from a beat of the tile on
+      if (rx_beats.size() == credit_hold_beat) begin
+        stall_left       = credit_hold_cycles;
+        credit_hold_beat = -1;
+      end
       if (rx_beats.size() == TILE_BEATS) begin
         if (expected.size() == 0) begin
           report_error($sformatf("tile of 256 beats arrived with no tile expected (%0d received)", tiles_received));
@@ -637,6 +669,7 @@
       int      gain_index;
       int      fault_word;
       int      fault_index;
+      bit      watched;
       realtime request_time;
       gain_index  = -1;
       fault_index = -1;
@@ -651,6 +684,14 @@
       reg_wdata = data;
       request_time      = $realtime;
       request_rise_time = request_time;
+      watched = 1;
+      if (!write && address[15:2] == ADDR_STATUS[15:2]) begin
+        stall.open(ACCESS_READ, request_time);
+      end else if (write && address[15:2] == ADDR_CONTROL[15:2] && data[0]) begin
+        stall.open(ACCESS_CLEAR, request_time);
+      end else begin
+        watched = 0;
+      end
       if (write && address[15:2] == ADDR_GAIN[15:2]) begin
         gain_writes.push_back('{data & GAIN_MASK, $realtime, -1.0});
         gain_index = gain_writes.size() - 1;
@@ -667,8 +708,10 @@
         @(posedge reg_clk);
         waited++;
         if (reg_abort && !hold) begin
+          // The core can still begin the access until the reset has dropped the request level
           @(negedge reg_clk);
           reg_req = 1'b0;
+          if (watched) stall.cut($realtime + 4.0 * reg_period);
           while (reg_rst_n !== 1'b1) @(posedge reg_clk);
           return;
         end
@@ -677,9 +720,11 @@
         report_error($sformatf("no acknowledge for %s of 0x%04h", write ? "write" : "read", address));
         @(negedge reg_clk);
         reg_req = 1'b0;
+        if (watched) stall.cut($realtime);
         return;
       end
       read_data = reg_rdata;
+      if (watched) stall.close(ack_rise_time);
       if (gain_index >= 0) gain_writes[gain_index].ack_time = ack_rise_time;
       if (fault_index >= 0) fault_writes[fault_word][fault_index].ack_time = ack_rise_time;
       if (write && address[15:2] == ADDR_CONTROL[15:2] && data[0]) load.clear(request_time, ack_rise_time);
@@ -974,7 +1019,7 @@
       reg_expect(ADDR_FIG_MALFORMED, 32'(count_malformed), {where, " FIG_MALFORMED"});
       reg_expect(ADDR_CLAMPED, 32'(count_clamped), {where, " CLAMPED"});
       reg_expect(ADDR_LOST, 32'(count_lost), {where, " LOST"});
-      reg_expect(ADDR_STATUS, 32'(((tiles_since_reset % 2) << 4) | CREDITS), {where, " STATUS"});
+      check_status({where, " STATUS"}, -1, -1, 1);
       check_peak(where);
     endtask
 
@@ -1422,7 +1467,7 @@
       // Reset values and read-only registers
       reg_expect(ADDR_ID, ID_VALUE, "reset");
       reg_expect(ADDR_CONTROL, 0, "reset");
-      reg_expect(ADDR_STATUS, 32'h0000_000C, "reset");
+      check_status("reset", 0, 0, 1);
       reg_expect(ADDR_GAIN, 0, "reset");
       for (int address = int'(ADDR_TILES_IN); address <= int'(ADDR_LOST); address += 4) reg_expect(16'(address), 0, "reset");
       check_peak("reset");
@@ -1432,7 +1477,7 @@
       reg_write(ADDR_LOST, 32'h1234_5678);
       reg_write(ADDR_RASTER_PEAK, 32'hFFFF_FFFF);
       reg_expect(ADDR_ID, ID_VALUE, "write to ID");
-      reg_expect(ADDR_STATUS, 32'h0000_000C, "write to STATUS");
+      check_status("write to STATUS", 0, 0, 1);
       reg_expect(ADDR_TILES_IN, 0, "write to TILES_IN");
       reg_expect(ADDR_LOST, 0, "write to LOST");
       check_peak("write to RASTER_PEAK");
@@ -1540,6 +1585,19 @@
       check_counters("after test mode");
     endtask
 
+    // Stretches one low phase of reg_clk so that the fall after next, the
+    // sweep's reference, has one phase against clk in every call (the rise
+    // after it midway between two clk rises). An offset then names the same
+    // clk edge of the access whatever the periods and their drift.
+    static task automatic align_reg_clk();
+      real lag;
+      @(posedge reg_clk);
+      lag = $realtime + 1.5 * reg_period - clk_rise_time;
+      reg_stretch = 0.5 * clk_period - 0.5 * reg_period - lag;
+      reg_stretch = reg_stretch - clk_period * $floor(reg_stretch / clk_period);
+      @(negedge reg_clk);
+    endtask
+
     // A RASTER_PEAK read or a CLEAR whose request rises lead reg_clk cycles
     // after a reference edge, beside a tile queued offset clk cycles after it.
     // The value is the read's, or the peak once the tile has left.
@@ -1547,6 +1605,7 @@
                                              input record_t records[$], output int value);
       logic [31:0] data;
       bit          done;
+      align_reg_clk();
       @(negedge reg_clk);
       fork
         begin
@@ -2228,6 +2287,557 @@
       end
     endtask
 
+    // ========================================================================
+    // Stall flags
+    // ========================================================================
+    // A STATUS read checked against the stall model, which takes bits 6:5 and
+    // 3:0 from one clk edge of the access. Bits 31:7 read 0.
+    static task automatic read_status(input string where, output logic [31:0] data, output bit done,
+                                      input bit start_now = 0);
+      string allowed;
+      reg_access(0, ADDR_STATUS, '0, data, done, 0, start_now);
+      if (!done) return;
+      while (!stall.settled()) @(posedge clk);
+      status_reads++;
+      if (!stall.observe(data, allowed)) begin
+        report_error($sformatf("%s: STATUS reads 0x%08h, the stall model allows bits 6:5 and 3:0 of %s", where, data, allowed));
+      end
+      if (data[31:7] !== '0) begin
+        report_error($sformatf("%s: STATUS reads 0x%08h, bits 31:7 must read 0", where, data));
+      end
+      if (stall.problem != "") begin
+        report_error($sformatf("%s: stall model: %s", where, stall.problem));
+        stall.problem = "";
+      end
+    endtask
+
+    // With the flags that the case itself fixes (-1 for either), and when
+    // idle the tile parity and every credit back
+    static task automatic check_status(string where, int credit_flag = -1, int fig_flag = -1, bit idle = 0,
+                                       bit start_now = 0);
+      logic [31:0] data;
+      bit          done;
+      read_status(where, data, done, start_now);
+      if (!done) return;
+      if (idle && data[4:0] !== 5'(((tiles_since_reset % 2) << 4) | CREDITS)) begin
+        report_error($sformatf("%s: STATUS reads 0x%08h, expected bits 4:0 of 0x%02h", where, data,
+                               ((tiles_since_reset % 2) << 4) | CREDITS));
+      end
+      if (credit_flag >= 0 && data[5] !== 1'(credit_flag)) begin
+        report_error($sformatf("%s: CREDIT_STALL reads %b, expected %0d", where, data[5], credit_flag));
+      end
+      if (fig_flag >= 0 && data[6] !== 1'(fig_flag)) begin
+        report_error($sformatf("%s: FIG_STALL reads %b, expected %0d", where, data[6], fig_flag));
+      end
+    endtask
+
+    // Moves reg_clk against clk by a random part of a clk period
+    static task automatic shift_reg_phase();
+      @(posedge reg_clk);
+      reg_stretch = clk_period * real'(random_range(0, 99)) / 100.0;
+    endtask
+
+    static task automatic clear_flags(string where);
+      clear_in_traffic();
+      check_status(where, 0, 0);
+    endtask
+
+    static task automatic send_short_tiles(int tiles, int low, int high);
+      record_t records[$];
+      for (int tile = 0; tile < tiles; tile++) begin
+        random_tile(records, random_range(low, high));
+        send_tile(records);
+      end
+    endtask
+
+    // Tiles that take far longer to rasterize than to arrive, so that both
+    // figure buffers fill while the source still offers
+    static task automatic send_heavy_tiles(int tiles);
+      record_t records[$];
+      for (int tile = 0; tile < tiles; tile++) begin
+        records = '{random_figure("full_plane"), random_figure("full_plane")};
+        for (int i = 0; i < 4; i++) records.push_back(random_figure(random_kind(), 96));
+        send_tile(records);
+      end
+    endtask
+
+    // The link stops inside a frame for want of credits, and the source keeps
+    // offering while both figure buffers are taken
+    static task automatic make_both_stalls(string where);
+      credit_hold_beat   = random_range(16, 120);
+      credit_hold_cycles = random_range(300, 600);
+      send_heavy_tiles(4);
+      wait_drained(where);
+      check_status({"after ", where}, 1, 1, 1);
+    endtask
+
+    // A beat of the tile in the receiver and none for some cycles
+    static task automatic wait_link_stopped(int quiet_cycles);
+      int quiet;
+      quiet = 0;
+      while (quiet < quiet_cycles) begin
+        @(posedge clk);
+        if (link_valid === 1'b0 && rx_beats.size() > 0) begin
+          quiet++;
+        end else begin
+          quiet = 0;
+        end
+      end
+    endtask
+
+    static task automatic run_credit_stall();
+      record_t records[$];
+      int      received;
+      int      outcomes[2];
+      return_min = 1;
+      return_max = 8;
+      reg_write(ADDR_GAIN, random_range(0, 63));
+      check_status("before any traffic", 0, 0, 1);
+
+      // Every credit back within 8 cycles: the link never stops inside a frame
+      send_short_tiles(6, 1, 8);
+      for (int read = 0; read < 4; read++) begin
+        repeat (random_range(100, 400)) @(posedge clk);
+        shift_reg_phase();
+        check_status("read while credits return within 8 cycles", 0);
+      end
+      wait_drained("credits returned within 8 cycles");
+      check_status("after credits returned within 8 cycles", 0, -1, 1);
+
+      // Exactly 8 cycles, one beat in every cycle
+      return_min = 8;
+      return_max = 8;
+      for (int tile = 0; tile < 3; tile++) begin
+        workload_tile(records);
+        send_tile(records);
+      end
+      for (int read = 0; read < 2; read++) begin
+        repeat (random_range(200, 400)) @(posedge clk);
+        check_status("read while every credit returns after 8 cycles", 0);
+      end
+      wait_drained("credits returned after 8 cycles");
+      check_status("after credits returned after 8 cycles", 0, -1, 1);
+
+      // Credits of the last 12 beats held back: the counter reaches 0 with the
+      // frame's last read, and the flag stays 0. With 13 held back the link
+      // stops before the last beat, which sets it.
+      return_min = 1;
+      return_max = 3;
+      for (int held = 12; held <= 13; held++) begin
+        string where;
+        where = $sformatf("credits of the last %0d beats of the last tile held back", held);
+        clear_flags("after a CLEAR with the link idle");
+        received            = tiles_received;
+        credit_delay_beat   = TILE_BEATS - held;
+        credit_delay_cycles = 240;
+        random_tile(records, random_range(1, 4));
+        send_tile(records);
+        wait (tiles_received == received + 1);
+        credit_delay_beat = -1;
+        check_status({"read while the ", where}, (held == 13) ? 1 : 0, 0);
+        wait_drained(where);
+        check_status({"after the ", where}, (held == 13) ? 1 : 0, 0, 1);
+      end
+
+      // The same 12 held back with the next tile behind: between two frames
+      // the flag may go either way
+      clear_flags("after a CLEAR with the link idle");
+      received            = tiles_received;
+      credit_delay_beat   = TILE_BEATS - 12;
+      credit_delay_cycles = 300;
+      send_short_tiles(2, 1, 3);
+      wait (tiles_received == received + 1);
+      credit_delay_beat = -1;
+      check_status("read with the counter at 0 between two frames");
+      wait_drained("counter at 0 between two frames");
+      check_status("after the counter stood at 0 between two frames", -1, -1, 1);
+
+      // Credits held back inside a frame, then a CLEAR once the link has long
+      // run again
+      return_min = 1;
+      return_max = 8;
+      clear_flags("after a CLEAR with the link idle");
+      credit_hold_beat   = random_range(20, 200);
+      credit_hold_cycles = random_range(40, 300);
+      send_short_tiles(2, 1, 6);
+      wait (credit_hold_beat < 0);
+      check_status("read while the link waits for credits");
+      wait_drained("credits held back inside a frame");
+      check_status("after credits held back inside a frame", 1, -1, 1);
+      repeat (random_range(50, 300)) @(posedge clk);
+      shift_reg_phase();
+      clear_flags("after a CLEAR with the stall stopped well before it");
+
+      // A stall that lasts through the CLEAR and the read after it
+      credit_hold_beat   = random_range(20, 150);
+      credit_hold_cycles = 3000;
+      random_tile(records, random_range(1, 4));
+      send_tile(records);
+      wait (credit_hold_beat < 0);
+      wait_link_stopped(20);
+      shift_reg_phase();
+      clear_in_traffic();
+      check_status("after a CLEAR while the link waits for credits", 1, 0);
+      if (stall_left == 0) report_error("the credit stall ended before the read after the CLEAR");
+      stall_left = 0;
+      wait_drained("a stall lasting through a CLEAR");
+      check_status("after a stall lasting through a CLEAR", 1, 0, 1);
+
+      // A stall of about 30 cycles that begins around a CLEAR, then around a
+      // read, each while a tile streams
+      outcomes = '{0, 0};
+      for (int round = 0; round < 16; round++) begin
+        bit          clear;
+        int          start;
+        logic [31:0] data;
+        bit          done;
+        clear = round < 8;
+        clear_flags("after a CLEAR with the link idle");
+        random_tile(records, random_range(1, 3));
+        send_tile(records);
+        wait (rx_beats.size() >= 16);
+        start = random_range(0, 160);
+        fork
+          begin
+            repeat (40) @(posedge clk);
+            if (clear) begin
+              clear_in_traffic();
+            end else begin
+              read_status("read while a credit stall begins", data, done);
+              if (done) outcomes[data[5]]++;
+            end
+          end
+          begin
+            repeat (start) @(posedge clk);
+            stall_left = 30;
+          end
+        join
+        wait_drained("a credit stall around an access");
+        if (clear) begin
+          read_status("after a CLEAR that meets a credit stall", data, done);
+          if (done) outcomes[data[5]]++;
+        end
+      end
+      $display("credit stalls around a CLEAR or a read: CREDIT_STALL read 0 %0d times and 1 %0d times", outcomes[0], outcomes[1]);
+      if (outcomes[0] == 0 || outcomes[1] == 0) report_error("the stalls around an access never gave both values");
+      check_cleared_counters();
+      check_counters("after the credit stalls");
+    endtask
+
+    static task automatic run_fig_stall();
+      localparam int BLOCK_FIGURES = 160;
+      record_t     records[$];
+      int          outcomes[2];
+      int          undecided;
+      return_min = 1;
+      return_max = 8;
+      reg_write(ADDR_GAIN, random_range(0, 63));
+      check_status("before any traffic", 0, 0, 1);
+
+      // A source that offers only while fig_ready is high
+      offer_when_ready = 1;
+      send_heavy_tiles(6);
+      for (int read = 0; read < 3; read++) begin
+        repeat (random_range(200, 800)) @(posedge clk);
+        shift_reg_phase();
+        check_status("read while the source waits for fig_ready", 0, 0);
+      end
+      wait_drained("a source that waits for fig_ready");
+      check_status("after a source that waits for fig_ready", 0, 0, 1);
+      offer_when_ready = 0;
+      $display("records held back by the source while fig_ready was low: %0d cycles", offers_held_back);
+      if (offers_held_back == 0) report_error("fig_ready never fell while the source waited for it");
+
+      // A source that holds its record while fig_ready is low
+      send_heavy_tiles(6);
+      for (int read = 0; read < 3; read++) begin
+        repeat (random_range(200, 800)) @(posedge clk);
+        shift_reg_phase();
+        check_status("read while the source holds a record that the block does not take", 0);
+      end
+      wait_drained("a source that holds records");
+      check_status("after a source that held records while fig_ready was low", 0, 1, 1);
+      repeat (random_range(50, 300)) @(posedge clk);
+      clear_flags("after a CLEAR with every offer taken well before it");
+
+      // A long tile, a short one behind it and two records of a third leave
+      // both figure buffers and the skid register full, with no record offered
+      records.delete();
+      for (int i = 0; i < BLOCK_FIGURES; i++) records.push_back(random_figure("full_plane"));
+      send_tile(records);
+      send_short_tiles(1, 1, 2);
+      records = '{random_figure(random_kind(), 96), random_figure(random_kind(), 96)};
+      send_tile(records);
+      wait (fig_queue.size() == 0);
+      repeat (8) @(posedge clk);
+      if (fig_ready !== 1'b0) report_error("fig_ready is high behind a full figure input");
+
+      // An offer that lasts through a CLEAR and the read after it
+      stray_offer = 1;
+      repeat (3) @(posedge clk);
+      shift_reg_phase();
+      clear_in_traffic();
+      check_status("after a CLEAR during an offer that the block does not take", 0, 1);
+      stray_offer = 0;
+      repeat (2) @(posedge clk);
+
+      // One-edge offers around a CLEAR, then around a read. An offer before the
+      // request is cleared or seen, one after the acknowledge sets the flag or
+      // is missed, and one in between may go either way.
+      outcomes  = '{0, 0};
+      undecided = 0;
+      for (int round = 0; round < 24; round++) begin
+        bit          clear;
+        int          start;
+        int          want;
+        int          edges;
+        realtime     offer_time;
+        realtime     request;
+        realtime     acknowledge;
+        logic [31:0] data;
+        bit          done;
+        clear = round < 12;
+        clear_flags("after a CLEAR behind a full figure input");
+        start = random_range(1, 140);
+        edges = stray_edges;
+        fork
+          begin
+            repeat (40) @(posedge clk);
+            if (clear) begin
+              reg_access(1, ADDR_CONTROL, 32'h1, data, done);
+            end else begin
+              read_status("read while an offer meets a full figure input", data, done);
+            end
+            request     = request_rise_time;
+            acknowledge = ack_rise_time;
+            if (clear) begin
+              clear_request = request;
+              clear_ack     = acknowledge;
+            end
+          end
+          begin
+            repeat (start) @(posedge clk);
+            stray_offer = 1;
+            @(posedge clk);
+            stray_offer = 0;
+            offer_time = $realtime;
+          end
+        join
+        if (stray_edges != edges + 1) begin
+          report_error("an offer met fig_ready high behind a full figure input");
+          continue;
+        end
+        if (clear) begin
+          want = (offer_time < request) ? 0 : (offer_time > acknowledge) ? 1 : -1;
+          read_status("after a CLEAR that meets a one-edge offer", data, done);
+        end else begin
+          want = (offer_time < request) ? 1 : (offer_time > acknowledge) ? 0 : -1;
+        end
+        if (!done) continue;
+        if (want < 0) undecided++;
+        outcomes[data[6]]++;
+        if (want >= 0 && data[6] !== 1'(want)) begin
+          report_error($sformatf("FIG_STALL reads %b after an offer at %0.1f ns against a %s from %0.1f to %0.1f ns, expected %0d",
+                                 data[6], offer_time, clear ? "CLEAR" : "read", request, acknowledge, want));
+        end
+        if (data[5] !== 1'b0) report_error("CREDIT_STALL set with the link idle");
+      end
+      $display("one-edge offers around a CLEAR or a read: FIG_STALL read 0 %0d times and 1 %0d times, %0d offers inside the access",
+               outcomes[0], outcomes[1], undecided);
+      if (outcomes[0] == 0 || outcomes[1] == 0 || undecided == 0) report_error("the offers around an access missed a case");
+      if (fig_ready !== 1'b0) report_error("the figure input emptied before the offers ended");
+
+      // Reads while the long tile is rasterized, until the input takes records again
+      while (fig_ready !== 1'b1) begin
+        repeat (2000) @(posedge clk);
+        check_status("read behind a full figure input", 0);
+      end
+      wait_drained("a full figure input");
+      check_cleared_counters();
+      check_counters("after the figure stalls");
+    endtask
+
+    static task automatic run_stall_reset();
+      record_t     records[$];
+      logic [31:0] data;
+      bit          done;
+      return_min = 1;
+      return_max = 8;
+      reg_write(ADDR_GAIN, random_range(0, 63));
+
+      // A register-port reset alone leaves both flags, set or clear
+      make_both_stalls("stalls of both kinds");
+      reg_port_reset(random_range(RESET_MINIMUM, 6));
+      check_status("read in the first reg_clk cycle after a register-port reset", 1, 1, 1, 1);
+      fork
+        reg_access(0, ADDR_STATUS, '0, data, done);
+        begin
+          wait (reg_req === 1'b1);
+          repeat (random_range(0, 6)) @(posedge reg_clk);
+          reg_port_reset(random_range(RESET_MINIMUM, 6));
+          check_status("read in the first reg_clk cycle after a register-port reset that cut a read", 1, 1, 1, 1);
+        end
+      join
+      clear_flags("after a CLEAR with the block idle");
+      shift_reg_phase();
+      reg_port_reset(random_range(RESET_MINIMUM, 6));
+      check_status("read in the first reg_clk cycle after a register-port reset with the flags clear", 0, 0, 1, 1);
+
+      // A CLEAR cut by a register-port reset may or may not have acted
+      for (int round = 0; round < 4; round++) begin
+        make_both_stalls("stalls before a CLEAR cut by a register-port reset");
+        fork
+          reg_access(1, ADDR_CONTROL, 32'h1, data, done);
+          begin
+            wait (reg_req === 1'b1);
+            repeat (random_range(0, 6)) @(posedge reg_clk);
+            reg_port_reset(random_range(RESET_MINIMUM, 6));
+            check_status("read in the first reg_clk cycle after a register-port reset that cut a CLEAR", -1, -1, 1, 1);
+          end
+        join
+      end
+
+      // Core reset with both flags set and no record offered across its end
+      make_both_stalls("stalls before a core reset");
+      core_reset(random_range(RESET_MINIMUM, 6));
+      check_status("read in the first cycle after a core reset", 0, 0, 1, 1);
+
+      // Core reset while the link waits for credits and records wait at the input
+      credit_hold_beat   = random_range(16, 120);
+      credit_hold_cycles = 2000;
+      send_heavy_tiles(4);
+      wait (credit_hold_beat < 0);
+      wait_link_stopped(20);
+      check_status("read while both stalls last", 1, 1);
+      core_reset(random_range(RESET_MINIMUM, 6));
+      check_status("read in the first cycle after a core reset in mid-traffic", 0, 0, 1, 1);
+      wait_drained("a core reset in mid-traffic");
+      check_status("after a core reset in mid-traffic", 0, 0, 1);
+
+      // A read requested while the core reset lasts returns the flags before or after it
+      make_both_stalls("stalls before a read during a core reset");
+      fork
+        begin
+          @(posedge clk);
+          core_reset_request = random_range(RESET_MINIMUM, 12);
+          wait (rst_n === 1'b0);
+          wait (rst_n === 1'b1);
+        end
+        begin
+          wait (rst_n === 1'b0);
+          repeat (random_range(0, 4)) @(posedge clk);
+          check_status("read requested during a core reset");
+        end
+      join
+      check_status("after a read requested during a core reset", 0, 0, 1);
+
+      // fig_valid held high across the end of a core reset sets FIG_STALL at
+      // edge F + 2, with the records offered from the first cycle after it and
+      // with them offered through the whole reset
+      for (int round = 0; round < 2; round++) begin
+        clear_flags("after a CLEAR before a core reset");
+        random_tile(records, random_range(1, 4));
+        records[records.size() - 1][60] = 1'b1;
+        if (round == 0) begin
+          foreach (records[i]) restart_records.push_back(records[i]);
+          core_reset(random_range(RESET_MINIMUM, 6));
+        end else begin
+          offer_in_reset = 1;
+          fork
+            core_reset(random_range(RESET_MINIMUM, 6));
+            begin
+              wait (rst_n === 1'b0);
+              send_tile(records);
+            end
+          join
+          offer_in_reset = 0;
+        end
+        check_status("read in the first cycle after a core reset with a record offered", 0, -1, 0, 1);
+        wait_drained("a record offered across the end of a core reset");
+        check_status("after a record offered across the end of a core reset", 0, 1, 1);
+      end
+
+      // A first offer at edge F + 2 sets the flag, and one at F + 3, where
+      // fig_ready is high again, does not
+      for (int late = 0; late < 2; late++) begin
+        clear_flags("after a CLEAR before a core reset");
+        core_reset(random_range(RESET_MINIMUM, 6));
+        @(posedge clk);
+        if (late) @(posedge clk);
+        @(negedge clk);
+        random_tile(records, random_range(1, 4));
+        send_tile(records);
+        wait_drained("a first offer after a core reset");
+        check_status($sformatf("after a first offer at edge F + %0d of a core reset", late ? 3 : 2), 0, late ? 0 : 1, 1);
+      end
+      check_cleared_counters();
+      check_counters("after the resets with stall flags");
+    endtask
+
+    // ========================================================================
+    // Tests of a run
+    // ========================================================================
+    static task automatic run_test();
+      case (test_name)
+        "figures":       run_figures();
+        "bypass":        run_bypass();
+        "faults":        run_faults();
+        "credits":       run_credits();
+        "registers":     run_registers();
+        "core_reset":    run_core_reset();
+        "reg_reset":     run_reg_reset();
+        "tile_gain":     run_tile_gain();
+        "workload":      run_workload(8);
+        "credit_margin": run_workload(credit_return > 0 ? credit_return : 9);
+        "credit_stall":  run_credit_stall();
+        "fig_stall":     run_fig_stall();
+        "stall_reset":   run_stall_reset();
+        default:         report_error($sformatf("unknown test %s", test_name));
+      endcase
+    endtask
+
+    static function automatic void print_summary();
+      $display("run %s: %0d tiles accepted, %0d tiles checked, %0d cycles, register handshake edges at most %0d reg_clk cycles apart",
+               test_name, tiles_accepted - phase_tiles_accepted, tiles_received - phase_tiles_received,
+               cycle - phase_cycle, ack_wait_peak - 1);
+      $display("run %s: %0d RASTER_PEAK reads checked, %0d of them against one value", test_name, peak_reads, peak_exact);
+      $display("run %s: %0d STATUS reads checked, %0d with more than one allowed word, stall edges sure %0d and %0d, possible %0d and %0d (CREDIT_STALL, FIG_STALL)",
+               test_name, status_reads, stall.reads_open, stall.sure_edges[0], stall.sure_edges[1], stall.maybe_edges[0],
+               stall.maybe_edges[1]);
+    endfunction
+
+    // The second test starts from a core reset, on its own seed and with the
+    // link and the source at their defaults. The reset clears GAIN, the
+    // counters and the flags, and the fault map stays as the first test left it.
+    static task automatic start_second_test();
+      wait_drained({"the end of run ", test_name});
+      return_min        = 8;
+      return_max        = 8;
+      stall_percent     = 0;
+      fig_gap_percent   = 0;
+      gain_distinct     = 0;
+      window_first_tile = -1;
+      window_last_tile  = -1;
+      core_reset(6);
+      repeat (10) @(posedge clk);
+
+      // Statistics of the second test alone
+      phase_tiles_accepted = tiles_accepted;
+      phase_tiles_received = tiles_received;
+      phase_cycle          = cycle;
+      ack_wait_peak        = 0;
+      peak_reads           = 0;
+      peak_exact           = 0;
+      status_reads         = 0;
+      stall.reads_open     = 0;
+      stall.sure_edges     = '{0, 0};
+      stall.maybe_edges    = '{0, 0};
+
+      $display("run %s seed %0d after run %s, from a core reset", then_name, then_seed, test_name);
+      test_name = then_name;
+      seed_random(then_seed);
+    endtask
+
   endclass
 
   // ==========================================================================
@@ -2262,6 +2872,21 @@
     cycle <= cycle + 1;
   end
 
+  // Every edge's pins go to the stall model
+  always @(posedge clk) begin
+    stall_pins_t pins;
+    clk_rise_time    = $realtime;
+    pins.when        = $realtime;
+    pins.rst_n       = rst_n;
+    pins.test_mode   = test_mode;
+    pins.fig_valid   = fig_valid;
+    pins.fig_ready   = fig_ready;
+    pins.fig_last    = fig_data[60];
+    pins.link_valid  = link_valid;
+    pins.link_credit = link_credit;
+    stall.sample(pins);
+  end
+
   // ==========================================================================
   // Figure source, core reset and framing
   // ==========================================================================
@@ -2272,6 +2897,16 @@
     fig_valid   = drive_fig_valid;
     fig_data    = drive_fig_data;
     link_credit = drive_link_credit;
+
+    // A source that waits for fig_ready, and an offer that meets a block not ready
+    if (offer_when_ready && fig_valid && fig_ready !== 1'b1) begin
+      fig_valid = 1'b0;
+      offers_held_back++;
+    end
+    if (stray_offer && fig_ready === 1'b0) begin
+      fig_valid = 1'b1;
+      stray_edges++;
+    end
   end
 
   always @(posedge clk) begin
@@ -2489,8 +3124,9 @@
     void'($value$plusargs("period_ns=%f", clk_period));
     void'($value$plusargs("reg_period_ns=%f", reg_period));
     void'($value$plusargs("credit_return=%d", credit_return));
-    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
-    for (int i = 0; i < 8; i++) void'(bench::random_next());
+    void'($value$plusargs("then=%s", then_name));
+    void'($value$plusargs("then_seed=%d", then_seed));
+    bench::seed_random(seed);
     foreach (fault_current[address]) fault_current[address] = 'x;
     gain_writes.push_back('{32'd0, 0.0, 0.0});
     $display("run %s seed %0d clk %0.3f ns reg_clk %0.3f ns", test_name, seed, clk_period, reg_period);
@@ -2511,23 +3147,14 @@
       default:             bench::write_fault_map("sparse");
     endcase
 
-    case (test_name)
-      "figures":       bench::run_figures();
-      "bypass":        bench::run_bypass();
-      "faults":        bench::run_faults();
-      "credits":       bench::run_credits();
-      "registers":     bench::run_registers();
-      "core_reset":    bench::run_core_reset();
-      "reg_reset":     bench::run_reg_reset();
-      "tile_gain":     bench::run_tile_gain();
-      "workload":      bench::run_workload(8);
-      "credit_margin": bench::run_workload(credit_return > 0 ? credit_return : 9);
-      default:         bench::report_error($sformatf("unknown test %s", test_name));
-    endcase
+    bench::run_test();
+    bench::print_summary();
 
-    $display("run %s: %0d tiles accepted, %0d tiles checked, %0d cycles, register handshake edges at most %0d reg_clk cycles apart",
-             test_name, tiles_accepted, tiles_received, cycle, ack_wait_peak - 1);
-    $display("run %s: %0d RASTER_PEAK reads checked, %0d of them against one value", test_name, peak_reads, peak_exact);
+    if (then_name != "") begin
+      bench::start_second_test();
+      bench::run_test();
+      bench::print_summary();
+    end
     bench::finish_run();
   end
 
