The front is idle while a conversion candidate waits in the decider for the bits after its last code.

Those bits are input that may be held behind a program move, so a lane whose last received macroblock is a candidate
must show st_idle once the rest of its input is taken. The decider's HOLD state now counts as idle in front_idle, as
the parser's own waits for input do.

--- a/rtl/lane/bronzite_front.sv	2026-12-24 00:08:21.542918299 +0000
+++ b/rtl/lane/bronzite_front.sv	2026-12-24 00:08:24.394429804 +0000
@@ -394,7 +394,8 @@
     // the header latency count restarts while a macroblock or a held candidate waits for the bits after it
     assign mb_end_unknown = end_unknown || decider_holding;
 
-    assign front_idle = parser_waiting && !pf_valid && out_drained && !decider_busy && !rs_req && !pic_req;
+    // a candidate held for the bits after its last code waits for input like the parser, so it leaves the front idle
+    assign front_idle = parser_waiting && !pf_valid && out_drained && (!decider_busy || decider_holding) && !rs_req && !pic_req;
 
     // rows owed by a macroblock whose last code is consumed, from registers only
     // The packer takes a macroblock as its tail words, its escape segments and its header segment. The skipped
