Each asynchronous FIFO takes the far domain's reset through a two-stage synchroniser for both edges.

A reset of either domain still clears both sides, but each side's reset now asserts in step with its own clock, so
every register that reads a FIFO's active flags, count, valid or data changes only at an edge of its own clock. In
test mode each side's reset is its own domain's, as before.

--- a/rtl/chip/bronzite_async_fifo.sv	2026-12-24 00:08:21.540056271 +0000
+++ b/rtl/chip/bronzite_async_fifo.sv	2026-12-24 00:08:31.393041932 +0000
@@ -19,23 +19,54 @@
     output logic             rd_active
 );
 
-    logic both_rst_n;
+    logic rd_rst_at_wr_n;
+    logic wr_rst_at_rd_n;
+    logic wr_side_in_n;
+    logic rd_side_in_n;
     logic wr_side_rst_n;
     logic rd_side_rst_n;
 
-    // a reset of either domain clears both sides and keeps the pointers together
-    assign both_rst_n = wr_rst_n & rd_rst_n;
+    // A reset of either domain clears both sides and keeps the pointers together. The far domain's reset enters each
+    // side through a synchroniser for both edges, so that each side, and every register that reads it, changes only
+    // at an edge of its own clock; scan controls each side's reset from its own domain's.
+    bronzite_sync u_rd_reset_at_wr (
+        .clk   (wr_clk),
+        .rst_n (wr_rst_n),
+        .d     (rd_rst_n),
+        .q     (rd_rst_at_wr_n)
+    );
+
+    bronzite_sync u_wr_reset_at_rd (
+        .clk   (rd_clk),
+        .rst_n (rd_rst_n),
+        .d     (wr_rst_n),
+        .q     (wr_rst_at_rd_n)
+    );
+
+    bronzite_reset_mux u_wr_far (
+        .rst_n      (wr_rst_n & rd_rst_at_wr_n),
+        .test_rst_n (wr_rst_n),
+        .test_mode  (test_mode),
+        .rst_n_out  (wr_side_in_n)
+    );
+
+    bronzite_reset_mux u_rd_far (
+        .rst_n      (rd_rst_n & wr_rst_at_rd_n),
+        .test_rst_n (rd_rst_n),
+        .test_mode  (test_mode),
+        .rst_n_out  (rd_side_in_n)
+    );
 
     bronzite_reset_sync u_wr_reset (
         .clk       (wr_clk),
-        .rst_n_in  (both_rst_n),
+        .rst_n_in  (wr_side_in_n),
         .test_mode (test_mode),
         .rst_n_out (wr_side_rst_n)
     );
 
     bronzite_reset_sync u_rd_reset (
         .clk       (rd_clk),
-        .rst_n_in  (both_rst_n),
+        .rst_n_in  (rd_side_in_n),
         .test_mode (test_mode),
         .rst_n_out (rd_side_rst_n)
     );
