The dispatcher follows a packet that a start beat or an interface soft reset cuts with a close beat to its lane.

The lane cannot tell a cut from an ordinary end beat, so a cut that leaves a start code prefix at the end of its byte
stream left the prefix open for the program's next packet. The close beat makes the input stage complete the prefix
as a close marker, the lane writes the program's resume record, and open[L] becomes none. A packet cut before its
first stream byte closes its program where the program is open on the lane it maps to. An interface soft reset now
also ends a packet that waits for its lookup, for its lane or for a move, which before went on after the reset with
the next packet's bytes.

--- a/rtl/chip/bronzite_dispatcher.sv	2026-12-24 00:08:21.540234455 +0000
+++ b/rtl/chip/bronzite_dispatcher.sv	2026-12-24 00:34:45.111339179 +0000
@@ -55,6 +55,8 @@
     logic [2:0] target;
     logic [2:0] new_lane;
     logic [3:0] guard;
+    logic       cut_end;
+    logic       cut_close;
 
     // program tables
     logic [63:0] assigned_valid;
@@ -172,7 +174,7 @@
         case (state)
             CLOSE: begin
                 out_load = 1'b1;
-                load_lane = pending_lane;
+                load_lane = cut_close ? target : pending_lane;
                 load_data = {2'b00, packet_program};
                 load_start = 1'b1;
                 load_end = 1'b1;
@@ -200,6 +202,8 @@
             target <= '0;
             new_lane <= '0;
             guard <= '0;
+            cut_end <= 1'b0;
+            cut_close <= 1'b0;
             held[0] <= '0;
             held[1] <= '0;
             held[2] <= '0;
@@ -212,16 +216,20 @@
                 held[after_emit] <= beat_data;
             end
             held_count <= after_emit + {1'b0, take};
-            if ((state == LOOK || state == STREAM) && !ended) begin
+            // an interface soft reset also cuts a packet that waits for its lookup, its lane or a move
+            if (state != IDLE && state != DROP && !ended) begin
                 if (!beat_active || cut || (take && beat_end)) begin
                     ended <= 1'b1;
                 end
+                cut_end <= !beat_active || cut;
             end
 
             case (state)
                 IDLE: begin
                     held_count <= '0;
                     ended <= 1'b0;
+                    cut_end <= 1'b0;
+                    cut_close <= 1'b0;
                     if (beat_valid && beat_start && !beat_end && beat_data[7:6] == 2'b00) begin
                         state <= LOOK;
                     end else if (beat_valid && beat_start && !beat_end) begin
@@ -243,12 +251,16 @@
                     if (!lookup_valid) begin
                         state <= DECIDE;
                     end else if (held_count == 2'd0) begin
-                        state <= IDLE;
+                        // cut before its first stream byte: the lane's open unit of this program is closed
+                        target <= choice;
+                        cut_close <= 1'b1;
+                        state <= choice_open ? CLOSE : IDLE;
                     end else if (map_bad || (!start_code && !choice_open)) begin
                         state <= ended ? IDLE : DROP;
                     end else if (moving && start_code) begin
                         new_lane <= map_lane;
                         guard <= '0;
+                        cut_close <= 1'b0;
                         state <= choice_open ? CLOSE : HOLD;
                     end else begin
                         target <= choice;
@@ -264,7 +276,7 @@
 
                 CLOSE: begin
                     if (out_free) begin
-                        state <= HOLD;
+                        state <= cut_close ? IDLE : HOLD;
                     end
                 end
 
@@ -285,9 +297,11 @@
                     end
                 end
 
+                // a cut packet is followed by a close beat, which completes a start code that the cut left open
                 STREAM: begin
                     if (last && ended) begin
-                        state <= IDLE;
+                        cut_close <= cut_end;
+                        state <= cut_end ? CLOSE : IDLE;
                     end
                 end
 
@@ -316,7 +330,7 @@
             end
         end else begin
             if (state == CLOSE && out_free) begin
-                open_valid[pending_lane] <= 1'b0;
+                open_valid[cut_close ? target : pending_lane] <= 1'b0;
             end
             if (forward) begin
                 assigned_valid[packet_program] <= 1'b1;
@@ -334,7 +348,7 @@
     end
 
     // status and events
-    assign move_pending = state == CLOSE || state == HOLD;
+    assign move_pending = (state == CLOSE && !cut_close) || state == HOLD;
     assign move_program = packet_program;
 
     always_ff @(posedge clk or negedge rst_n) begin
