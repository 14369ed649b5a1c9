diff -ruN a/rtl/demod_core.sv b/rtl/demod_core.sv
--- a/rtl/demod_core.sv
+++ b/rtl/demod_core.sv
@@ -142,6 +142,8 @@
   logic        sts_carrier_lock_b;
   logic        sts_tcm_sync_a;
   logic        sts_tcm_sync_b;
+  logic        sts_tcm_confirmed_a;
+  logic        sts_tcm_confirmed_b;
   logic        sts_fifo_overflow;
   logic        sts_err_valid;
   logic        sts_err_chan;
@@ -323,6 +325,7 @@
     .err_chan     (sts_err_chan),
     .err_mag      (sts_err_mag),
     .tcm_sync     (sts_tcm_sync_a),
+    .tcm_confirmed(sts_tcm_confirmed_a),
     .window       (lock_window),
     .lock_level   (lock_level),
     .unlock_level (unlock_level),
@@ -345,6 +348,7 @@
     .err_chan     (sts_err_chan),
     .err_mag      (sts_err_mag),
     .tcm_sync     (sts_tcm_sync_b),
+    .tcm_confirmed(sts_tcm_confirmed_b),
     .window       (lock_window),
     .lock_level   (lock_level),
     .unlock_level (unlock_level),
@@ -1005,7 +1009,9 @@
     .sync_fresh_a   (sync_fresh_a),
     .sync_fresh_b   (sync_fresh_b),
     .sts_tcm_sync_a (sts_tcm_sync_a),
-    .sts_tcm_sync_b (sts_tcm_sync_b)
+    .sts_tcm_sync_b (sts_tcm_sync_b),
+    .sts_tcm_confirmed_a (sts_tcm_confirmed_a),
+    .sts_tcm_confirmed_b (sts_tcm_confirmed_b)
   );
 
   logic [1:0]        grp_valid;
diff -ruN a/rtl/lock_detect.sv b/rtl/lock_detect.sv
--- a/rtl/lock_detect.sv
+++ b/rtl/lock_detect.sv
@@ -5,6 +5,9 @@
 // the channel locks, and over UNLOCK_LEVEL or without sync in four windows in
 // a row it loses lock. Lock is only granted while the sequencer allows it
 // (decision-directed).
+// Revision B: lock is granted only at the end of a window that ends while
+// tcm_sync's confirmed flag is high, so it waits for the first long window of
+// a sync: at most one long window and one lock window after the sync is found.
 
 module lock_detect #(
   parameter logic CHANNEL = 1'b0,
@@ -17,6 +20,7 @@
   input  logic             err_chan,
   input  logic [ERR_W-1:0] err_mag,
   input  logic             tcm_sync,
+  input  logic             tcm_confirmed,
 
   input  logic [3:0]       window,
   input  logic [15:0]      lock_level,
@@ -120,7 +124,7 @@
         misses <= 2'd0;
       end else if (mean_ready) begin
         if (!lock) begin
-          lock <= (err_mean < lock_level) && tcm_sync;
+          lock <= (err_mean < lock_level) && tcm_sync && tcm_confirmed;
         end else if ((err_mean <= unlock_level) && tcm_sync) begin
           misses <= 2'd0;
         end else if (misses == LAST_MISS) begin
diff -ruN a/rtl/regfile.sv b/rtl/regfile.sv
--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -130,7 +130,16 @@
   localparam logic [3:0] CH_RATE_LO     = 4'h6;
   localparam logic [3:0] CH_RATE_HI     = 4'h7;
 
-  localparam logic [15:0] ID_VALUE = {8'h4D, 4'(FFE_LANES), 4'h1};
+  // The revision field comes from tie cells (revision B reads 2), so that a
+  // metal-only change can set any revision
+  logic [3:0]  revision;
+  logic [15:0] id_value;
+
+  revision_ties u_rev (
+    .revision (revision)
+  );
+
+  assign id_value = {8'h4D, 4'(FFE_LANES), revision};
 
   logic        write_now;
   logic        read_now;
@@ -433,7 +442,7 @@
   always_comb begin
     read_global = 16'd0;
     case (rd_addr)
-      ADDR_ID:             read_global = ID_VALUE;
+      ADDR_ID:             read_global = id_value;
       ADDR_CTRL:           read_global = {10'd0, enable_b, enable_a, 3'd0, dp_reset};
       ADDR_STATUS:         read_global = {11'd0, sts_fifo_overflow, dp_reset, tap_req, lock_b, lock_a};
       ADDR_STICKY:         read_global = {12'd0, sticky};
diff -ruN a/rtl/revision_ties.sv b/rtl/revision_ties.sv
--- a/rtl/revision_ties.sv
+++ b/rtl/revision_ties.sv
@@ -0,0 +1,26 @@
+// Revision field of the ID register: revision B reads 2.
+// Each bit has a tie-high and a tie-low cell of its own, placed beside the
+// bit's first load, and takes its value from one of them; the other's output
+// stays open. A later revision changes only the metal that joins a bit to
+// its tie cell.
+
+module revision_ties (
+  output logic [3:0] revision
+);
+
+  logic [3:0] tie_high;
+  logic [3:0] tie_low;
+
+  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_bit
+    (* keep *) sg13g2_tiehi u_high (
+      .L_HI (tie_high[bit_index])
+    );
+    (* keep *) sg13g2_tielo u_low (
+      .L_LO (tie_low[bit_index])
+    );
+  end
+
+  // 4'b0010
+  assign revision = {tie_low[3], tie_low[2], tie_high[1], tie_low[0]};
+
+endmodule
diff -ruN a/rtl/tcm_sync.sv b/rtl/tcm_sync.sv
--- a/rtl/tcm_sync.sv
+++ b/rtl/tcm_sync.sv
@@ -5,6 +5,10 @@
 // good window gains sync, which the first long window must confirm. In sync a good window clears
 // the miss count, and the fourth miss in a row loses sync and slips. The Viterbi clears the
 // channel's metrics after a slip's symbol, so the growth restarts from zero.
+// Revision B: each channel's confirmed flag is set when a long window passes with sync held at
+// the same group phase, and cleared by every slip, loss of sync and loop clear. The lock
+// detector grants lock only while it is high, so a false sync from a search window can no
+// longer raise lock before the first long window drops it.
 
 module tcm_sync (
   input  logic        clk,
@@ -28,7 +32,9 @@
   output logic        sync_fresh_a,
   output logic        sync_fresh_b,
   output logic        sts_tcm_sync_a,
-  output logic        sts_tcm_sync_b
+  output logic        sts_tcm_sync_b,
+  output logic        sts_tcm_confirmed_a,
+  output logic        sts_tcm_confirmed_b
 );
 
   localparam logic [2:0]  SKIP         = 3'd5;
@@ -50,6 +56,7 @@
   logic [1:0][2:0]  pos;
   logic [1:0]       fresh;
   logic [1:0]       synced;
+  logic [1:0]       confirmed;
   logic [1:0][1:0]  misses;
   logic [1:0][5:0]  groups;
   logic [1:0][6:0]  growth_sum;
@@ -87,6 +94,7 @@
       pos        <= '0;
       fresh      <= 2'b11;
       synced     <= 2'b00;
+      confirmed  <= 2'b00;
       misses     <= '0;
       groups     <= '0;
       growth_sum <= '0;
@@ -98,6 +106,7 @@
           pos[chan]        <= 3'd0;
           fresh[chan]      <= 1'b1;
           synced[chan]     <= 1'b0;
+          confirmed[chan]  <= 1'b0;
           misses[chan]     <= 2'd0;
           groups[chan]     <= 6'd0;
           growth_sum[chan] <= 7'd0;
@@ -132,14 +141,18 @@
             groups[chan]     <= 6'd0;
             growth_sum[chan] <= 7'd0;
             clean_sum[chan]  <= 13'd0;
+            // A good long window confirms the phase that the sync holds; a good search window
+            // gains sync unconfirmed.
             if (window_good) begin
-              synced[chan] <= 1'b1;
-              misses[chan] <= synced[chan] ? 2'd0 : LAST_MISS;
+              synced[chan]    <= 1'b1;
+              confirmed[chan] <= synced[chan];
+              misses[chan]    <= synced[chan] ? 2'd0 : LAST_MISS;
             end else if (synced[chan] && misses[chan] != LAST_MISS) begin
               misses[chan] <= misses[chan] + 2'd1;
             end else begin
-              synced[chan] <= 1'b0;
-              misses[chan] <= 2'd0;
+              synced[chan]    <= 1'b0;
+              confirmed[chan] <= 1'b0;
+              misses[chan]    <= 2'd0;
               pos[chan]    <= SKIP;
               fresh[chan]  <= 1'b1;
             end
@@ -155,5 +168,7 @@
   assign sync_fresh_b   = fresh[1];
   assign sts_tcm_sync_a = synced[0];
   assign sts_tcm_sync_b = synced[1];
+  assign sts_tcm_confirmed_a = confirmed[0];
+  assign sts_tcm_confirmed_b = confirmed[1];
 
 endmodule
