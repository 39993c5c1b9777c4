A conversion's drop waits for the converted macroblock's own marked word.

On patches 10 to 13 the front output queue flags a rollback mark as held (mark_wait_q) when it arrives while the
skip decider is busy, and it read that flag against whatever mark stood at the head of the queue. Input words take
the 512x32 ahead of ring writes, and a packet end followed by a packet of another program writes four input words in
four cycles (the last full word, the partial word, the switch marker and the program byte). Where that burst follows
a macroblock's last code, the macroblock's tail word, which carries its own mark, is still queued when the next
macroblock's mark arrives and is held. The queue then took the older mark for the held one, kept the word back and
reported itself settled, so a conversion's drop reached the ring ahead of the converted macroblock's word. The drop
removed nothing, the word was written after it, and no record counted it, so the packer took it as the next emitted
macroblock's first word and every later ring word of the case moved by one. Release 2.0 stopped the parser at the
next macroblock's first tail code until the decider had issued, so its mark never met a queued one.

make input-stops-140b shows it twice, counted in cycles of its lane testbench. Case streams, input stopped for 3,000
cycles after the third byte behind program 1's picture coding extension start code (00 00 01 B5 85 46 41, beat
2651): the converted macroblock's word 60000000 is pushed with its mark in cycle 6817, input words hold the port in
cycles 6817 to 6820, the next mark is held from 6821, the drop goes in 6821 and the word is written in 6822. Stops
of 396 cycles and less give release 2.0's bytes and stops of 397 cycles and more all fail, since the lane's cycles
after the stop are then the same for any length. Patches 10 to 12 fail the same way. Case errors, stops after beats
3562 (46 cycles), 3602 (116), 3606 (106) and 3649 (169), the smallest failing subset of set 1: the word 30900000 is
pushed in cycle 6315, input words hold the port in 6316 to 6319, and the drop goes in 6320, one cycle ahead of the
word. Patches 10 to 12 give release 2.0's bytes with these stops only because patch 13 consumes codes during the
stops, which moves the parser against the input beats. Over all five sets of the check the drop was taken with an
older word queued exactly at these two places, on patches 10 to 13, and once (streams, set 5) on patches 10 to 12.

The queue now keeps the slot of the newest marked word, and the head is held only when mark_wait_q is set, that mark
has been pushed (mark_next_q clear) and the head is its slot. An older marked word goes to the ring as any other
word, and the queue is settled only once it has gone.

With it make input-stops-140b gives release 2.0's output bytes on all five sets (4,236, 16,920, 4,245, 8,448 and
13,696 stops over 28 cases), make code-rate-140b keeps its table (one code per cycle on every full-row case,
floor_single 2.556 bits per cycle at the lowest), and the sign-off bench checks pass with 17 of 17 items for
chip_140b and 15 of 15 for lane_140b. Layout, timing and mutants were not run on this patch.

diff -ruN a/rtl/lane/bronzite_front_output.sv b/rtl/lane/bronzite_front_output.sv
--- a/rtl/lane/bronzite_front_output.sv	2026-12-23 02:24:06.636339836 +0000
+++ b/rtl/lane/bronzite_front_output.sv	2026-12-23 02:24:06.638155947 +0000
@@ -140,6 +140,8 @@
     logic        mark_next_q;
     logic        mark_wait_q;
     logic        bare_mark;
+    logic [1:0]  mark_slot_q;
+    logic        head_held;
 
     for (genvar i = 0; i < 4; i++) begin : g_word
         logic        row_clk;
@@ -164,6 +166,9 @@
     // the macroblock ahead of the mark is undecided, because a conversion drops the ring back to the earlier mark.
     // A mark whose bits were cleared before a push goes to the ring alone once the queue is empty.
     assign head_mark = word_mark_q[word_read_q];
+    // Only the newest mark, once pushed, is held. The macroblock under decision can still have its own marked word
+    // queued when input words took the port, and that word must reach the ring ahead of its drop.
+    assign head_held = head_mark && mark_wait_q && !mark_next_q && (word_read_q == mark_slot_q);
     assign bare_mark = mark_next_q && !mark_wait_q && (word_count_q == 3'd0) && !stage_busy;
 
     always_ff @(posedge core_clk or negedge rst_n) begin
@@ -171,10 +176,14 @@
             word_mark_q <= '0;
             mark_next_q <= 1'b0;
             mark_wait_q <= 1'b0;
+            mark_slot_q <= 2'd0;
         end else begin
             if (push) begin
                 word_mark_q[word_write_q] <= stage_mark || mark_next_q;
             end
+            if (push && (stage_mark || mark_next_q)) begin
+                mark_slot_q <= word_write_q;
+            end
             if (push || bare_mark) begin
                 mark_next_q <= 1'b0;
             end else if (stage_mark) begin
@@ -188,7 +197,7 @@
         end
     end
 
-    assign ring_wr_valid = (word_count_q != 3'd0) && !(head_mark && mark_wait_q);
+    assign ring_wr_valid = (word_count_q != 3'd0) && !head_held;
     assign ring_wr_data = words[word_read_q];
     assign ring_mark = (ring_wr_valid && head_mark) || bare_mark;
     // a decision waits for the words ahead of the next mark
@@ -215,7 +224,7 @@
 
     // a conversion drops only the words ahead of a held mark
     // its own last word has left the stage by then, since the decision comes at least two cycles after its flush
-    assign settled = (word_count_q == 3'd0) || (head_mark && mark_wait_q);
+    assign settled = (word_count_q == 3'd0) || head_held;
 
     always_ff @(posedge core_clk) begin
         if (rst_n && port_rst_n) begin
