diff --git a/model/pdr_model_pkg.sv b/model/pdr_model_pkg.sv
index a573c8b..8b29ebe 100644
--- a/model/pdr_model_pkg.sv
+++ b/model/pdr_model_pkg.sv
@@ -414,6 +414,8 @@ package pdr_model_pkg;
 
     // Classify, rasterize and accumulate the whole tile
     function void build();
+      int walked_first[record_t];
+      int walked_count[record_t];
       figures   = 0;
       empties   = 0;
       malformed = 0;
@@ -436,8 +438,26 @@ package pdr_model_pkg;
         endcase
       end
 
+      // A figure that repeats in the tile is walked once, because the largest
+      // tile repeats one figure 256 times
       foreach (valid_figures[i]) begin
-        walk_figure(valid_figures[i]);
+        record_t key;
+        int      first;
+        key = pack_record(valid_figures[i].y_bottom, valid_figures[i].y_top,
+                          valid_figures[i].x_left_bottom, valid_figures[i].x_right_bottom,
+                          valid_figures[i].x_left_top, valid_figures[i].x_right_top);
+        if (walked_first.exists(key)) begin
+          first = walked_first[key];
+          for (int update = first; update < first + walked_count[key]; update++) begin
+            update_address.push_back(update_address[update]);
+            update_coverage.push_back(update_coverage[update]);
+          end
+        end else begin
+          first = update_address.size();
+          walk_figure(valid_figures[i]);
+          walked_first[key] = first;
+          walked_count[key] = update_address.size() - first;
+        end
       end
 
       foreach (update_address[i]) begin
@@ -533,6 +553,7 @@ package pdr_model_pkg;
   localparam logic [15:0] ADDR_FIG_MALFORMED = 16'h001C;
   localparam logic [15:0] ADDR_CLAMPED       = 16'h0020;
   localparam logic [15:0] ADDR_LOST          = 16'h0024;
+  localparam logic [15:0] ADDR_RASTER_PEAK   = 16'h0028;
   localparam logic [15:0] ADDR_FAULT_MAP     = 16'h1000;
 
   localparam logic [31:0] ID_VALUE      = 32'h5044_5201;
@@ -543,6 +564,125 @@ package pdr_model_pkg;
     return ADDR_FAULT_MAP + 16'(word << 2);
   endfunction
 
+  // ==========================================================================
+  // Rasterizer load
+  // ==========================================================================
+  // A tile's figure is its rasterizer cycles, 0 for a tile without a valid
+  // figure. The peak is the largest figure of the tiles taken since the last
+  // core reset or CLEAR.
+  typedef struct {
+    int      figure;
+    realtime earliest;
+    realtime latest;
+  } load_tile_t;
+
+  class pdr_load_model;
+
+    // Tiles since the core reset, in rasterizer order. The figure is taken no
+    // earlier than one cycle per update after the tile's last record and after
+    // the tile before it, and before the tile's first beat (latest, below zero
+    // until then).
+    load_tile_t tiles[$];
+
+    // Tiles 0 to cut - 1 were forgotten by the last CLEAR, with the cut
+    // somewhere in cut_low to cut_high
+    int cut_low  = 0;
+    int cut_high = 0;
+
+    function void add_tile(int figure, realtime accepted, realtime period);
+      load_tile_t tile;
+      realtime    start;
+      start = accepted;
+      if (tiles.size() > 0 && tiles[tiles.size() - 1].earliest > start) start = tiles[tiles.size() - 1].earliest;
+      tile.figure   = figure;
+      tile.earliest = start + period * ((figure > 0) ? figure : 1);
+      tile.latest   = -1.0;
+      tiles.push_back(tile);
+    endfunction
+
+    function void first_beat(int index, realtime when);
+      if (index < tiles.size() && tiles[index].latest < 0) tiles[index].latest = when;
+    endfunction
+
+    // Tiles whose figure was surely taken before time t
+    function int taken_before(realtime t);
+      int count;
+      count = 0;
+      foreach (tiles[i]) if (tiles[i].latest >= 0 && tiles[i].latest < t) count = i + 1;
+      return count;
+    endfunction
+
+    // Tiles whose figure may have been taken by time t
+    function int taken_by(realtime t);
+      int count;
+      count = 0;
+      foreach (tiles[i]) if (tiles[i].earliest <= t) count = i + 1;
+      return count;
+    endfunction
+
+    // Largest figure of tiles first to last - 1
+    function int peak(int first, int last);
+      int value;
+      value = 0;
+      for (int i = first; i < last; i++) if (tiles[i].figure > value) value = tiles[i].figure;
+      return value;
+    endfunction
+
+    // The clearing edge lies between the request and the acknowledge. A tile
+    // surely taken before the request is forgotten, and one that cannot be
+    // taken by the acknowledge is counted.
+    function void clear(realtime request, realtime ack);
+      int low;
+      int high;
+      low  = taken_before(request);
+      high = taken_by(ack);
+      if (low < cut_low) low = cut_low;
+      if (high < low) high = low;
+      cut_low  = low;
+      cut_high = high;
+    endfunction
+
+    // Values that a read may return: the peak at one clk edge between the
+    // request and the acknowledge, in ascending order
+    function void read_values(realtime request, realtime ack, ref int values[$]);
+      int low;
+      int high;
+      int seen[int];
+      low  = taken_before(request);
+      high = taken_by(ack);
+      if (high < low) high = low;
+      values.delete();
+      for (int cut = cut_low; cut <= cut_high; cut++) begin
+        for (int taken = low; taken <= high; taken++) seen[peak(cut, taken)] = 1;
+      end
+      foreach (seen[value]) values.push_back(value);
+    endfunction
+
+    // A read that saw every tile settles which tiles the last CLEAR forgot
+    function void narrow(realtime request, realtime ack, int value);
+      int low;
+      int high;
+      int first;
+      int last;
+      low  = taken_before(request);
+      high = taken_by(ack);
+      if (low != high) return;
+      first = -1;
+      last  = -1;
+      for (int cut = cut_low; cut <= cut_high; cut++) begin
+        if (peak(cut, low) == value) begin
+          if (first < 0) first = cut;
+          last = cut;
+        end
+      end
+      if (first >= 0) begin
+        cut_low  = first;
+        cut_high = last;
+      end
+    endfunction
+
+  endclass
+
   // ==========================================================================
   // Register writes and the gain of a tile
   // ==========================================================================
