diff -ru a/rtl/pdr_regs.sv b/rtl/pdr_regs.sv
--- a/rtl/pdr_regs.sv
+++ b/rtl/pdr_regs.sv
@@ -23,6 +23,8 @@
   input  logic [2:0]  ev_clamped,
   input  logic [2:0]  ev_lost,
   input  logic        ev_tile_out,
+  input  logic        ev_update,
+  input  logic        ev_tile_end,
   input  logic [3:0]  st_credits,
   input  logic        st_parity,
   output logic        fm_req,
@@ -45,6 +47,7 @@
   localparam logic [5:0] INDEX_FIG_MALFORMED = 6'h07;
   localparam logic [5:0] INDEX_CLAMPED       = 6'h08;
   localparam logic [5:0] INDEX_LOST          = 6'h09;
+  localparam logic [5:0] INDEX_RASTER_PEAK   = 6'h0A;
 
   logic        req_level_q;
   logic        req_seen;
@@ -290,6 +293,53 @@
   end
 
   // ==========================================================================
+  // Rasterizer load
+  // ==========================================================================
+
+  // Each rasterizer output gains one flop input here and nothing else, so that
+  // the accumulator's paths from it keep their timing
+  logic        peak_update_q;
+  logic        peak_last_q;
+  logic        peak_clk;
+  logic [15:0] tile_cycles_q;
+  logic [15:0] raster_peak_q;
+  logic [15:0] tile_figure;
+
+  always_ff @(posedge clk) begin
+    peak_update_q <= ev_update;
+    peak_last_q   <= ev_tile_end;
+  end
+
+  pdr_clock_gate u_peak_gate (
+    .clk         (clk),
+    .enable      (rst | peak_update_q | peak_last_q | clear),
+    .test_enable (test_mode),
+    .gated_clk   (peak_clk)
+  );
+
+  assign tile_figure = tile_cycles_q + {15'd0, peak_update_q};
+
+  // A tile that ends in the clearing cycle is kept
+  always_ff @(posedge peak_clk) begin
+    if (rst) begin
+      tile_cycles_q <= 16'd0;
+      raster_peak_q <= 16'd0;
+    end else begin
+      if (peak_last_q) begin
+        tile_cycles_q <= 16'd0;
+      end else if (peak_update_q) begin
+        tile_cycles_q <= tile_figure;
+      end
+
+      if (peak_last_q && (clear || tile_figure > raster_peak_q)) begin
+        raster_peak_q <= tile_figure;
+      end else if (clear) begin
+        raster_peak_q <= 16'd0;
+      end
+    end
+  end
+
+  // ==========================================================================
   // Read data and fault-map request
   // ==========================================================================
 
@@ -308,6 +358,7 @@
         INDEX_FIG_MALFORMED: register_word = malformed_count_q;
         INDEX_CLAMPED:       register_word = clamped_count_q;
         INDEX_LOST:          register_word = lost_count_q;
+        INDEX_RASTER_PEAK:   register_word = {16'd0, raster_peak_q};
         default:             register_word = 32'd0;
       endcase
     end
@@ -330,4 +381,21 @@
     end
   end
 
+  // ==========================================================================
+  // Rasterizer load checks
+  // ==========================================================================
+
+  property figure_survives_clear;
+    @(posedge clk) disable iff (rst)
+      peak_last_q && clear |=> raster_peak_q == $past(tile_figure);
+  endproperty
+
+  property count_in_range;
+    @(posedge clk) disable iff (rst)
+      peak_update_q |-> tile_cycles_q != 16'hFFFF;
+  endproperty
+
+  assert property (figure_survives_clear);
+  assert property (count_in_range);
+
 endmodule
diff -ru a/rtl/pdr_slice.sv b/rtl/pdr_slice.sv
--- a/rtl/pdr_slice.sv
+++ b/rtl/pdr_slice.sv
@@ -295,6 +295,8 @@
     .ev_clamped   (ev_clamped),
     .ev_lost      (ev_lost),
     .ev_tile_out  (ev_tile_out),
+    .ev_update    (upd_valid),
+    .ev_tile_end  (upd_last),
     .st_credits   (st_credits),
     .st_parity    (st_parity),
     .fm_req       (fm_req),
