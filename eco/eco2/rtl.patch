diff -ru a/rtl/pdr_regs.sv b/rtl/pdr_regs.sv
--- a/rtl/pdr_regs.sv
+++ b/rtl/pdr_regs.sv
@@ -27,6 +27,8 @@
   input  logic        ev_tile_end,
   input  logic [3:0]  st_credits,
   input  logic        st_parity,
+  input  logic        st_credit_stall,
+  input  logic        st_fig_stall,
   output logic        fm_req,
   output logic        fm_we,
   output logic [7:0]  fm_addr,
@@ -340,6 +342,24 @@
   end
 
   // ==========================================================================
+  // Stall flags
+  // ==========================================================================
+
+  // A stall at the clearing edge is lost, as counter increments are
+  logic credit_stall_q;
+  logic fig_stall_q;
+
+  always_ff @(posedge clk) begin
+    if (rst || clear) begin
+      credit_stall_q <= 1'b0;
+      fig_stall_q    <= 1'b0;
+    end else begin
+      credit_stall_q <= credit_stall_q | st_credit_stall;
+      fig_stall_q    <= fig_stall_q | st_fig_stall;
+    end
+  end
+
+  // ==========================================================================
   // Read data and fault-map request
   // ==========================================================================
 
@@ -350,7 +370,7 @@
     if (held_addr_q[13:6] == 8'd0) begin
       case (index)
         INDEX_ID:            register_word = ID_VALUE;
-        INDEX_STATUS:        register_word = {27'd0, st_parity, st_credits};
+        INDEX_STATUS:        register_word = {25'd0, fig_stall_q, credit_stall_q, st_parity, st_credits};
         INDEX_GAIN:          register_word = {26'd0, gain_q};
         INDEX_TILES_IN:      register_word = tiles_in_q;
         INDEX_TILES_OUT:     register_word = tiles_out_q;
diff -ru a/rtl/pdr_reorder.sv b/rtl/pdr_reorder.sv
--- a/rtl/pdr_reorder.sv
+++ b/rtl/pdr_reorder.sv
@@ -18,6 +18,7 @@
   input  logic          link_credit,
 
   output logic [3:0]    st_credits,
+  output logic          st_credit_stall,
   output logic          ev_tile_out
 );
 
@@ -207,6 +208,9 @@
 
   assign st_credits = credits;
 
+  // A full frame waits for a credit
+  assign st_credit_stall = frame_full[read_frame] & (credits == 4'd0);
+
   // ==========================================================================
   // Output register
   // ==========================================================================
diff -ru a/rtl/pdr_slice.sv b/rtl/pdr_slice.sv
--- a/rtl/pdr_slice.sv
+++ b/rtl/pdr_slice.sv
@@ -231,6 +231,7 @@
   logic         pass_ready;
   logic [111:0] pass_data;
   logic [3:0]   st_credits;
+  logic         st_credit_stall;
   logic         ev_tile_out;
 
   pdr_split u_split (
@@ -269,6 +270,7 @@
     .link_data      (link_data),
     .link_credit    (link_credit),
     .st_credits     (st_credits),
+    .st_credit_stall (st_credit_stall),
     .ev_tile_out    (ev_tile_out)
   );
 
@@ -276,6 +278,10 @@
   // Registers
   // ==========================================================================
 
+  logic st_fig_stall;
+
+  assign st_fig_stall = fig_valid & ~fig_ready;
+
   pdr_regs u_regs (
     .clk          (clk),
     .rst          (rst),
@@ -299,6 +305,8 @@
     .ev_tile_end  (upd_last),
     .st_credits   (st_credits),
     .st_parity    (st_parity),
+    .st_credit_stall (st_credit_stall),
+    .st_fig_stall (st_fig_stall),
     .fm_req       (fm_req),
     .fm_we        (fm_we),
     .fm_addr      (fm_addr),
