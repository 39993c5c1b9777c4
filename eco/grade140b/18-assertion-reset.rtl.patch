The assertions of patch 17 in the input stage and the arbiter take the port's own reset, as the lane's other assertions do.

make bench-random-starts-140b fails 10 of its 24 seeds on patches 10 to 13 and 15 to 17: at the first core_clk edge of
a run from random start states, "input queue overflow" and "input word waited more than four cycles for the port"
fire in every lane while rst_n is already low. A simulation that starts with the lane's rst_n low gives the lane's
reset synchroniser no edge, so the re-timed reset keeps its random start value until that first clock edge, and the
two assertions read the random queue and wait counts. The lane's other assertions are guarded by the port's rst_n
too, and no logic of the lane changes.

diff -ruN a/rtl/lane/bronzite_lane.sv b/rtl/lane/bronzite_lane.sv
--- a/rtl/lane/bronzite_lane.sv	2026-12-23 09:48:49.194591441 +0000
+++ b/rtl/lane/bronzite_lane.sv	2026-12-23 09:48:49.386884320 +0000
@@ -152,6 +152,7 @@
     bronzite_lane_input u_input (
         .core_clk       (core_clk),
         .rst_n          (lane_rst_n),
+        .port_rst_n     (rst_n),
         .scan_en        (scan_en),
         .lin_data       (lin_data),
         .lin_valid      (lin_valid),
@@ -191,6 +192,7 @@
     bronzite_lane_arbiter u_arbiter (
         .core_clk              (core_clk),
         .rst_n                 (lane_rst_n),
+        .port_rst_n            (rst_n),
         .scan_en               (scan_en),
         .input_request         (input_request),
         .input_address         (input_address),
diff -ruN a/rtl/lane/bronzite_lane_arbiter.sv b/rtl/lane/bronzite_lane_arbiter.sv
--- a/rtl/lane/bronzite_lane_arbiter.sv	2026-12-23 09:48:49.186570320 +0000
+++ b/rtl/lane/bronzite_lane_arbiter.sv	2026-12-23 09:48:49.386709492 +0000
@@ -1,6 +1,7 @@
 module bronzite_lane_arbiter (
     input  logic        core_clk,
     input  logic        rst_n,
+    input  logic        port_rst_n,
     input  logic        scan_en,
 
     input  logic        input_request,
@@ -89,7 +90,7 @@
     end
 
     always_ff @(posedge core_clk) begin
-        if (rst_n) begin
+        if (rst_n && port_rst_n) begin
             assert (!(ring_grant && packer_request)) else $error("ring write granted ahead of a packer read");
             assert (!(prefetch_grant && packer_request)) else $error("prefetch read granted ahead of a packer read");
             assert (input_waits <= 3'd4) else $error("input word waited more than four cycles for the port");
diff -ruN a/rtl/lane/bronzite_lane_input.sv b/rtl/lane/bronzite_lane_input.sv
--- a/rtl/lane/bronzite_lane_input.sv	2026-12-23 09:48:49.177674030 +0000
+++ b/rtl/lane/bronzite_lane_input.sv	2026-12-23 09:48:49.386523003 +0000
@@ -1,6 +1,7 @@
 module bronzite_lane_input (
     input  logic        core_clk,
     input  logic        rst_n,
+    input  logic        port_rst_n,
     input  logic        scan_en,
 
     input  logic [7:0]  lin_data,
@@ -192,7 +193,7 @@
     assign write_address = ring_grant_pointer;
 
     always_ff @(posedge core_clk) begin
-        if (rst_n) begin
+        if (rst_n && port_rst_n) begin
             assert (queue_used_next <= 4'(QUEUE_WORDS)) else $error("input queue overflow");
         end
     end
