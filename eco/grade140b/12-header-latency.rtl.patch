Header latency counted from the bits that show a slice end.

A macroblock that may be converted is decided only once the bits after its last code show whether the
slice ends there, because the last macroblock of a slice is never converted. On a lane that is not
saturated those bits can arrive long after the last code. The parser now tells the packer while a handed
macroblock waits for them, and the packer's header latency assertion starts its count again in each such
cycle, so the 10 cycles count from their arrival. The parser consumes a macroblock-layer code only with 24
valid bits and a last code is at most 11 bits long, so on release 2.1 the bits are in the window when the
last code is consumed and the count is the one of release 2.0; the assertion holds the rule for any
later change of the parser's input rule. No synthesized logic changes.

diff -ruN a/rtl/lane/bronzite_front.sv b/rtl/lane/bronzite_front.sv
--- a/rtl/lane/bronzite_front.sv	2026-12-22 07:26:13.006746908 +0000
+++ b/rtl/lane/bronzite_front.sv	2026-12-22 07:26:13.285929457 +0000
@@ -25,6 +25,7 @@
     input  logic        pack_behind,
 
     output logic        mb_last,
+    output logic        mb_end_unknown,
     output logic        mb_done,
     output logic        mb_emitted,
 
@@ -184,6 +185,7 @@
         .decide               (decide),
         .decide_last          (decide_last),
         .last_code            (mb_last),
+        .end_unknown          (mb_end_unknown),
         .slice_begin          (slice_begin),
         .slice_abort          (slice_abort),
         .picture_type         (picture_type),
diff -ruN a/rtl/lane/bronzite_lane.sv b/rtl/lane/bronzite_lane.sv
--- a/rtl/lane/bronzite_lane.sv	2026-12-22 07:26:12.794295100 +0000
+++ b/rtl/lane/bronzite_lane.sv	2026-12-22 07:21:14.876552941 +0000
@@ -89,6 +89,7 @@
     logic        pack_behind;
     logic [9:0]  ring_words;
     logic        mb_last;
+    logic        mb_end_unknown;
     logic        mb_done;
     logic        mb_emitted;
     logic        pic_req;
@@ -219,6 +220,7 @@
         .pack_idle          (pack_idle),
         .pack_behind        (pack_behind),
         .mb_last            (mb_last),
+        .mb_end_unknown     (mb_end_unknown),
         .mb_done            (mb_done),
         .mb_emitted         (mb_emitted),
         .pic_req            (pic_req),
@@ -310,6 +312,7 @@
         .report_bytes    (report_bytes),
         .report_ack      (report_ack),
         .mb_last         (mb_last),
+        .mb_end_unknown  (mb_end_unknown),
         .mb_done         (mb_done),
         .mb_emitted      (mb_emitted),
         .pack_idle       (pack_idle),
diff -ruN a/rtl/lane/bronzite_packer.sv b/rtl/lane/bronzite_packer.sv
--- a/rtl/lane/bronzite_packer.sv	2026-12-22 07:26:12.794504924 +0000
+++ b/rtl/lane/bronzite_packer.sv	2026-12-22 07:21:14.877030900 +0000
@@ -29,6 +29,7 @@
     input  logic        report_ack,
 
     input  logic        mb_last,
+    input  logic        mb_end_unknown,
     input  logic        mb_done,
     input  logic        mb_emitted,
 
@@ -656,7 +657,10 @@
                 if (mb_done) begin
                     latency_waiting <= 1'b0;
                 end
-                if (!fifo_full && latency_pending != 5'd31) begin
+                // the count starts again while the bits that show a slice end are missing
+                if (mb_end_unknown) begin
+                    latency_pending <= '0;
+                end else if (!fifo_full && latency_pending != 5'd31) begin
                     latency_pending <= latency_pending + 5'd1;
                 end
             end
diff -ruN a/rtl/lane/bronzite_parser.sv b/rtl/lane/bronzite_parser.sv
--- a/rtl/lane/bronzite_parser.sv	2026-12-22 09:11:47.105674095 +0000
+++ b/rtl/lane/bronzite_parser.sv	2026-12-22 09:11:47.313710783 +0000
@@ -35,6 +35,7 @@
     output logic        decide,
     output logic        decide_last,
     output logic        last_code,
+    output logic        end_unknown,
     output logic        slice_begin,
     output logic        slice_abort,
 
@@ -471,7 +472,12 @@
     // no increment code starts with more than seven zeros, so eight valid zeros already end the slice, and the decision
     // does not wait for input when a packet is cut inside the next start code
     logic decide_ready;
-    assign decide_ready = previous_pending_q && !decider_busy && !start_crossed && ((leading_zeros != 5'd23) || (valid_bits >= 7'd8));
+    logic end_shown;
+    assign end_shown = (leading_zeros != 5'd23) || (valid_bits >= 7'd8);
+    assign decide_ready = previous_pending_q && !decider_busy && !start_crossed && end_shown;
+
+    // a macroblock waiting for the bits that show whether its slice ends
+    assign end_unknown = previous_pending_q && !end_shown;
 
     // hold of the last code while the packer is behind
     logic last_candidate;
