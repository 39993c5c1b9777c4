A core soft reset stops in_ before the core domain enters reset.

The core domain's reset reached the ingress FIFO's if_clk side only through that side's two-stage synchroniser, so
in_ready fell three if_clk edges after the core side had entered reset, and the beats taken in between were lost.
The reset control now sends the request to the if_clk side through a synchroniser, where it holds in_ready low, and
starts the core domain's reset once the edge that took in_ready low has come back through a second synchroniser.
The hold ends two if_clk edges after the reset does.

--- a/rtl/chip/bronzite_reset_control.sv	2026-12-24 07:22:55.944350444 +0000
+++ b/rtl/chip/bronzite_reset_control.sv	2026-12-24 07:23:57.441567097 +0000
@@ -7,7 +7,8 @@
     input  logic if_soft_toggle,
     output logic core_hard_rst_n,
     output logic core_rst_n,
-    output logic if_rst_n
+    output logic if_rst_n,
+    output logic in_hold
 );
 
     localparam logic [3:0] SOFT_CYCLES = 4'd15;
@@ -29,23 +30,79 @@
     );
 
     // core soft reset
+    // in_ stops first. The request (core_stop) crosses to if_clk, where it holds in_ready low (in_hold), and the
+    // core domain's reset starts only once the edge that took in_ready low has come back (stop_seen). So no beat is
+    // taken at in_ while the ingress FIFO's core side is in reset. core_stop falls as the reset ends, and in_hold
+    // with it, two if_clk edges later. A request waits while stop_seen still shows the previous one, so each reset
+    // waits for a hold of its own. A request during the reset restarts its count.
     logic [3:0] core_remaining;
     logic       core_released;
+    logic       core_pending;
+    logic       core_stop;
+    logic       core_started;
+    logic       core_begin;
+    logic       core_restart;
+    logic       hold_seen;
+    logic       stop_seen;
+
+    assign core_begin = core_stop && stop_seen && !core_started;
+    assign core_restart = core_soft_start && core_started;
 
     always_ff @(posedge core_clk or negedge core_hard_rst_n) begin
         if (!core_hard_rst_n) begin
+            core_pending <= 1'b0;
+            core_stop <= 1'b0;
+            core_started <= 1'b0;
             core_remaining <= '0;
             core_released <= 1'b0;
         end else begin
-            if (core_soft_start) begin
+            if (core_begin) begin
+                core_pending <= 1'b0;
+            end else if (core_soft_start && !core_started) begin
+                core_pending <= 1'b1;
+            end
+            if ((core_pending || (core_soft_start && !core_started)) && !stop_seen) begin
+                core_stop <= 1'b1;
+            end else if (core_started && core_remaining == 4'd0 && !core_soft_start) begin
+                core_stop <= 1'b0;
+            end
+            if (core_begin) begin
+                core_started <= 1'b1;
+            end else if (core_remaining == 4'd0 && !core_soft_start) begin
+                core_started <= 1'b0;
+            end
+            if (core_begin || core_restart) begin
                 core_remaining <= SOFT_CYCLES;
             end else if (core_remaining != 4'd0) begin
                 core_remaining <= core_remaining - 4'd1;
             end
-            core_released <= !core_soft_start && core_remaining == 4'd0;
+            core_released <= !core_begin && !core_restart && core_remaining == 4'd0;
+        end
+    end
+
+    bronzite_sync u_stop_sync (
+        .clk   (if_clk),
+        .rst_n (if_hard_rst_n),
+        .d     (core_stop),
+        .q     (in_hold)
+    );
+
+    // in_ready is low from the edge after in_hold rises, the edge at which hold_seen rises
+    always_ff @(posedge if_clk or negedge if_hard_rst_n) begin
+        if (!if_hard_rst_n) begin
+            hold_seen <= 1'b0;
+        end else begin
+            hold_seen <= in_hold;
         end
     end
 
+    bronzite_sync u_hold_sync (
+        .clk   (core_clk),
+        .rst_n (core_hard_rst_n),
+        .d     (hold_seen),
+        .q     (stop_seen)
+    );
+
     // core_released is also gated by the hard reset, which changes nothing in silicon, where its clear
     // acts as a level. A simulation that starts with core_hard_rst_n already low gives the clear no edge,
     // and the lanes would leave reset with a random start of core_released until the first clock edge.
--- a/rtl/chip/bronzite_ingress.sv	2026-12-24 07:22:55.943805091 +0000
+++ b/rtl/chip/bronzite_ingress.sv	2026-12-24 07:23:51.267018922 +0000
@@ -4,6 +4,7 @@
 
     input  logic       if_clk,
     input  logic       if_rst_n,
+    input  logic       in_hold,
     input  logic [7:0] in_data,
     input  logic       in_valid,
     input  logic       in_start,
@@ -50,14 +51,15 @@
 
     assign write = pin_valid & pin_accepted;
 
-    // in_ready reserves a place for the beat now at the pads and for the next one
+    // in_ready reserves a place for the beat now at the pads and for the next one; in_hold stops it ahead of a core
+    // soft reset
     assign committed = {1'b0, wr_count} + {4'd0, write} + {4'd0, in_ready};
 
     always_ff @(posedge if_clk or negedge if_rst_n) begin
         if (!if_rst_n) begin
             in_ready <= 1'b0;
         end else begin
-            in_ready <= wr_active && committed <= 5'd7;
+            in_ready <= wr_active && committed <= 5'd7 && !in_hold;
         end
     end
 
--- a/rtl/chip/bronzite_chip.sv	2026-12-24 07:22:55.943660370 +0000
+++ b/rtl/chip/bronzite_chip.sv	2026-12-24 07:23:51.267514281 +0000
@@ -158,6 +158,7 @@
     logic if_rst_n;
     logic core_soft_start;
     logic if_soft_toggle;
+    logic in_hold;
 
     bronzite_reset_control u_reset (
         .core_clk        (pad_core_clk),
@@ -168,7 +169,8 @@
         .if_soft_toggle  (if_soft_toggle),
         .core_hard_rst_n (core_hard_rst_n),
         .core_rst_n      (core_rst_n),
-        .if_rst_n        (if_rst_n)
+        .if_rst_n        (if_rst_n),
+        .in_hold         (in_hold)
     );
 
     // lane ports
@@ -219,6 +221,7 @@
         .test_mode   (pad_test_mode),
         .if_clk      (if_clock),
         .if_rst_n    (if_rst_n),
+        .in_hold     (in_hold),
         .in_data     (pad_in_data),
         .in_valid    (pad_in_valid),
         .in_start    (pad_in_start),
