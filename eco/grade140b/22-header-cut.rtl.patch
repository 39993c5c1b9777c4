A start code inside a slice header ends the header there.

With intra_slice_flag set, the parser took the 14 bits of the header's first part and then extra_bit_slice and its
byte without looking for a start code inside them. A header that a cut or a framing error ends took the first zero
bits of the next start code, often the close marker that the dispatcher sends after a cut, and the parser then
waited for bits that only later input brings, with st_idle high. Each header step now stops at a start code that
begins at a byte boundary inside its bits: the bits before it are kept, the start code stays whole, and the slice
ends at its first increment as a syntax error, the path that an empty slice already takes. The tests of
SLICE_EXTRA, whose phase varies, are registered and take one cycle a step, so that they stay off the loop from the
window through the consumed length.

--- a/rtl/lane/bronzite_parser.sv	2026-12-24 07:22:55.946171720 +0000
+++ b/rtl/lane/bronzite_parser.sv	2026-12-24 09:35:54.124052618 +0000
@@ -416,6 +416,24 @@
     logic [7:0] start_value;
     assign start_value = value_next_q ? window[63:56] : window[39:32];
 
+    // a start code at the next byte boundary, one to eight bits in: extra_bit_slice and its byte take 9 bits from
+    // any phase, so besides one at the first bit (start_top) it is the only start code that can begin inside them,
+    // and a word in the window holds all of it
+    logic [3:0]  boundary_next;
+    logic [63:0] boundary_window;
+    logic        start_boundary;
+
+    assign boundary_next = 4'd8 - {1'b0, bit_phase};
+    assign boundary_window = window << boundary_next;
+    assign start_boundary = (boundary_window[63:40] == 24'h000001);
+
+    // The start code tests of SLICE_EXTRA are registered, because the shift above would lengthen the loop from the
+    // window through the consumed length. Each step takes a cycle to test the window, whose top bits stay put while
+    // nothing is consumed, and acts in the next.
+    logic extra_checked_q;
+    logic extra_top_q;
+    logic extra_cut_q;
+
     always_comb begin
         if (start_next) begin
             safe_bits = 6'd8;
@@ -863,11 +881,17 @@
             end
 
             // a slice that ends at its start code keeps no header bits
+            // A start code inside the header's bits ends the header there: the bits before it are kept, the start
+            // code stays whole, and the macroblock layer finds it at the slice's first increment, a syntax error.
+            // The header starts at a byte boundary, so the only such start code is one byte in.
             state_q[SLICE_QUANTISER]: begin
                 if (go_bits) begin
                     state_d = '0;
                     if (start_top) begin
                         state_d[SLICE_BITS] = 1'b1;
+                    end else if (window[58] && start_next) begin
+                        consume = 6'd8;
+                        state_d[SLICE_FLUSH] = 1'b1;
                     end else if (window[58]) begin
                         consume = 6'd14;
                         state_d[SLICE_EXTRA] = 1'b1;
@@ -881,9 +905,19 @@
                 end
             end
 
+            // extra_bit_slice and its byte: a start code at a byte boundary ends the header as above, where the
+            // one bit of a zero extra_bit_slice is one of its zeros, or where it lies inside the nine bits of a one
             state_q[SLICE_EXTRA]: begin
-                if (go_bits) begin
-                    if (window[63]) begin
+                if (go_bits && extra_checked_q) begin
+                    if (extra_top_q) begin
+                        consume = 6'd0;
+                        state_d = '0;
+                        state_d[SLICE_FLUSH] = 1'b1;
+                    end else if (window[63] && extra_cut_q) begin
+                        consume = 6'(boundary_next);
+                        state_d = '0;
+                        state_d[SLICE_FLUSH] = 1'b1;
+                    end else if (window[63]) begin
                         consume = 6'd9;
                     end else begin
                         consume = 6'd1;
@@ -891,7 +925,7 @@
                         state_d[SLICE_FLUSH] = 1'b1;
                     end
                     req_length = consume;
-                    req_append = 1'b1;
+                    req_append = !extra_top_q;
                     unit_bits_d = unit_bits_q + 13'(consume);
                 end
             end
@@ -1411,6 +1445,19 @@
         end
     end
 
+    // start code tests of SLICE_EXTRA
+    always_ff @(posedge core_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            extra_checked_q <= 1'b0;
+            extra_top_q <= 1'b0;
+            extra_cut_q <= 1'b0;
+        end else begin
+            extra_checked_q <= state_q[SLICE_EXTRA] && have_word && (consume == 6'd0);
+            extra_top_q <= start_top;
+            extra_cut_q <= start_boundary;
+        end
+    end
+
     // picture coding extension fields, loaded from a resume record or a copied extension
     logic extension_load;
     logic extension_clk;
