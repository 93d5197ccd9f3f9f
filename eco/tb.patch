diff --git a/tb/pdr_slice_tb.sv b/tb/pdr_slice_tb.sv
index e1e488c..6d13a82 100644
--- a/tb/pdr_slice_tb.sv
+++ b/tb/pdr_slice_tb.sv
@@ -165,6 +165,15 @@ module pdr_slice_tb;
   int          ack_wait          = 0;
   int          ack_wait_peak     = 0;
   realtime     core_reset_seen   = 0;
+  realtime     request_rise_time = 0;
+
+  // Rasterizer load since the core reset, and the one before it
+  pdr_load_model load              = new();
+  pdr_load_model load_before_reset = null;
+  realtime       load_reset_time   = 0;
+  int            load_tiles_out    = 0;
+  int            peak_reads        = 0;
+  int            peak_exact        = 0;
 
   // Statistics
   int      bypass_hits[7]   = '{default: 0};
@@ -258,6 +267,10 @@ module pdr_slice_tb;
       gain_writes.push_back('{32'd0, $realtime, $realtime});
       gain_used         = gain_writes.size() - 1;
       last_update_word  = -1;
+      load_before_reset = load;
+      load              = new();
+      load_reset_time   = $realtime;
+      load_tiles_out    = 0;
     endfunction
 
     static function automatic void accept_record(record_t record);
@@ -283,6 +296,7 @@ module pdr_slice_tb;
         building.parity    = tiles_since_reset % 2;
         building.build();
         count_bypass(building);
+        load.add_tile(building.rasterizer_cycles(), $realtime, clk_period);
         expected.push_back(building);
         building = null;
         tiles_since_reset++;
@@ -316,6 +330,7 @@ module pdr_slice_tb;
         window_beats++;
       end
 
+      if (rx_beats.size() == 0) load.first_beat(load_tiles_out, $realtime);
       rx_beats.push_back(beat);
       if (rx_beats.size() == TILE_BEATS) begin
         if (expected.size() == 0) begin
@@ -325,6 +340,7 @@ module pdr_slice_tb;
         end
         rx_beats.delete();
         tiles_received++;
+        load_tiles_out++;
         count_tiles_out++;
         times_tiles_out.push_back($realtime);
       end
@@ -617,10 +633,11 @@ module pdr_slice_tb;
     static task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                               output logic [31:0] read_data, output bit done, input bit hold = 0,
                               input bit start_now = 0);
-      int waited;
-      int gain_index;
-      int fault_word;
-      int fault_index;
+      int      waited;
+      int      gain_index;
+      int      fault_word;
+      int      fault_index;
+      realtime request_time;
       gain_index  = -1;
       fault_index = -1;
       fault_word  = (int'(address) - int'(ADDR_FAULT_MAP)) >> 2;
@@ -632,6 +649,8 @@ module pdr_slice_tb;
       reg_we    = write;
       reg_addr  = address;
       reg_wdata = data;
+      request_time      = $realtime;
+      request_rise_time = request_time;
       if (write && address[15:2] == ADDR_GAIN[15:2]) begin
         gain_writes.push_back('{data & GAIN_MASK, $realtime, -1.0});
         gain_index = gain_writes.size() - 1;
@@ -663,6 +682,7 @@ module pdr_slice_tb;
       read_data = reg_rdata;
       if (gain_index >= 0) gain_writes[gain_index].ack_time = ack_rise_time;
       if (fault_index >= 0) fault_writes[fault_word][fault_index].ack_time = ack_rise_time;
+      if (write && address[15:2] == ADDR_CONTROL[15:2] && data[0]) load.clear(request_time, ack_rise_time);
 
       // Release
       @(negedge reg_clk);
@@ -955,6 +975,7 @@ module pdr_slice_tb;
       reg_expect(ADDR_CLAMPED, 32'(count_clamped), {where, " CLAMPED"});
       reg_expect(ADDR_LOST, 32'(count_lost), {where, " LOST"});
       reg_expect(ADDR_STATUS, 32'(((tiles_since_reset % 2) << 4) | CREDITS), {where, " STATUS"});
+      check_peak(where);
     endtask
 
     // Counter read during traffic: between the count some cycles before the
@@ -1046,6 +1067,53 @@ module pdr_slice_tb;
                count_tiles_in, count_tiles_out, count_malformed, count_clamped, count_lost);
     endtask
 
+    // ========================================================================
+    // Rasterizer load
+    // ========================================================================
+    static function automatic string value_list(int values[$]);
+      string text;
+      text = "";
+      foreach (values[i]) text = {text, (i > 0) ? ", " : "", $sformatf("%0d", values[i])};
+      return text;
+    endfunction
+
+    // The peak at one clk edge between the request and the acknowledge. A read
+    // that meets a core reset may return the value from before it.
+    static function automatic void check_peak_value(logic [31:0] data, realtime request, realtime ack, string where);
+      int    values[$];
+      int    earlier[$];
+      bit    found;
+      string choice;
+      load.read_values(request, ack, values);
+      if (load_before_reset != null && request < load_reset_time) begin
+        load_before_reset.read_values(request, ack, earlier);
+        foreach (earlier[i]) values.push_back(earlier[i]);
+      end
+      peak_reads++;
+      if (values.size() == 1) peak_exact++;
+      found = 0;
+      foreach (values[i]) if (data === 32'(values[i])) found = 1;
+      if (!found) begin
+        choice = (values.size() == 1) ? "" : "one of ";
+        report_error($sformatf("%s: RASTER_PEAK reads %0d (0x%08h), expected %s%s", where, data, data, choice, value_list(values)));
+      end else if (request >= load_reset_time) begin
+        load.narrow(request, ack, int'(data));
+      end
+    endfunction
+
+    static task automatic read_peak(input string where, output int value);
+      logic [31:0] data;
+      bit          done;
+      reg_access(0, ADDR_RASTER_PEAK, '0, data, done);
+      value = int'(data);
+      if (done) check_peak_value(data, request_rise_time, ack_rise_time, where);
+    endtask
+
+    static task automatic check_peak(string where);
+      int value;
+      read_peak(where, value);
+    endtask
+
     // ========================================================================
     // Fault map
     // ========================================================================
@@ -1082,8 +1150,20 @@ module pdr_slice_tb;
     static task automatic run_figures();
       record_t records[$];
 
-      // Hand-computed figures at gain 0
+      // Tiles of 2, 3 and 1 updates queued together. The first two run back to
+      // back: the second opens with a figure of two words, and its first update
+      // comes in the cycle after the first tile's last.
       reg_write(ADDR_GAIN, 0);
+      for (int tile = 0; tile < 3; tile++) begin
+        records.delete();
+        if (tile == 1) records.push_back(pack_record(16, 32, 0, 255, 0, 255));
+        for (int i = 0; i < ((tile == 0) ? 2 : 1); i++) records.push_back(one_word_figure(random_range(0, PLANE_WORDS - 1), 16));
+        send_tile(records);
+      end
+      wait_drained("tiles of 2, 3 and 1 updates");
+      check_peak("after tiles of 2, 3 and 1 updates");
+
+      // Hand-computed figures at gain 0
       records = '{pack_record(16, 32, 16, 32, 16, 32),
                   pack_record(48, 64, 16, 32, 16, 16),
                   pack_record(80, 85, 16, 19, 16, 16),
@@ -1276,10 +1356,13 @@ module pdr_slice_tb;
               report_error($sformatf("fault-map word %0d reads 0x%08h during traffic, expected 0x%08h", word, data, fault_current[word]));
             end
           end
-          default: if (access < 13) begin
-            check_counter_live(ADDR_TILES_IN, times_tiles_in, 20.0 * clk_period, 0.0, "TILES_IN");
-            check_counter_live(ADDR_TILES_OUT, times_tiles_out, 20.0 * clk_period, 5.0 * clk_period, "TILES_OUT");
-            check_counter_live(ADDR_FIG_MALFORMED, times_malformed, 20.0 * clk_period, 0.0, "FIG_MALFORMED");
+          default: begin
+            if (access < 13) begin
+              check_counter_live(ADDR_TILES_IN, times_tiles_in, 20.0 * clk_period, 0.0, "TILES_IN");
+              check_counter_live(ADDR_TILES_OUT, times_tiles_out, 20.0 * clk_period, 5.0 * clk_period, "TILES_OUT");
+              check_counter_live(ADDR_FIG_MALFORMED, times_malformed, 20.0 * clk_period, 0.0, "FIG_MALFORMED");
+            end
+            check_peak((access < 13) ? "read during traffic" : "read during traffic after a CLEAR");
           end
         endcase
         repeat (random_range(0, 30)) @(posedge clk);
@@ -1299,6 +1382,14 @@ module pdr_slice_tb;
       if (clamped == 0 || lost == 0) report_error("no clamp or no lost pixel was exercised");
       $display("quads with four clamped pixels %0d, with four lost pixels %0d", clamped_quads, lost_quads);
       if (clamped_quads == 0 || lost_quads == 0) report_error("no quad had all four pixels clamped or lost");
+
+      // CLEAR at the edge that takes a tile's figure, then an idle CLEAR that
+      // makes the counters exact again
+      peak_edge_sweep();
+      clear_in_traffic();
+      wait_drained("after the CLEARs beside a tile's end");
+      check_cleared_counters();
+      check_counters("after the CLEARs beside a tile's end");
     endtask
 
     static task automatic run_credits();
@@ -1312,6 +1403,10 @@ module pdr_slice_tb;
         random_tile(records, random_range(0, 8));
         send_tile(records);
       end
+      for (int read = 0; read < 8; read++) begin
+        repeat (random_range(100, 600)) @(posedge clk);
+        check_peak("read during credit stalls");
+      end
       wait_drained("credit stalls");
       check_counters("after the credit stalls");
       $display("receive buffer peak %0d of %0d", rx_peak, CREDITS);
@@ -1321,7 +1416,8 @@ module pdr_slice_tb;
     static task automatic run_registers();
       record_t     records[$];
       logic [15:0] unmapped[8];
-      unmapped = '{16'h0028, 16'h00FC, 16'h0100, 16'h0FFC, 16'h1400, 16'h2000, 16'h8000, 16'hFFFC};
+      int          figures[6];
+      unmapped = '{16'h002C, 16'h00FC, 16'h0100, 16'h0FFC, 16'h1400, 16'h2000, 16'h8000, 16'hFFFC};
 
       // Reset values and read-only registers
       reg_expect(ADDR_ID, ID_VALUE, "reset");
@@ -1329,14 +1425,17 @@ module pdr_slice_tb;
       reg_expect(ADDR_STATUS, 32'h0000_000C, "reset");
       reg_expect(ADDR_GAIN, 0, "reset");
       for (int address = int'(ADDR_TILES_IN); address <= int'(ADDR_LOST); address += 4) reg_expect(16'(address), 0, "reset");
+      check_peak("reset");
       reg_write(ADDR_ID, 32'hFFFF_FFFF);
       reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
       reg_write(ADDR_TILES_IN, 32'h1234_5678);
       reg_write(ADDR_LOST, 32'h1234_5678);
+      reg_write(ADDR_RASTER_PEAK, 32'hFFFF_FFFF);
       reg_expect(ADDR_ID, ID_VALUE, "write to ID");
       reg_expect(ADDR_STATUS, 32'h0000_000C, "write to STATUS");
       reg_expect(ADDR_TILES_IN, 0, "write to TILES_IN");
       reg_expect(ADDR_LOST, 0, "write to LOST");
+      check_peak("write to RASTER_PEAK");
 
       // GAIN width and the ignored low address bits
       reg_write(ADDR_GAIN, 32'hFFFF_FFFF);
@@ -1386,6 +1485,31 @@ module pdr_slice_tb;
       wait_drained("after CLEAR");
       check_counters("after CLEAR and one tile");
 
+      // Tiles of 255, 256 and 257 rasterizer cycles, and tiles without a valid figure
+      reg_write(ADDR_CONTROL, 32'h1);
+      check_peak("after a second CLEAR");
+      figures = '{0, 256, 255, 0, 257, 255};
+      for (int step = 0; step < 6; step++) begin
+        case (figures[step])
+          0: records = '{malformed_record(random_range(0, 9)), empty_record()};
+          255: begin
+            workload_tile(records);
+            void'(records.pop_back());
+          end
+          257: begin
+            workload_tile(records);
+            records.push_back(one_word_figure(random_range(0, PLANE_WORDS - 1), 16));
+          end
+          default: workload_tile(records);
+        endcase
+        if (tile_cycles(records) != figures[step]) begin
+          report_error($sformatf("tile meant for %0d rasterizer cycles costs %0d", figures[step], tile_cycles(records)));
+        end
+        send_tile(records);
+        wait_drained("tiles of 256 rasterizer cycles");
+        check_peak($sformatf("after a tile of %0d rasterizer cycles", figures[step]));
+      end
+
       // A core reset alone clears GAIN
       reg_write(ADDR_GAIN, 33);
       reg_expect(ADDR_GAIN, 33, "GAIN before the core reset");
@@ -1397,12 +1521,17 @@ module pdr_slice_tb;
       check_counters("after the core reset");
 
       // Test mode while idle: gates open and the reset pin acts without its synchronizer
+      random_tile(records, 3);
+      send_tile(records);
+      wait_drained("before test mode");
+      check_peak("before test mode");
       @(negedge clk);
       test_mode = 1'b1;
       reg_write(ADDR_GAIN, 51);
       reg_expect(ADDR_GAIN, 51, "GAIN in test mode");
       core_reset(6);
       reg_expect(ADDR_GAIN, 0, "GAIN after a core reset in test mode");
+      check_peak("after a core reset in test mode");
       @(negedge clk);
       test_mode = 1'b0;
       random_tile(records, 3);
@@ -1411,6 +1540,108 @@ module pdr_slice_tb;
       check_counters("after test mode");
     endtask
 
+    // A RASTER_PEAK read or a CLEAR whose request rises lead reg_clk cycles
+    // after a reference edge, beside a tile queued offset clk cycles after it.
+    // The value is the read's, or the peak once the tile has left.
+    static task automatic access_beside_tile(input bit clear, input int lead, input int offset,
+                                             input record_t records[$], output int value);
+      logic [31:0] data;
+      bit          done;
+      @(negedge reg_clk);
+      fork
+        begin
+          repeat (lead - 1) @(negedge reg_clk);
+          reg_access(clear, clear ? ADDR_CONTROL : ADDR_RASTER_PEAK, 32'h1, data, done);
+        end
+        begin
+          repeat (offset) @(posedge clk);
+          @(negedge clk);
+          send_tile(records);
+        end
+      join
+      value = int'(data);
+      if (!clear) begin
+        check_peak_value(data, request_rise_time, ack_rise_time, $sformatf("read beside a tile queued at %0d cycles", offset));
+      end
+      wait_drained("RASTER_PEAK beside a tile's end");
+      if (clear) read_peak($sformatf("after a CLEAR beside a tile queued at %0d cycles", offset), value);
+    endtask
+
+    // A read at a fixed reg_clk edge sees a short tile queued early and misses
+    // one queued late. At the first offset that it misses, the tile's figure is
+    // taken at the read's own edge, which is also the clearing edge of a CLEAR
+    // requested at that time. The CLEAR must then keep the tile, and a CLEAR
+    // whose edge comes a cycle after the figure's must forget it.
+    static task automatic peak_edge_sweep();
+      localparam int LEAD  = 4;
+      localparam int RANGE = 96;
+      record_t probe[$];
+      record_t higher[$];
+      int      figure;
+      int      low;
+      int      high;
+      int      value;
+      string   outcome;
+
+      for (int i = 0; i < 2; i++) probe.push_back(one_word_figure(random_range(0, PLANE_WORDS - 1), 16));
+      for (int i = 0; i < 5; i++) higher.push_back(one_word_figure(random_range(0, PLANE_WORDS - 1), 16));
+      figure = tile_cycles(probe);
+
+      // Reads, each after a CLEAR, from the two ends of the range inwards
+      low  = 0;
+      high = RANGE;
+      reg_write(ADDR_CONTROL, 32'h1);
+      access_beside_tile(0, LEAD, low, probe, value);
+      if (value != figure) begin
+        report_error($sformatf("RASTER_PEAK read %0d reg_clk cycles after a tile misses it", LEAD));
+        return;
+      end
+      reg_write(ADDR_CONTROL, 32'h1);
+      access_beside_tile(0, LEAD, high, probe, value);
+      if (value != 0) begin
+        report_error($sformatf("RASTER_PEAK read sees a tile queued %0d cycles after its reference", RANGE));
+        return;
+      end
+      while (high - low > 1) begin
+        int middle;
+        middle = (low + high) / 2;
+        reg_write(ADDR_CONTROL, 32'h1);
+        access_beside_tile(0, LEAD, middle, probe, value);
+        if (value == figure) begin
+          low = middle;
+        end else begin
+          high = middle;
+        end
+      end
+      $display("RASTER_PEAK read misses a tile queued %0d or more cycles after its reference", high);
+
+      // CLEARs from two cycles before that edge to one after, each over a larger peak
+      outcome = "";
+      for (int offset = high - 2; offset <= high + 1; offset++) begin
+        int    want;
+        int    distance;
+        string place;
+        send_tile(higher);
+        wait_drained("RASTER_PEAK before a CLEAR");
+        check_peak("before a CLEAR beside a tile's end");
+        access_beside_tile(1, LEAD, offset, probe, value);
+        want     = (offset >= high) ? figure : 0;
+        distance = (offset > high) ? offset - high : high - offset;
+        if (offset == high) begin
+          place = "at";
+        end else begin
+          place = (distance > 1) ? $sformatf("%0d cycles", distance) : "1 cycle";
+          place = {place, (offset > high) ? " before" : " after"};
+        end
+        outcome = {outcome, $sformatf(", %s %0d", place, value)};
+        if (value != want) begin
+          report_error($sformatf("CLEAR %s the edge that takes a tile's figure leaves RASTER_PEAK at %0d, expected %0d",
+                                 place, value, want));
+        end
+      end
+      $display("RASTER_PEAK after a CLEAR beside the edge that takes a figure of %0d%s", figure, outcome);
+    endtask
+
     static task automatic run_core_reset();
       record_t     records[$];
       logic [31:0] data;
@@ -1596,6 +1827,55 @@ module pdr_slice_tb;
       end
       wait_drained("after the reset sweep");
       check_counters("after the reset sweep");
+      peak_reset_sweep();
+    endtask
+
+    // Core reset while a tile is rasterized, from its first updates to past the
+    // edge that takes its figure. RASTER_PEAK is read in the first cycle after
+    // each reset, and once while the reset lasts. A short tile then sets the
+    // peak again, so that the next reset has a value to clear.
+    static task automatic peak_reset_sweep();
+      record_t     records[$];
+      record_t     short_tile[$];
+      int          offsets[$];
+      int          figure;
+      int          value;
+      logic [31:0] data;
+      bit          done;
+
+      records = '{random_figure("full_plane")};
+      for (int i = 0; i < 3; i++) records.push_back(random_figure(random_kind(), 96));
+      figure = tile_cycles(records);
+      for (int i = 0; i < 3; i++) short_tile.push_back(one_word_figure(random_range(0, PLANE_WORDS - 1), 16));
+      send_tile(short_tile);
+      wait_drained("before the resets during rasterization");
+      check_peak("before the resets during rasterization");
+
+      offsets = '{1, figure / 4, figure / 2, figure - 10};
+      for (int extra = 0; extra <= 30; extra++) offsets.push_back(figure + extra);
+      foreach (offsets[i]) begin
+        int    accepted;
+        string where;
+        where    = $sformatf("core reset %0d cycles after the last record of a tile of %0d cycles", offsets[i], figure);
+        accepted = tiles_accepted;
+        send_tile(records);
+        wait (tiles_accepted == accepted + 1);
+        repeat (offsets[i]) @(posedge clk);
+        core_reset_request = RESET_MINIMUM + i % 4;
+        wait (rst_n === 1'b0);
+        if (i == 2) begin
+          repeat (2) @(posedge clk);
+          read_peak({"read requested during a ", where}, value);
+        end else begin
+          wait (rst_n === 1'b1);
+          reg_access(0, ADDR_RASTER_PEAK, '0, data, done, 0, 1);
+          if (done) check_peak_value(data, request_rise_time, ack_rise_time, {"read in the first cycle after a ", where});
+        end
+        send_tile(short_tile);
+        wait_drained("a short tile after a core reset during rasterization");
+        check_peak({"short tile after a ", where});
+      end
+      check_counters("after the core resets during rasterization");
     endtask
 
     static task automatic run_reg_reset();
@@ -1684,6 +1964,46 @@ module pdr_slice_tb;
         if (after === value) gain = value;
         $display("register-port reset of %0d cycles %s of a GAIN write: read after it gives %0d", RESET_MINIMUM, where, after);
       end
+
+      // Register-port resets during RASTER_PEAK reads while tiles are rasterized.
+      // A cut read returns no data and a held one is served again. A read starts
+      // in the first reg_clk cycle after each reset that ends a cut read.
+      for (int tile = 0; tile < 8; tile++) begin
+        random_tile(records, random_range(1, 8));
+        if (tile % 3 == 0) records.push_back(random_figure("full_plane"));
+        send_tile(records);
+      end
+      for (int round = 0; round < 8; round++) begin
+        bit          hold;
+        realtime     request;
+        realtime     acknowledge;
+        logic [31:0] after;
+        bit          after_done;
+        hold = (round % 3) == 2;
+        fork
+          begin
+            reg_access(0, ADDR_RASTER_PEAK, '0, data, done, hold);
+            acknowledge = ack_rise_time;
+          end
+          begin
+            wait (reg_req === 1'b1);
+            request = $realtime;
+            repeat (random_range(0, 6)) @(posedge reg_clk);
+            reg_port_reset(random_range(RESET_MINIMUM, 5));
+            if (!hold) begin
+              reg_access(0, ADDR_RASTER_PEAK, '0, after, after_done, 0, 1);
+              if (after_done) begin
+                check_peak_value(after, request_rise_time, ack_rise_time, "read in the first reg_clk cycle after a register-port reset");
+              end
+            end
+          end
+        join
+        if (done) begin
+          check_peak_value(data, request, acknowledge, hold ? "read held across a register-port reset" :
+                                                             "read finished before a register-port reset");
+        end
+        repeat (random_range(0, 200)) @(posedge clk);
+      end
       wait_drained("register-port resets");
       check_counters("after the register-port resets");
     endtask
@@ -1881,6 +2201,31 @@ module pdr_slice_tb;
           report_error("the credit-limited rate differs from 12 beats per credit loop");
         end
       end
+
+      // Largest tile, 256 figures that each cover the whole plane, with a tile
+      // of 256 cycles behind it. Reads while it is rasterized see the old peak,
+      // and a CLEAR there still counts the tile with all its cycles.
+      if (return_time == 8) begin
+        int accepted;
+        records.delete();
+        for (int i = 0; i < TILE_RECORDS; i++) records.push_back(random_figure("full_plane"));
+        if (tile_cycles(records) != TILE_RECORDS * PLANE_WORDS) begin
+          report_error($sformatf("largest tile costs %0d rasterizer cycles", tile_cycles(records)));
+        end
+        accepted = tiles_accepted;
+        send_tile(records);
+        workload_tile(records);
+        send_tile(records);
+        wait (tiles_accepted == accepted + 1);
+        for (int step = 1; step <= 5; step++) begin
+          repeat (8000) @(posedge clk);
+          if (step == 3) clear_in_traffic();
+          check_peak($sformatf("read %0d cycles into the largest tile", 8000 * step));
+        end
+        wait_drained("largest tile");
+        check_cleared_counters();
+        check_counters("after the largest tile");
+      end
     endtask
 
   endclass
@@ -2182,6 +2527,7 @@ module pdr_slice_tb;
 
     $display("run %s: %0d tiles accepted, %0d tiles checked, %0d cycles, register handshake edges at most %0d reg_clk cycles apart",
              test_name, tiles_accepted, tiles_received, cycle, ack_wait_peak - 1);
+    $display("run %s: %0d RASTER_PEAK reads checked, %0d of them against one value", test_name, peak_reads, peak_exact);
     bench::finish_run();
   end
 
