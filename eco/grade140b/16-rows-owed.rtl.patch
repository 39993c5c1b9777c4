The parser's hold counts the packer's takes owed ahead of the next header from the cycle after each last code.

make latency-trace-140b fails on patches 10 to 13 and 15: headers are written up to 13 counted cycles after their
last code at one beat per cycle, 12 at the link's rate with no input word on the port, and 14 with the input
stopped (streams, run 33). The Bronzite-TR specification, section Release 2.2: header latency at the lane's input
rate, traces the cause. The hold reads pack_behind through a register, and the backlog behind it takes in a decided
macroblock's words and record only after the record store takes the record, so the hold sees a macroblock 5 cycles
after its last code, while the next 4-code macroblock's last code comes 4 cycles after it. In the traced pair the
second last code was consumed with 7 rows owed and a backlog of 0 in the cycle before.

The count is now kept in packer takes (a tail word, an escape segment, a header segment, a start code or a unit
end), each of which fills at most one output row, and is registered as owed_q, which pack_behind compares with the
threshold of 4. A macroblock's share, its tail words plus its header and escape segments, enters from the parser's
pending flag and the decider's tail count, moves to the decider on the edge at which the decider takes the
macroblock, and leaves on the edge at which the record store takes its record, when its ring words and the record's
takes enter. A conversion leaves at its decision, a pending macroblock where the parser drops it (syntax error or
overflow), and a candidate held for the bits after its last code keeps its share. The record store keeps the takes
of the records it holds, and the packer the loads it has made from the head record, counting every load but the
tail step and the record's pop, up to the head record's takes (design review, finding 55). While a macroblock waits for the
bits after its last code (mb_end_unknown) the hold is released, since no later last code can come before those bits
and the next one comes at least three cycles after them. Without that, the release set of make latency-trace-140b,
which withholds the input while pack_behind is high, stopped in six cases (streams: 4,623 of 6,568 beats taken),
because the share of a macroblock waiting for input kept pack_behind high. The parser still takes pack_behind into
hold_q, so the extractor loop gains no logic. The specification's section Release 2.3: the header
rule at one code per cycle derives the threshold.

Assertions, simulation only: the rows owed in the cycle of each last code are at most the threshold (finding 58);
the count grows only by a share entering, a unit record's takes, or the excess of a saturated share at its record
take (finding 56); at a record take the decider's share equals the record's takes and words; the count never wraps,
with owed_q equal to the saturated sum of the cycle before and the record store's takes at least the head record's
(finding 59); the count is zero when no macroblock is pending, held or in the decider and the record store and
packer are empty; no packer read of a word ahead of a header not yet written waits for the ring's buffer
(finding 57).

diff -ruN a/rtl/lane/bronzite_decider.sv b/rtl/lane/bronzite_decider.sv
--- a/rtl/lane/bronzite_decider.sv	2026-12-23 07:28:12.235862310 +0000
+++ b/rtl/lane/bronzite_decider.sv	2026-12-23 07:28:12.242982934 +0000
@@ -62,7 +62,12 @@
 
     output logic        st_converted,
     output logic        mb_done,
-    output logic        mb_emitted
+    output logic        mb_emitted,
+
+    output logic [12:0] tail_bits,
+    output logic [11:0] skip_bound,
+    input  logic [2:0]  share_in,
+    output logic [2:0]  share_rows
 );
 
     localparam logic [2:0] IDLE = 3'd0;
@@ -395,6 +400,25 @@
         end
     end
 
+    // rows owed by the macroblock under decision, from the hand-over until its record is taken
+    // A candidate that converts owes nothing from its decision on. One held for the bits after its last code keeps
+    // its share, since it may still be emitted.
+    logic [2:0] share_q;
+
+    assign tail_bits = tail_bits_q;
+    assign skip_bound = busy ? total_increment : skipped_q;
+    assign share_rows = share_q;
+
+    always_ff @(posedge core_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            share_q <= 3'd0;
+        end else if ((state_q == IDLE) && decide) begin
+            share_q <= share_in;
+        end else if (finish || (mb_done && !mb_emitted)) begin
+            share_q <= 3'd0;
+        end
+    end
+
     // a converted macroblock leaves the decoder with the predictors of the input stream
     always_ff @(posedge core_clk) begin
         if (rst_n && port_rst_n) begin
diff -ruN a/rtl/lane/bronzite_front.sv b/rtl/lane/bronzite_front.sv
--- a/rtl/lane/bronzite_front.sv	2026-12-23 07:28:12.236078885 +0000
+++ b/rtl/lane/bronzite_front.sv	2026-12-23 07:28:12.243125050 +0000
@@ -46,7 +46,12 @@
     output logic        front_idle,
     output logic        st_syntax_error,
     output logic        st_converted,
-    output logic        st_emergency
+    output logic        st_emergency,
+
+    output logic [3:0]  share_rows,
+    output logic [2:0]  share_entry,
+    output logic [9:0]  share_excess,
+    output logic        share_open
 );
 
     // bit window
@@ -156,6 +161,12 @@
     logic vector_nonzero;
     logic predictors_zero;
 
+    logic        parser_pending;
+    logic [12:0] decider_tail_bits;
+    logic [11:0] decider_skip_bound;
+    logic [2:0]  share_value;
+    logic [2:0]  decider_share;
+
     bronzite_parser u_parser (
         .core_clk             (core_clk),
         .rst_n                (rst_n),
@@ -191,6 +202,7 @@
         .decide_open          (decide_open),
         .end_known            (end_known),
         .last_code            (mb_last),
+        .pending              (parser_pending),
         .end_unknown          (end_unknown),
         .slice_begin          (slice_begin),
         .slice_abort          (slice_abort),
@@ -325,7 +337,11 @@
         .drop_taken           (decider_drop_taken),
         .st_converted         (st_converted),
         .mb_done              (mb_done),
-        .mb_emitted           (mb_emitted)
+        .mb_emitted           (mb_emitted),
+        .tail_bits            (decider_tail_bits),
+        .skip_bound           (decider_skip_bound),
+        .share_in             (share_value),
+        .share_rows           (decider_share)
     );
 
     // bit packing and ring words
@@ -380,6 +396,62 @@
 
     assign front_idle = parser_waiting && !pf_valid && out_drained && !decider_busy && !rs_req && !pic_req;
 
+    // rows owed by a macroblock whose last code is consumed, from registers only
+    // The packer takes a macroblock as its tail words, its escape segments and its header segment. The skipped
+    // increment is final once the decider is idle, which it is at the hand-over, so the share handed over is exact.
+    function automatic logic [2:0] escapes(input logic [12:0] increment);
+        return 3'(increment > 13'd33) + 3'(increment > 13'd99) + 3'(increment > 13'd165) + 3'(increment > 13'd231)
+             + 3'(increment > 13'd297) + 3'(increment > 13'd363);
+    endfunction
+
+    logic [13:0] share_tail;
+    logic [8:0]  share_words;
+    logic [9:0]  share_sum;
+    logic [2:0]  share_parser_q;
+
+    assign share_tail = {1'b0, decider_tail_bits} + (count_tail ? {8'd0, count_length} : 14'd0);
+    assign share_words = emergency ? 9'd1 : 9'((share_tail + 14'd31) >> 5);
+    assign share_sum = {1'b0, share_words} + 10'd1 + {7'd0, escapes({1'b0, mb_increment} + {1'b0, decider_skip_bound})};
+    assign share_value = (share_sum > 10'd7) ? 3'd7 : share_sum[2:0];
+
+    always_ff @(posedge core_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            share_parser_q <= 3'd0;
+        end else begin
+            share_parser_q <= (parser_pending && !decide) ? share_value : 3'd0;
+        end
+    end
+
+    assign share_rows = {1'b0, share_parser_q} + {1'b0, decider_share};
+
+    // share checks
+    // a share enters in the cycle after the last code, and the parser's flag clears a cycle ahead of its share
+    logic pending_seen_q;
+
+    always_ff @(posedge core_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            pending_seen_q <= 1'b0;
+        end else begin
+            pending_seen_q <= parser_pending;
+        end
+    end
+
+    assign share_entry = (parser_pending && !pending_seen_q) ? share_value : 3'd0;
+    assign share_open = parser_pending || pending_seen_q || decider_busy;
+
+    logic [9:0] record_rows;
+    assign record_rows = 10'(({1'b0, rec_data[12:0]} + 14'd31) >> 5) + 10'd1 + {7'd0, escapes({1'b0, rec_data[24:13]})};
+
+    // a saturated share lets the count grow at its record take, with the hold already set
+    assign share_excess = decider_record_taken ? record_rows - {7'd0, decider_share} : 10'd0;
+
+    always_ff @(posedge core_clk) begin
+        if (rst_n && port_rst_n && decider_record_taken) begin
+            assert (decider_share == ((record_rows > 10'd7) ? 3'd7 : record_rows[2:0]))
+                else $error("rows owed changed at a record take");
+        end
+    end
+
     always_ff @(posedge core_clk) begin
         if (rst_n && port_rst_n) begin
             assert (!(decider_request && parser_request)) else $error("front output requested twice in one cycle");
diff -ruN a/rtl/lane/bronzite_lane.sv b/rtl/lane/bronzite_lane.sv
--- a/rtl/lane/bronzite_lane.sv	2026-12-23 07:28:12.236266857 +0000
+++ b/rtl/lane/bronzite_lane.sv	2026-12-23 07:28:12.242761449 +0000
@@ -122,6 +122,19 @@
     logic [23:0] report_bytes;
     logic        report_ack;
 
+    logic [3:0]  share_rows;
+    logic [2:0]  share_entry;
+    logic [9:0]  share_excess;
+    logic        share_open;
+    logic [9:0]  record_takes;
+    logic [2:0]  head_takes;
+    logic [9:0]  unit_rows;
+    logic [9:0]  store_words;
+    logic        store_header;
+    logic        ring_copied;
+    logic        read_waiting;
+    logic [2:0]  read_outstanding;
+
     // scan chains are stitched in layout
     assign scan_out = 1'b0;
 
@@ -238,7 +251,11 @@
         .front_idle         (front_idle),
         .st_syntax_error    (st_syntax_error),
         .st_converted       (st_converted),
-        .st_emergency       (st_emergency)
+        .st_emergency       (st_emergency),
+        .share_rows         (share_rows),
+        .share_entry        (share_entry),
+        .share_excess       (share_excess),
+        .share_open         (share_open)
     );
 
     bronzite_ring u_ring (
@@ -267,7 +284,10 @@
         .word_valid         (word_valid),
         .word_data          (word_data),
         .word_pop           (word_pop),
-        .backlog_words      (ring_words)
+        .backlog_words      (ring_words),
+        .backlog_copied     (ring_copied),
+        .read_waiting       (read_waiting),
+        .read_outstanding   (read_outstanding)
     );
 
     bronzite_records u_records (
@@ -283,7 +303,12 @@
         .head_data          (head_data),
         .head_pop           (head_pop),
         .records_empty      (records_empty),
-        .records_pending    (records_pending)
+        .records_pending    (records_pending),
+        .record_takes       (record_takes),
+        .head_takes         (head_takes),
+        .unit_rows          (unit_rows),
+        .store_words        (store_words),
+        .store_header       (store_header)
     );
 
     bronzite_packer u_packer (
@@ -295,7 +320,6 @@
         .head_data       (head_data),
         .head_pop        (head_pop),
         .records_empty   (records_empty),
-        .records_pending (records_pending),
         .ring_words      (ring_words),
         .word_valid      (word_valid),
         .word_data       (word_data),
@@ -316,7 +340,19 @@
         .mb_done         (mb_done),
         .mb_emitted      (mb_emitted),
         .pack_idle       (pack_idle),
-        .pack_behind     (pack_behind)
+        .pack_behind     (pack_behind),
+        .share_rows      (share_rows),
+        .share_entry     (share_entry),
+        .share_excess    (share_excess),
+        .share_open      (share_open),
+        .record_takes    (record_takes),
+        .head_takes      (head_takes),
+        .unit_rows       (unit_rows),
+        .store_words     (store_words),
+        .store_header    (store_header),
+        .ring_copied     (ring_copied),
+        .read_waiting    (read_waiting),
+        .read_outstanding (read_outstanding)
     );
 
     bronzite_output_fifo u_output_fifo (
diff -ruN a/rtl/lane/bronzite_packer.sv b/rtl/lane/bronzite_packer.sv
--- a/rtl/lane/bronzite_packer.sv	2026-12-23 07:28:12.236670844 +0000
+++ b/rtl/lane/bronzite_packer.sv	2026-12-23 07:28:12.243475987 +0000
@@ -8,7 +8,6 @@
     input  logic [63:0] head_data,
     output logic        head_pop,
     input  logic        records_empty,
-    input  logic [7:0]  records_pending,
     input  logic [9:0]  ring_words,
 
     input  logic        word_valid,
@@ -34,7 +33,20 @@
     input  logic        mb_emitted,
 
     output logic        pack_idle,
-    output logic        pack_behind
+    output logic        pack_behind,
+
+    input  logic [3:0]  share_rows,
+    input  logic [2:0]  share_entry,
+    input  logic [9:0]  share_excess,
+    input  logic        share_open,
+    input  logic [9:0]  record_takes,
+    input  logic [2:0]  head_takes,
+    input  logic [9:0]  unit_rows,
+    input  logic [9:0]  store_words,
+    input  logic        store_header,
+    input  logic        ring_copied,
+    input  logic        read_waiting,
+    input  logic [2:0]  read_outstanding
 );
 
     localparam logic [3:0] KIND_START = 4'd1;
@@ -595,13 +607,47 @@
     assign report_program = report_entry[report_read][29:24];
     assign report_bytes = report_entry[report_read][23:0];
 
-    // output rows owed ahead of the next record: ring words, records and the rows staged here
-    logic [2:0] rows_staged;
-    logic [9:0] backlog;
-
-    assign rows_staged = {2'b00, step_valid} + {1'b0, segment_used} + {2'b00, fill > 7'd32};
-    assign backlog = ring_words + {2'b00, records_pending} + {7'd0, rows_staged};
-    assign pack_behind = backlog > 10'd4;
+    // rows owed ahead of the next header, counted as the takes that come before it
+    // Shares, ring words and held records come from their units. A load from the head record moves one take from
+    // the record to the step, and a copied word leaves the ring's figure a cycle after its pop.
+    localparam logic [3:0] THRESHOLD = 4'd4;
+
+    logic [2:0]  head_loaded;
+    logic [1:0]  staged;
+    logic [10:0] backlog;
+    logic [3:0]  owed_q;
+    logic        end_wait_q;
+
+    always_ff @(posedge core_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            head_loaded <= '0;
+        end else if (head_pop) begin
+            head_loaded <= '0;
+        end else if (head_valid && step_load && next_valid && next_kind != STEP_TAIL && head_loaded != head_takes) begin
+            head_loaded <= head_loaded + 3'd1;
+        end
+    end
+
+    assign staged = {1'b0, step_valid && step_kind != STEP_TAIL}
+                  + {1'b0, segment_used != 2'd0 && segment[segment_read].kind != STEP_TAIL}
+                  + {1'b0, segment_used == 2'd2 && segment[!segment_read].kind != STEP_TAIL};
+    assign backlog = {7'd0, share_rows} + {1'b0, ring_words} - {10'd0, ring_copied} + {1'b0, record_takes}
+                   - {8'd0, head_loaded} + {9'd0, staged};
+
+    always_ff @(posedge core_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            owed_q <= '0;
+            end_wait_q <= 1'b0;
+        end else begin
+            owed_q <= (backlog > 11'd15) ? 4'd15 : backlog[3:0];
+            end_wait_q <= mb_end_unknown;
+        end
+    end
+
+    // While a macroblock waits for the bits after its last code, no later last code can come, and the hold is
+    // released so that it never waits on input itself. The next last code comes at least three cycles after those
+    // bits, when the hold reads the count again.
+    assign pack_behind = owed_q > THRESHOLD && !end_wait_q;
 
     assign pack_idle = records_empty && phase == PHASE_RECORD && !step_valid && segment_used == 2'd0 && report_used == 2'd0 && !report_ready;
 
@@ -698,4 +744,45 @@
         !(mb_done && mb_emitted && !latency_waiting))
         else $error("macroblock decided without its last code");
 
+    // rows owed checks
+    logic [10:0] backlog_past;
+    logic [9:0]  growth_allowed;
+    logic [9:0]  excess_past;
+    logic [10:0] ahead_words;
+
+    always_ff @(posedge core_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            backlog_past <= '0;
+            growth_allowed <= '0;
+            excess_past <= '0;
+        end else begin
+            backlog_past <= backlog;
+            growth_allowed <= {7'd0, share_entry} + unit_rows;
+            excess_past <= share_excess;
+        end
+    end
+
+    assign ahead_words = {1'b0, ring_words} - {10'd0, ring_copied} - {1'b0, store_words};
+
+    assert property (@(posedge core_clk) disable iff (!rst_n || !port_rst_n)
+        mb_last |-> backlog <= {7'd0, THRESHOLD})
+        else $error("rows owed at a last code above the threshold");
+
+    assert property (@(posedge core_clk) disable iff (!rst_n || !port_rst_n)
+        backlog <= backlog_past + {1'b0, growth_allowed} + {1'b0, excess_past})
+        else $error("rows owed grew without a last code or a unit record");
+
+    assert property (@(posedge core_clk) disable iff (!rst_n || !port_rst_n)
+        backlog < 11'd1024 && owed_q == ((backlog_past > 11'd15) ? 4'd15 : backlog_past[3:0]) && record_takes >= {7'd0, head_takes}
+        && head_loaded <= head_takes && ring_words >= {9'd0, ring_copied})
+        else $error("rows owed count wrapped");
+
+    assert property (@(posedge core_clk) disable iff (!rst_n || !port_rst_n)
+        !share_open && records_empty && pack_idle |-> backlog == 11'd0)
+        else $error("rows owed with no macroblock pending");
+
+    assert property (@(posedge core_clk) disable iff (!rst_n || !port_rst_n)
+        !(read_waiting && (store_header || share_rows != 4'd0) && ahead_words > {8'd0, read_outstanding}))
+        else $error("packer read waited for buffer space with a row ahead of a header unread");
+
 endmodule
diff -ruN a/rtl/lane/bronzite_parser.sv b/rtl/lane/bronzite_parser.sv
--- a/rtl/lane/bronzite_parser.sv	2026-12-23 07:28:12.236887760 +0000
+++ b/rtl/lane/bronzite_parser.sv	2026-12-23 07:28:12.243695959 +0000
@@ -37,6 +37,7 @@
     output logic        decide_open,
     output logic        end_known,
     output logic        last_code,
+    output logic        pending,
     output logic        end_unknown,
     output logic        slice_begin,
     output logic        slice_abort,
@@ -1564,6 +1565,7 @@
     end
 
     assign last_code = mb_end && !fault && !overflow;
+    assign pending = previous_pending_q;
 
     always_ff @(posedge core_clk) begin
         if (rst_n) begin
diff -ruN a/rtl/lane/bronzite_records.sv b/rtl/lane/bronzite_records.sv
--- a/rtl/lane/bronzite_records.sv	2026-12-23 07:28:12.237201117 +0000
+++ b/rtl/lane/bronzite_records.sv	2026-12-23 07:28:12.243904180 +0000
@@ -15,7 +15,13 @@
     input  logic        head_pop,
 
     output logic        records_empty,
-    output logic [7:0]  records_pending
+    output logic [7:0]  records_pending,
+
+    output logic [9:0]  record_takes,
+    output logic [2:0]  head_takes,
+    output logic [9:0]  unit_rows,
+    output logic [9:0]  store_words,
+    output logic        store_header
 );
 
     localparam logic [3:0] KIND_BITS = 4'd2;
@@ -247,4 +253,52 @@
     assign records_empty = stored == 8'd0 && !port_busy && head_used == 2'd0;
     assign records_pending = stored + {6'd0, head_used};
 
+    // packer takes of the held records: a start code, a unit end, or a macroblock's header and escape segments
+    function automatic logic [2:0] takes(input logic [63:0] data);
+        logic [11:0] increment;
+        increment = data[24:13];
+        case (data[63:60])
+            4'd1: return 3'd1;
+            KIND_MB: return 3'd1 + 3'(increment > 12'd33) + 3'(increment > 12'd99) + 3'(increment > 12'd165)
+                          + 3'(increment > 12'd231) + 3'(increment > 12'd297) + 3'(increment > 12'd363);
+            4'd4: return 3'd1;
+            default: return 3'd0;
+        endcase
+    endfunction
+
+    logic [9:0] takes_q;
+
+    always_ff @(posedge core_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            takes_q <= '0;
+        end else begin
+            takes_q <= takes_q + (accept ? {7'd0, takes(rec_data)} : 10'd0) - (head_pop ? {7'd0, takes(head_data)} : 10'd0);
+        end
+    end
+
+    assign record_takes = takes_q;
+    assign head_takes = head_valid ? takes(head_data) : 3'd0;
+
+    // count checks: a unit record's rows at its take, and the words and macroblock headers still held here
+    logic [9:0] words_q;
+    logic [8:0] headers_q;
+    logic       head_words;
+
+    assign unit_rows = (accept && rec_data[63:60] != KIND_MB) ? {1'b0, record_words} + {7'd0, takes(rec_data)} : 10'd0;
+    assign head_words = head_data[63:60] == KIND_BITS || head_data[63:60] == KIND_MB;
+
+    always_ff @(posedge core_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            words_q <= '0;
+            headers_q <= '0;
+        end else begin
+            words_q <= words_q + (record_words_valid ? {1'b0, record_words} : 10'd0)
+                     - ((head_pop && head_words) ? 10'(({1'b0, head_data[12:0]} + 14'd31) >> 5) : 10'd0);
+            headers_q <= headers_q + 9'(accept && rec_data[63:60] == KIND_MB) - 9'(head_pop && head_data[63:60] == KIND_MB);
+        end
+    end
+
+    assign store_words = words_q;
+    assign store_header = headers_q != 9'd0;
+
 endmodule
diff -ruN a/rtl/lane/bronzite_ring.sv b/rtl/lane/bronzite_ring.sv
--- a/rtl/lane/bronzite_ring.sv	2026-12-23 07:28:12.237266750 +0000
+++ b/rtl/lane/bronzite_ring.sv	2026-12-23 07:28:12.243966406 +0000
@@ -30,7 +30,10 @@
     output logic [31:0] word_data,
     input  logic        word_pop,
 
-    output logic [9:0]  backlog_words
+    output logic [9:0]  backlog_words,
+    output logic        backlog_copied,
+    output logic        read_waiting,
+    output logic [2:0]  read_outstanding
 );
 
     localparam int RING_WORDS = 448;
@@ -168,4 +171,10 @@
     assign word_valid = word_used != 3'd0;
     assign word_data = word[word_read];
 
+    assign backlog_copied = copied;
+
+    // a read held back only by the words already buffered or in flight
+    assign read_waiting = fetch_budget != 10'd0 && used != 9'd0 && !read_request;
+    assign read_outstanding = word_used + word_in_flight;
+
 endmodule
