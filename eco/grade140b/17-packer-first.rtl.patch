Packer reads go ahead of ring writes and input words while rows are owed, and input words wait in a queue.

The header rule allows one lost packer cycle inside the drain of the rows owed at a last code (the Bronzite-TR
specification, section Release 2.3: the header rule at one code per cycle). On patches 10 to 13 and 15 input words
take the 512x32 ahead of every other request, since the input stage has no word buffer, and ring writes go ahead of
packer reads while the decider is busy. With the input stopped and packets cut, input words took 8 of the 12 cycles
up to a late header's row write (start_tail, stop set 1 of make latency-trace-140b, run 33).

While the packer's count is not zero, its reads now rank above ring writes and input words. An input word that has
waited four cycles takes the next one, so a drain of at most 4 reads loses at most one cycle to input. The lane input
writes its words into an 8-word queue in flops, and lin_ready follows the queue's registered fill, so that a beat is
taken only while four entries are free, as many words as one beat can bring (the word ahead, b0, marker and program
byte). The 64-word input ring in the 512x32 counts only the words granted to it, and its 60-word limit counts the
queued words too. Prefetch reads keep their place below packer reads.

Assertions, simulation only: no ring write and no prefetch read is granted while the packer requests a read, no input
word waits more than four cycles, and the input queue never overflows.

diff -ruN a/rtl/lane/bronzite_lane.sv b/rtl/lane/bronzite_lane.sv
--- a/rtl/lane/bronzite_lane.sv	2026-12-23 07:28:12.248245299 +0000
+++ b/rtl/lane/bronzite_lane.sv	2026-12-23 07:28:12.254875335 +0000
@@ -47,6 +47,8 @@
     logic        lane_rst_n;
 
     logic        input_request;
+    logic        input_grant;
+    logic        rows_owed;
     logic [5:0]  input_address;
     logic [31:0] input_data;
     logic        input_available;
@@ -160,6 +162,7 @@
         .write_request  (input_request),
         .write_address  (input_address),
         .write_data     (input_data),
+        .write_grant    (input_grant),
         .read_available (input_available),
         .read_address   (input_read_address),
         .read_count     (input_read_count),
@@ -192,6 +195,8 @@
         .input_request         (input_request),
         .input_address         (input_address),
         .input_data            (input_data),
+        .input_grant           (input_grant),
+        .rows_owed             (rows_owed),
         .prefetch_request      (prefetch_request),
         .prefetch_starving     (prefetch_starving),
         .prefetch_address      (input_read_address),
@@ -341,6 +346,7 @@
         .mb_emitted      (mb_emitted),
         .pack_idle       (pack_idle),
         .pack_behind     (pack_behind),
+        .rows_owed       (rows_owed),
         .share_rows      (share_rows),
         .share_entry     (share_entry),
         .share_excess    (share_excess),
diff -ruN a/rtl/lane/bronzite_lane_arbiter.sv b/rtl/lane/bronzite_lane_arbiter.sv
--- a/rtl/lane/bronzite_lane_arbiter.sv	2026-12-23 07:28:12.248552725 +0000
+++ b/rtl/lane/bronzite_lane_arbiter.sv	2026-12-23 07:28:12.255551751 +0000
@@ -6,6 +6,8 @@
     input  logic        input_request,
     input  logic [5:0]  input_address,
     input  logic [31:0] input_data,
+    output logic        input_grant,
+    input  logic        rows_owed,
 
     input  logic        prefetch_request,
     input  logic        prefetch_starving,
@@ -29,7 +31,6 @@
     output logic        packer_return
 );
 
-    logic        input_grant;
     logic        sram_enable;
     logic        sram_write;
     logic [8:0]  sram_address;
@@ -47,18 +48,27 @@
     logic        data_packer;
     logic [1:0]  data_count;
 
-    // grant order, input words first since they have no buffer
+    // grant order
+    // While the packer owes rows, its reads go ahead of ring writes and input words, so that a header is not
+    // delayed by them. An input word waits in the input queue for at most four cycles.
+    logic [2:0] input_waits;
+    logic       input_forced;
+
+    assign input_forced = input_waits == 3'd4;
+
     always_comb begin
         input_grant = 1'b0;
         prefetch_grant = 1'b0;
         ring_grant = 1'b0;
         packer_grant = 1'b0;
-        if (input_request) begin
+        if (input_request && (input_forced || !rows_owed)) begin
             input_grant = 1'b1;
-        end else if (ring_request && ring_urgent) begin
-            ring_grant = 1'b1;
         end else if (packer_request) begin
             packer_grant = 1'b1;
+        end else if (ring_request && ring_urgent) begin
+            ring_grant = 1'b1;
+        end else if (input_request) begin
+            input_grant = 1'b1;
         end else if (prefetch_request && prefetch_starving) begin
             prefetch_grant = 1'b1;
         end else if (ring_request) begin
@@ -68,6 +78,24 @@
         end
     end
 
+    always_ff @(posedge core_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            input_waits <= '0;
+        end else if (input_grant || !input_request) begin
+            input_waits <= '0;
+        end else begin
+            input_waits <= input_waits + 3'd1;
+        end
+    end
+
+    always_ff @(posedge core_clk) begin
+        if (rst_n) begin
+            assert (!(ring_grant && packer_request)) else $error("ring write granted ahead of a packer read");
+            assert (!(prefetch_grant && packer_request)) else $error("prefetch read granted ahead of a packer read");
+            assert (input_waits <= 3'd4) else $error("input word waited more than four cycles for the port");
+        end
+    end
+
     // command registers at the macro
     always_ff @(posedge core_clk or negedge rst_n) begin
         if (!rst_n) begin
diff -ruN a/rtl/lane/bronzite_lane_input.sv b/rtl/lane/bronzite_lane_input.sv
--- a/rtl/lane/bronzite_lane_input.sv	2026-12-23 07:28:12.248602638 +0000
+++ b/rtl/lane/bronzite_lane_input.sv	2026-12-23 07:28:12.255689118 +0000
@@ -13,6 +13,7 @@
     output logic        write_request,
     output logic [5:0]  write_address,
     output logic [31:0] write_data,
+    input  logic        write_grant,
 
     output logic        read_available,
     output logic [5:0]  read_address,
@@ -49,12 +50,25 @@
     logic [7:0]  stream_byte;
     logic [31:0] assembly_next;
     logic [1:0]  write_count;
+    logic        word_push;
+    logic [31:0] word_value;
 
     logic [6:0]  ring_used;
     logic [5:0]  ring_write_pointer;
+    logic [5:0]  ring_grant_pointer;
     logic [5:0]  ring_read_pointer;
     logic [1:0]  ring_counts [64];
 
+    localparam int QUEUE_WORDS = 8;
+
+    logic [31:0] queue [QUEUE_WORDS];
+    logic [7:0]  queue_clk;
+    logic [2:0]  queue_write;
+    logic [2:0]  queue_read;
+    logic [3:0]  queue_used;
+    logic [3:0]  queue_used_next;
+    logic [7:0]  words_held;
+
     // the ready flag is a register so that no beat is taken during reset
     always_ff @(posedge core_clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -70,9 +84,10 @@
     // a start code cut before its value byte is completed with b0 ahead of the next marker, so the marker's beat waits a cycle
     assign prefix_fill = prefix_pending && (beat_switch || (beat_valid && beat_close));
 
-    // a beat taken at 60 used words can bring four more (the word ahead of it, then b0, marker and program byte),
-    // which fills the ring exactly
-    assign lin_ready = active && !beat_switch && !prefix_fill && ring_used <= 7'd60;
+    // a beat taken at 60 held words can bring four more (the word ahead of it, then b0, marker and program byte),
+    // which fills the ring exactly, and the queue takes them while it has four entries free
+    assign words_held = {1'b0, ring_used} + {4'd0, queue_used};
+    assign lin_ready = active && !beat_switch && !prefix_fill && words_held <= 8'd60 && queue_used <= 4'(QUEUE_WORDS - 4);
     assign accept = lin_valid && lin_ready;
 
     always_ff @(posedge core_clk or negedge rst_n) begin
@@ -110,33 +125,77 @@
         endcase
     end
 
-    // word writes, which the arbiter always grants
+    // words into the queue
     always_comb begin
-        write_request = 1'b0;
-        write_data = assembly_next;
+        word_push = 1'b0;
+        word_value = assembly_next;
         write_count = assembly_count;
         if (program_pending) begin
-            write_request = 1'b1;
-            write_data = {2'b00, last_program, 24'd0};
+            word_push = 1'b1;
+            word_value = {2'b00, last_program, 24'd0};
             write_count = 2'd0;
         end else if (prefix_fill) begin
-            write_request = 1'b1;
-            write_data = {CLOSE_VALUE, 24'd0};
+            word_push = 1'b1;
+            word_value = {CLOSE_VALUE, 24'd0};
             write_count = 2'd0;
         end else if (beat_valid && beat_close) begin
-            write_request = 1'b1;
-            write_data = CLOSE_MARKER;
+            word_push = 1'b1;
+            word_value = CLOSE_MARKER;
             write_count = 2'd3;
         end else if (beat_switch) begin
-            write_request = 1'b1;
-            write_data = SWITCH_MARKER;
+            word_push = 1'b1;
+            word_value = SWITCH_MARKER;
             write_count = 2'd3;
         end else if (beat_valid && !beat_start) begin
-            write_request = assembly_count == 2'd3 || beat_end;
+            word_push = assembly_count == 2'd3 || beat_end;
+        end
+    end
+
+    // input queue, whose head waits for the 512x32 while the packer's reads go first
+    for (genvar i = 0; i < QUEUE_WORDS; i++) begin : g_queue
+        bronzite_clock_gate u_gate (
+            .clk         (core_clk),
+            .enable      (word_push && queue_write == i[2:0]),
+            .test_enable (scan_en),
+            .gated_clk   (queue_clk[i])
+        );
+
+        logic [31:0] value;
+
+        always_ff @(posedge queue_clk[i]) begin
+            value <= word_value;
+        end
+
+        assign queue[i] = value;
+    end
+
+    assign queue_used_next = queue_used + {3'd0, word_push} - {3'd0, write_grant};
+
+    always_ff @(posedge core_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            queue_write <= '0;
+            queue_read <= '0;
+            queue_used <= '0;
+        end else begin
+            queue_used <= queue_used_next;
+            if (word_push) begin
+                queue_write <= queue_write + 3'd1;
+            end
+            if (write_grant) begin
+                queue_read <= queue_read + 3'd1;
+            end
         end
     end
 
-    assign write_address = ring_write_pointer;
+    assign write_request = queue_used != 4'd0;
+    assign write_data = queue[queue_read];
+    assign write_address = ring_grant_pointer;
+
+    always_ff @(posedge core_clk) begin
+        if (rst_n) begin
+            assert (queue_used_next <= 4'(QUEUE_WORDS)) else $error("input queue overflow");
+        end
+    end
 
     // stream state
     always_ff @(posedge core_clk or negedge rst_n) begin
@@ -188,12 +247,16 @@
         if (!rst_n) begin
             ring_used <= '0;
             ring_write_pointer <= '0;
+            ring_grant_pointer <= '0;
             ring_read_pointer <= '0;
         end else begin
-            ring_used <= ring_used + {6'd0, write_request} - {6'd0, read_grant};
-            if (write_request) begin
+            ring_used <= ring_used + {6'd0, write_grant} - {6'd0, read_grant};
+            if (word_push) begin
                 ring_write_pointer <= ring_write_pointer + 6'd1;
             end
+            if (write_grant) begin
+                ring_grant_pointer <= ring_grant_pointer + 6'd1;
+            end
             if (read_grant) begin
                 ring_read_pointer <= ring_read_pointer + 6'd1;
             end
@@ -201,7 +264,7 @@
     end
 
     always_ff @(posedge core_clk) begin
-        if (write_request) begin
+        if (word_push) begin
             ring_counts[ring_write_pointer] <= write_count;
         end
     end
@@ -210,6 +273,6 @@
     assign read_address = ring_read_pointer;
     assign read_count = ring_counts[ring_read_pointer];
 
-    assign input_empty = ring_used == 7'd0 && assembly_count == 2'd0 && !beat_valid && !program_pending;
+    assign input_empty = ring_used == 7'd0 && queue_used == 4'd0 && assembly_count == 2'd0 && !beat_valid && !program_pending;
 
 endmodule
diff -ruN a/rtl/lane/bronzite_packer.sv b/rtl/lane/bronzite_packer.sv
--- a/rtl/lane/bronzite_packer.sv	2026-12-23 07:28:12.248748912 +0000
+++ b/rtl/lane/bronzite_packer.sv	2026-12-23 07:28:12.255868334 +0000
@@ -34,6 +34,7 @@
 
     output logic        pack_idle,
     output logic        pack_behind,
+    output logic        rows_owed,
 
     input  logic [3:0]  share_rows,
     input  logic [2:0]  share_entry,
@@ -648,6 +649,7 @@
     // released so that it never waits on input itself. The next last code comes at least three cycles after those
     // bits, when the hold reads the count again.
     assign pack_behind = owed_q > THRESHOLD && !end_wait_q;
+    assign rows_owed = owed_q != 4'd0;
 
     assign pack_idle = records_empty && phase == PHASE_RECORD && !step_valid && segment_used == 2'd0 && report_used == 2'd0 && !report_ready;
 
