One code per cycle through a macroblock boundary.

On release 2.0 the parser stops at the first tail code of every macroblock until the skip decider has issued
the previous one, and once more when a refill leaves the window short of a full word. On slices of the
shortest macroblocks (1920 wide, lane input kept full) a 4-code P macroblock takes 5 cycles (480 codes in
599 to 624 cycles a slice) and a 6-code interpolated B macroblock 7 (720 codes in 839 to 843 cycles).

The rollback mark now travels with the first word that follows it in the front output's word queue. That
word and the words behind it are held there while the macroblock ahead is undecided, so the next
macroblock's tail codes are parsed while the decider works, and a conversion drops only the words ahead of
the held mark. The decider keeps the tail length of the macroblock under decision and restarts its counters
in the decision cycle, since the next macroblock's codes are counted before the issue. The parser no
longer waits for the decider's front output requests (an emergency picture's tail codes make none), and
the macroblock layer takes a code with 24 valid bits (the longest macroblock-layer code), an increment or
a type with 16, not a full word, so neither a refill nor a run of escapes stops it. Words that a decision waits for take the 512x32 ahead of the packer's reads. Every term added
to the parser's stall is registered. Output bytes are unchanged.

diff -ruN a/rtl/lane/bronzite_decider.sv b/rtl/lane/bronzite_decider.sv
--- a/rtl/lane/bronzite_decider.sv	2026-12-22 07:06:34.680699149 +0000
+++ b/rtl/lane/bronzite_decider.sv	2026-12-22 07:14:54.242952869 +0000
@@ -9,6 +9,7 @@
     input  logic        slice_begin,
     input  logic        slice_abort,
     output logic        busy,
+    output logic        finished,
 
     input  logic [2:0]  picture_type,
     input  logic        field_picture,
@@ -99,9 +100,10 @@
     logic        skip_forward_q;
     logic        skip_backward_q;
 
-    // lengths measured from the parsed bits
+    // lengths measured from the parsed bits, and the tail length of the macroblock under decision
     logic [12:0] tail_bits_q;
     logic [12:0] residual_bits_q;
+    logic [12:0] tail_taken_q;
 
     assign busy = (state_q != IDLE);
 
@@ -145,6 +147,7 @@
     logic finish;
     assign issue = (state_q == ISSUE) || ((state_q == SYNTH) && !out_stall);
     assign finish = issue && (convert_q ? (drop_taken || !marked_q) : rec_taken);
+    assign finished = finish;
 
     always_comb begin
         variant_code = 6'b000001;
@@ -185,7 +188,7 @@
                            move_q ? variant_length : code_length_q,
                            move_q ? variant_code : code_q,
                            total_increment,
-                           tail_bits_q};
+                           tail_taken_q};
 
     assign emergency_motion = field_picture ? 2'b01 : 2'b10;
     assign emergency_motion_present = field_picture || !frame_pred_frame_dct;
@@ -286,6 +289,7 @@
             skip_backward_q <= 1'b0;
             tail_bits_q <= 13'd0;
             residual_bits_q <= 13'd0;
+            tail_taken_q <= 13'd0;
             st_converted <= 1'b0;
         end else begin
             st_converted <= 1'b0;
@@ -305,9 +309,13 @@
                 end
 
                 // the tracker and the counters are final here, and the vector flag clears soon after
+                // the counters restart here, since the next macroblock's tail codes follow before the issue
                 DECIDE: begin
                     convert_q <= convert;
                     move_q <= move;
+                    tail_taken_q <= tail_bits_q;
+                    tail_bits_q <= 13'd0;
+                    residual_bits_q <= 13'd0;
                     state_q <= (emergency && !convert) ? SYNTH : ISSUE;
                 end
 
@@ -324,8 +332,6 @@
 
             if (finish) begin
                 state_q <= IDLE;
-                tail_bits_q <= 13'd0;
-                residual_bits_q <= 13'd0;
                 if (convert_q) begin
                     st_converted <= 1'b1;
                     skipped_q <= total_increment;
@@ -356,6 +362,9 @@
 
     // a converted macroblock leaves the decoder with the predictors of the input stream
     always_ff @(posedge core_clk) begin
+        if (rst_n && port_rst_n) begin
+            assert (!((state_q == DECIDE) && (count_tail || count_residual))) else $error("tail bits counted in a decision cycle");
+        end
         if (rst_n && port_rst_n && (state_q == DECIDE) && convert && !emergency && (picture_type == 3'd2)) begin
             assert (predictors_zero) else $error("predictors differ after a converted P macroblock");
         end
diff -ruN a/rtl/lane/bronzite_front.sv b/rtl/lane/bronzite_front.sv
--- a/rtl/lane/bronzite_front.sv	2026-12-22 07:06:34.680817459 +0000
+++ b/rtl/lane/bronzite_front.sv	2026-12-22 07:14:54.243078897 +0000
@@ -11,6 +11,7 @@
     output logic        pf_ready,
 
     output logic        ring_wr_valid,
+    output logic        ring_wr_urgent,
     output logic [31:0] ring_wr_data,
     input  logic        ring_wr_ready,
     output logic        ring_mark,
@@ -91,6 +92,8 @@
     logic        decider_record_taken;
     logic        decider_drop_taken;
     logic        decider_busy;
+    logic        decider_finished;
+    logic        out_settled;
     logic        decide;
     logic        decide_last;
     logic        slice_begin;
@@ -177,7 +180,6 @@
         .pack_idle            (pack_idle),
         .pack_behind          (pack_behind),
         .decider_busy         (decider_busy),
-        .decider_append       (decider_append),
         .decide               (decide),
         .decide_last          (decide_last),
         .last_code            (mb_last),
@@ -267,6 +269,7 @@
         .slice_begin          (slice_begin),
         .slice_abort          (slice_abort),
         .busy                 (decider_busy),
+        .finished             (decider_finished),
         .picture_type         (picture_type),
         .field_picture        (field_picture),
         .bottom_field         (bottom_field),
@@ -333,25 +336,30 @@
         .req_flush      (parser_flush || decider_flush),
         .req_clear      (parser_clear),
         .req_mark       (parser_mark),
+        .mark_hold      (decider_busy),
+        .mark_release   (decider_finished),
         .count_length   (count_length),
         .count_tail     (count_tail),
         .count_residual (count_residual),
         .stall          (out_stall),
         .drained        (out_drained),
+        .settled        (out_settled),
         .ring_wr_valid  (ring_wr_valid),
+        .ring_wr_urgent (ring_wr_urgent),
         .ring_wr_data   (ring_wr_data),
         .ring_wr_ready  (ring_wr_ready),
         .ring_mark      (ring_mark)
     );
 
-    // drops and the parser's records leave only after every earlier ring word
+    // the parser's records and drops leave only after every earlier ring word, a conversion's drop after the words
+    // ahead of the next macroblock's held mark
     // a macroblock record goes ahead of its last tail words, which the packer reads only after taking the record
     assign rec_valid = decider_record || (out_drained && parser_record);
     assign rec_data = decider_record ? {4'd3, 15'd0, decider_payload} : {1'b0, parser_kind, 15'd0, parser_payload};
     assign decider_record_taken = decider_record && rec_ready;
     assign parser_record_taken = out_drained && parser_record && !decider_record && rec_ready;
-    assign ring_drop = out_drained && (parser_drop || decider_drop);
-    assign decider_drop_taken = out_drained && decider_drop;
+    assign ring_drop = (out_drained && parser_drop) || (out_settled && decider_drop);
+    assign decider_drop_taken = out_settled && decider_drop;
     assign parser_drop_taken = out_drained && parser_drop && !decider_drop;
 
     assign front_idle = parser_waiting && !pf_valid && out_drained && !decider_busy && !rs_req && !pic_req;
diff -ruN a/rtl/lane/bronzite_front_output.sv b/rtl/lane/bronzite_front_output.sv
--- a/rtl/lane/bronzite_front_output.sv	2026-12-22 07:06:34.680873148 +0000
+++ b/rtl/lane/bronzite_front_output.sv	2026-12-22 07:14:54.243134995 +0000
@@ -12,6 +12,8 @@
     input  logic        req_flush,
     input  logic        req_clear,
     input  logic        req_mark,
+    input  logic        mark_hold,
+    input  logic        mark_release,
 
     output logic [5:0]  count_length,
     output logic        count_tail,
@@ -19,8 +21,10 @@
 
     output logic        stall,
     output logic        drained,
+    output logic        settled,
 
     output logic        ring_wr_valid,
+    output logic        ring_wr_urgent,
     output logic [31:0] ring_wr_data,
     input  logic        ring_wr_ready,
     output logic        ring_mark
@@ -34,6 +38,7 @@
     logic [31:0] stage_data;
     logic        stage_flush;
     logic        stage_clear;
+    logic        stage_mark;
     logic        stage_busy;
 
     always_ff @(posedge core_clk or negedge rst_n) begin
@@ -44,7 +49,7 @@
             stage_residual <= 1'b0;
             stage_flush <= 1'b0;
             stage_clear <= 1'b0;
-            ring_mark <= 1'b0;
+            stage_mark <= 1'b0;
         end else begin
             stage_length <= req_length;
             stage_append <= req_append;
@@ -52,7 +57,7 @@
             stage_residual <= req_residual;
             stage_flush <= req_flush;
             stage_clear <= req_clear;
-            ring_mark <= req_mark;
+            stage_mark <= req_mark;
         end
     end
 
@@ -130,6 +135,11 @@
     logic [2:0]  word_count_q;
     logic        pop;
     logic [2:0]  word_count_next;
+    logic [3:0]  word_mark_q;
+    logic        head_mark;
+    logic        mark_next_q;
+    logic        mark_wait_q;
+    logic        bare_mark;
 
     for (genvar i = 0; i < 4; i++) begin : g_word
         logic        row_clk;
@@ -149,8 +159,40 @@
         assign words[i] = value;
     end
 
-    assign ring_wr_valid = (word_count_q != 3'd0);
+    // rollback marks
+    // A mark travels with the first word pushed after it. That word, and every word behind it, stays here while
+    // the macroblock ahead of the mark is undecided, because a conversion drops the ring back to the earlier mark.
+    // A mark whose bits were cleared before a push goes to the ring alone once the queue is empty.
+    assign head_mark = word_mark_q[word_read_q];
+    assign bare_mark = mark_next_q && !mark_wait_q && (word_count_q == 3'd0) && !stage_busy;
+
+    always_ff @(posedge core_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            word_mark_q <= '0;
+            mark_next_q <= 1'b0;
+            mark_wait_q <= 1'b0;
+        end else begin
+            if (push) begin
+                word_mark_q[word_write_q] <= stage_mark || mark_next_q;
+            end
+            if (push || bare_mark) begin
+                mark_next_q <= 1'b0;
+            end else if (stage_mark) begin
+                mark_next_q <= 1'b1;
+            end
+            if (mark_release) begin
+                mark_wait_q <= 1'b0;
+            end else if (stage_mark && mark_hold) begin
+                mark_wait_q <= 1'b1;
+            end
+        end
+    end
+
+    assign ring_wr_valid = (word_count_q != 3'd0) && !(head_mark && mark_wait_q);
     assign ring_wr_data = words[word_read_q];
+    assign ring_mark = (ring_wr_valid && head_mark) || bare_mark;
+    // a decision waits for the words ahead of the next mark
+    assign ring_wr_urgent = ring_wr_valid && mark_hold;
     assign pop = ring_wr_valid && ring_wr_ready;
     assign word_count_next = word_count_q + 3'(push) - 3'(pop);
 
@@ -168,14 +210,19 @@
         end
     end
 
-    // records and drops wait here until every earlier word is in the ring
-    assign drained = (word_count_q == 3'd0) && !stage_busy;
+    // the parser's records and drops wait here until every earlier word and mark is in the ring
+    assign drained = (word_count_q == 3'd0) && !stage_busy && !mark_next_q;
+
+    // a conversion drops only the words ahead of a held mark
+    // its own last word has left the stage by then, since the decision comes at least two cycles after its flush
+    assign settled = (word_count_q == 3'd0) || (head_mark && mark_wait_q);
 
     always_ff @(posedge core_clk) begin
         if (rst_n && port_rst_n) begin
             assert (word_count_next <= 3'd4) else $error("front output word queue overflow");
             assert (!(residue_flush_q && stage_append)) else $error("front output bits behind a pending flush");
-            assert (!(ring_mark && (word_count_q != 3'd0))) else $error("front output mark behind unwritten words");
+            assert (!(stage_mark && (mark_next_q || mark_wait_q))) else $error("front output mark behind an unsent mark");
+            assert (!(push && stage_mark && (residue_length_q != 6'd0))) else $error("front output mark inside a word");
         end
     end
 
diff -ruN a/rtl/lane/bronzite_lane.sv b/rtl/lane/bronzite_lane.sv
--- a/rtl/lane/bronzite_lane.sv	2026-12-22 07:06:34.680921380 +0000
+++ b/rtl/lane/bronzite_lane.sv	2026-12-22 07:14:54.243182957 +0000
@@ -77,6 +77,7 @@
     logic [2:0]  pf_bytes;
     logic        pf_ready;
     logic        ring_wr_valid;
+    logic        ring_wr_urgent;
     logic [31:0] ring_wr_data;
     logic        ring_wr_ready;
     logic        ring_mark;
@@ -207,6 +208,7 @@
         .pf_bytes           (pf_bytes),
         .pf_ready           (pf_ready),
         .ring_wr_valid      (ring_wr_valid),
+        .ring_wr_urgent     (ring_wr_urgent),
         .ring_wr_data       (ring_wr_data),
         .ring_wr_ready      (ring_wr_ready),
         .ring_mark          (ring_mark),
@@ -243,6 +245,7 @@
         .port_rst_n         (rst_n),
         .scan_en            (scan_en),
         .ring_wr_valid      (ring_wr_valid),
+        .ring_wr_urgent     (ring_wr_urgent),
         .ring_wr_data       (ring_wr_data),
         .ring_wr_ready      (ring_wr_ready),
         .ring_mark          (ring_mark),
diff -ruN a/rtl/lane/bronzite_parser.sv b/rtl/lane/bronzite_parser.sv
--- a/rtl/lane/bronzite_parser.sv	2026-12-22 07:06:34.681193195 +0000
+++ b/rtl/lane/bronzite_parser.sv	2026-12-22 09:11:46.896684361 +0000
@@ -32,7 +32,6 @@
     input  logic        pack_behind,
 
     input  logic        decider_busy,
-    input  logic        decider_append,
     output logic        decide,
     output logic        decide_last,
     output logic        last_code,
@@ -490,22 +489,24 @@
 
     logic go;
     logic go_bits;
+    logic have_code;
     logic in_tail;
     logic in_macroblock;
-    logic tail_wait;
     logic fault;
     logic overflow;
     logic mb_end;
     logic after_component;
     logic suppress;
 
-    assign go = !out_stall && !decider_append;
-    assign go_bits = go && have_word;
+    assign go = !out_stall;
+    // macroblock codes are at most 24 bits long, increment and type codes 11, so the macroblock layer needs 24
+    // valid bits and an increment or a type 16, not a word, which keeps a refill from stopping it for a cycle,
+    // also behind a run of escapes
+    assign have_code = (state_q[MB_INCREMENT] || state_q[MB_TYPE]) ? (valid_bits >= 7'd16) : (valid_bits >= 7'd24);
+    assign go_bits = go && (have_word || (in_macroblock && have_code));
     assign suppress = emergency_q;
     assign in_tail = state_q[MV_SELECT] || state_q[MV_CODE] || state_q[MV_RESIDUAL] || state_q[MV_DMV]
                   || state_q[MARKER] || state_q[PATTERN] || state_q[BLOCK_DC] || state_q[BLOCK_FIRST] || state_q[BLOCK_COEFFICIENT];
-    // the first tail code writes the rollback mark, which must follow every word of the previous macroblock
-    assign tail_wait = in_tail && tail_first_q && (decider_busy || !out_drained);
     assign in_macroblock = in_tail || state_q[MB_INCREMENT] || state_q[MB_TYPE] || state_q[MB_FIELDS];
 
     always_comb begin
@@ -1020,7 +1021,7 @@
             end
 
             state_q[MV_SELECT]: begin
-                if (go_bits && !tail_wait) begin
+                if (go_bits) begin
                     if (start_inside) begin
                         fault = 1'b1;
                     end else begin
@@ -1035,7 +1036,7 @@
             end
 
             state_q[MV_CODE]: begin
-                if (go_bits && !tail_wait && !(hold_q && last_candidate)) begin
+                if (go_bits && !(hold_q && last_candidate)) begin
                     if (start_inside || motion_invalid) begin
                         fault = 1'b1;
                     end else begin
@@ -1097,7 +1098,7 @@
             end
 
             state_q[MARKER]: begin
-                if (go_bits && !tail_wait) begin
+                if (go_bits) begin
                     if (start_inside || !window[63]) begin
                         fault = 1'b1;
                     end else begin
@@ -1111,7 +1112,7 @@
             end
 
             state_q[PATTERN]: begin
-                if (go_bits && !tail_wait && !(hold_q && last_candidate)) begin
+                if (go_bits && !(hold_q && last_candidate)) begin
                     if (start_inside || pattern_invalid) begin
                         fault = 1'b1;
                     end else begin
@@ -1130,7 +1131,7 @@
             end
 
             state_q[BLOCK_DC]: begin
-                if (go_bits && !tail_wait) begin
+                if (go_bits) begin
                     if (start_inside) begin
                         fault = 1'b1;
                     end else begin
@@ -1232,7 +1233,7 @@
             end
         endcase
 
-        if (in_macroblock && go && crossed_ready && !have_word) begin
+        if (in_macroblock && go && crossed_ready && !have_code) begin
             fault = 1'b1;
         end
 
@@ -1519,7 +1520,8 @@
     // nothing to do until more input arrives
     assign waiting = (!have_word && (((state_q[SYNC] || state_q[START_CODE]) && !value_next_q) || state_q[SWITCH] || state_q[RESUME_DONE]
                                      || state_q[PICTURE_WAIT] || state_q[COPY] || state_q[SLICE_QUANTISER] || state_q[SLICE_EXTRA]
-                                     || ((in_macroblock || state_q[SLICE_END]) && !crossed_ready)))
+                                     || (state_q[SLICE_END] && !crossed_ready)))
+                  || (!have_code && in_macroblock && !crossed_ready)
                   || (state_q[START_CODE] && value_next_q && !have_byte);
 
 endmodule
diff -ruN a/rtl/lane/bronzite_ring.sv b/rtl/lane/bronzite_ring.sv
--- a/rtl/lane/bronzite_ring.sv	2026-12-22 07:06:34.681379466 +0000
+++ b/rtl/lane/bronzite_ring.sv	2026-12-22 07:14:54.243631006 +0000
@@ -5,6 +5,7 @@
     input  logic        scan_en,
 
     input  logic        ring_wr_valid,
+    input  logic        ring_wr_urgent,
     input  logic [31:0] ring_wr_data,
     output logic        ring_wr_ready,
     input  logic        ring_mark,
@@ -69,7 +70,7 @@
 
     // front words go straight to the macro, since the front queue already holds them until the grant
     assign write_request = ring_wr_valid && active && used != 9'(RING_WORDS);
-    assign write_urgent = used == 9'd0 && fetch_budget != 10'd0;
+    assign write_urgent = (used == 9'd0 && fetch_budget != 10'd0) || ring_wr_urgent;
     assign write_address = RING_BASE + write_position;
     assign write_data = ring_wr_data;
     assign ring_wr_ready = write_grant;
