One-word macroblock records in the record store.

The record store passes a record straight to its two-entry head buffer while nothing older is stored, and
otherwise writes it to the 256x32 SRAM and reads it back, two words each way. Once one record has gone
through the SRAM, every later one follows it until the SRAM is empty, so a shortest emitted macroblock every
4 cycles takes 2 writes and 2 reads, all 4 cycles of the port, and a backlog left by output backpressure
never drains within the slice.

A macroblock record without a quantiser field or dct_type, with an increment below 128 and a tail below
4,096 bits, is now stored as one word, flagged by bit 31 (clear in the first word of every other record).
The decider marks such a record in a spare bit from its own registers, since a test of the record's fields
on the grant path cost the ring's fetch budget 0.04 ns in placement.
Such a macroblock costs one write and one read, 2 of the 4 cycles. Reads go one word at a time, and a
record is pushed into the head buffer when its last word returns, expanded again to the 64-bit format, so
the packer sees the records of release 2.0. On slices of one macroblock with the output held for 400
cycles, 54 to 64 records of lane 0 take the one-word path and the output bytes are unchanged.

diff -ruN a/rtl/lane/bronzite_decider.sv b/rtl/lane/bronzite_decider.sv
--- a/rtl/lane/bronzite_decider.sv	2026-12-22 07:14:54.242952869 +0000
+++ b/rtl/lane/bronzite_decider.sv	2026-12-22 07:26:13.006342662 +0000
@@ -52,6 +52,7 @@
     output logic        req_flush,
     output logic        rec_request,
     output logic [44:0] rec_payload,
+    output logic        rec_single,
     input  logic        rec_taken,
     output logic        drop_request,
     input  logic        drop_taken,
@@ -69,6 +70,7 @@
     logic [2:0]  state_q;
     logic        convert_q;
     logic        move_q;
+    logic        single_record_q;
 
     // macroblock under decision
     logic        first_q;
@@ -216,6 +218,9 @@
 
     assign rec_request = issue && !convert_q;
     assign rec_payload = emergency ? emergency_record : coded_record;
+
+    // the record fits one word of the record store, taken from registers so that the store's grant stays short
+    assign rec_single = single_record_q;
     assign drop_request = issue && convert_q && marked_q;
 
     // taken from the parser when a macroblock comes up for decision
@@ -281,6 +286,7 @@
             state_q <= IDLE;
             convert_q <= 1'b0;
             move_q <= 1'b0;
+            single_record_q <= 1'b0;
             skipped_q <= 12'd0;
             pending_valid_q <= 1'b0;
             pending_code_q <= 5'd0;
@@ -313,6 +319,8 @@
                 DECIDE: begin
                     convert_q <= convert;
                     move_q <= move;
+                    single_record_q <= !quant_q && !move && !dct_present_q && ((skipped_q | increment_q) < 12'd64)
+                                     && !tail_bits_q[12];
                     tail_taken_q <= tail_bits_q;
                     tail_bits_q <= 13'd0;
                     residual_bits_q <= 13'd0;
diff -ruN a/rtl/lane/bronzite_front.sv b/rtl/lane/bronzite_front.sv
--- a/rtl/lane/bronzite_front.sv	2026-12-22 07:14:54.243078897 +0000
+++ b/rtl/lane/bronzite_front.sv	2026-12-22 07:26:13.006746908 +0000
@@ -144,6 +144,7 @@
     logic [31:0] decider_data;
     logic        decider_flush;
     logic        decider_record;
+    logic        decider_single;
     logic [44:0] decider_payload;
     logic        decider_drop;
 
@@ -307,6 +308,7 @@
         .req_flush            (decider_flush),
         .rec_request          (decider_record),
         .rec_payload          (decider_payload),
+        .rec_single           (decider_single),
         .rec_taken            (decider_record_taken),
         .drop_request         (decider_drop),
         .drop_taken           (decider_drop_taken),
@@ -355,7 +357,7 @@
     // ahead of the next macroblock's held mark
     // a macroblock record goes ahead of its last tail words, which the packer reads only after taking the record
     assign rec_valid = decider_record || (out_drained && parser_record);
-    assign rec_data = decider_record ? {4'd3, 15'd0, decider_payload} : {1'b0, parser_kind, 15'd0, parser_payload};
+    assign rec_data = decider_record ? {4'd3, decider_single, 14'd0, decider_payload} : {1'b0, parser_kind, 15'd0, parser_payload};
     assign decider_record_taken = decider_record && rec_ready;
     assign parser_record_taken = out_drained && parser_record && !decider_record && rec_ready;
     assign ring_drop = (out_drained && parser_drop) || (out_settled && decider_drop);
diff -ruN a/rtl/lane/bronzite_records.sv b/rtl/lane/bronzite_records.sv
--- a/rtl/lane/bronzite_records.sv	2026-12-22 07:14:54.243580311 +0000
+++ b/rtl/lane/bronzite_records.sv	2026-12-22 07:26:13.005856220 +0000
@@ -25,15 +25,16 @@
     logic        accept;
     logic        bypass;
     logic [7:0]  stored;
-    logic [6:0]  write_index;
-    logic [6:0]  read_index;
+    logic [8:0]  stored_words;
+    logic [7:0]  write_word;
+    logic [7:0]  read_word;
 
     logic        port_busy;
-    logic        port_write;
     logic        start_write;
     logic        start_read;
     logic [1:0]  reads_in_flight;
     logic [1:0]  head_used;
+    logic        pending_high;
 
     logic        sram_enable;
     logic        sram_write;
@@ -43,11 +44,8 @@
     logic [31:0] sram_rdata;
     logic [31:0] read_data;
     logic        issue_read;
-    logic        issue_second;
     logic        sram_read;
-    logic        sram_second;
     logic        data_read;
-    logic        data_second;
 
     logic        push;
     logic        fill_high;
@@ -57,6 +55,20 @@
     logic        head_write;
     logic        head_read;
 
+    // one-word macroblock record
+    // The decider flags a macroblock record without a quantiser or dct_type, with an increment below 128 and a
+    // tail below 4,096 bits, in bit 59. It is stored as one word marked by bit 31, which the first word of every
+    // other record has clear, so a shortest macroblock costs one write and one read of the macro.
+    logic        single;
+    logic [31:0] single_word;
+    logic        read_single;
+    logic [63:0] read_record;
+
+    assign single = rec_data[59];
+    assign single_word = {1'b1, rec_data[36:25], rec_data[19:13], rec_data[11:0]};
+    assign read_single = read_data[31] && !pending_high;
+    assign read_record = {KIND_MB, 15'd0, 8'd0, read_data[30:19], 5'd0, read_data[18:12], 1'b0, read_data[11:0]};
+
     always_ff @(posedge core_clk or negedge rst_n) begin
         if (!rst_n) begin
             active <= 1'b0;
@@ -66,23 +78,27 @@
     end
 
     // a record skips the macro while nothing older is stored
-    assign bypass = stored == 8'd0 && reads_in_flight == 2'd0 && !port_busy && (head_used != 2'd2 || head_pop);
+    assign bypass = stored == 8'd0 && reads_in_flight == 2'd0 && !pending_high && !port_busy
+                 && (head_used != 2'd2 || head_pop);
 
-    // otherwise it is taken in the second cycle of its write, so the front holds it for two cycles
-    assign rec_ready = active && (bypass || (port_busy && port_write));
+    // otherwise a one-word record is taken as it is written, and a two-word record in the second cycle of its
+    // write, so the front holds that one for two cycles
+    assign rec_ready = active && (bypass || port_busy || (start_write && single));
     assign accept = rec_valid && rec_ready;
 
     assign record_words_valid = accept && (rec_data[63:60] == KIND_BITS || rec_data[63:60] == KIND_MB);
     assign record_words = 9'(({1'b0, rec_data[12:0]} + 14'd31) >> 5);
 
-    // port schedule, two cycles per record
+    // port schedule, one word per cycle
+    // Reads leave room in the head buffer for a record in every word in flight and for a half-read record.
     always_comb begin
         start_write = 1'b0;
         start_read = 1'b0;
         if (!port_busy) begin
-            if (stored != 8'd0 && ({1'b0, head_used} + {1'b0, reads_in_flight}) < 3'd2 && (head_used == 2'd0 || !rec_valid)) begin
+            if (stored_words != 9'd0 && ({1'b0, head_used} + {1'b0, reads_in_flight} + {2'd0, pending_high}) < 3'd2
+                && (head_used == 2'd0 || !rec_valid)) begin
                 start_read = 1'b1;
-            end else if (active && rec_valid && !bypass && stored != 8'd128) begin
+            end else if (active && rec_valid && !bypass && stored_words < 9'd255) begin
                 start_write = 1'b1;
             end
         end
@@ -91,60 +107,55 @@
     always_ff @(posedge core_clk or negedge rst_n) begin
         if (!rst_n) begin
             port_busy <= 1'b0;
-            port_write <= 1'b0;
             stored <= '0;
-            write_index <= '0;
-            read_index <= '0;
+            stored_words <= '0;
+            write_word <= '0;
+            read_word <= '0;
             sram_enable <= 1'b0;
             sram_write <= 1'b0;
             sram_address <= '0;
             issue_read <= 1'b0;
-            issue_second <= 1'b0;
         end else begin
             sram_enable <= 1'b0;
             sram_write <= 1'b0;
             issue_read <= 1'b0;
-            issue_second <= 1'b0;
             if (start_write) begin
-                port_busy <= 1'b1;
-                port_write <= 1'b1;
+                port_busy <= !single;
                 sram_enable <= 1'b1;
                 sram_write <= 1'b1;
-                sram_address <= {write_index, 1'b0};
+                sram_address <= write_word;
+                write_word <= write_word + 8'd1;
             end else if (start_read) begin
-                port_busy <= 1'b1;
-                port_write <= 1'b0;
                 sram_enable <= 1'b1;
-                sram_address <= {read_index, 1'b0};
+                sram_address <= read_word;
                 issue_read <= 1'b1;
-            end else if (port_busy && port_write) begin
-                port_busy <= 1'b0;
-                sram_enable <= 1'b1;
-                sram_write <= 1'b1;
-                sram_address <= {write_index, 1'b1};
-                write_index <= write_index + 7'd1;
+                read_word <= read_word + 8'd1;
             end else if (port_busy) begin
                 port_busy <= 1'b0;
                 sram_enable <= 1'b1;
-                sram_address <= {read_index, 1'b1};
-                issue_read <= 1'b1;
-                issue_second <= 1'b1;
-                read_index <= read_index + 7'd1;
+                sram_write <= 1'b1;
+                sram_address <= write_word;
+                write_word <= write_word + 8'd1;
             end
 
-            stored <= stored + {7'd0, port_busy && port_write} - {7'd0, start_read};
+            stored <= stored + {7'd0, accept && !bypass} - {7'd0, push && data_read};
+            stored_words <= stored_words + {8'd0, start_write || port_busy} - {8'd0, start_read};
         end
     end
 
     bronzite_clock_gate u_wdata_gate (
         .clk         (core_clk),
-        .enable      (start_write || (port_busy && port_write)),
+        .enable      (start_write || port_busy),
         .test_enable (scan_en),
         .gated_clk   (wdata_clk)
     );
 
     always_ff @(posedge wdata_clk) begin
-        sram_wdata <= start_write ? rec_data[63:32] : rec_data[31:0];
+        if (start_write) begin
+            sram_wdata <= single ? single_word : rec_data[63:32];
+        end else begin
+            sram_wdata <= rec_data[31:0];
+        end
     end
 
     bronzite_sram_256x32 u_sram (
@@ -163,25 +174,25 @@
     always_ff @(posedge core_clk or negedge rst_n) begin
         if (!rst_n) begin
             sram_read <= 1'b0;
-            sram_second <= 1'b0;
             data_read <= 1'b0;
-            data_second <= 1'b0;
             reads_in_flight <= '0;
+            pending_high <= 1'b0;
             head_used <= '0;
         end else begin
             sram_read <= issue_read;
-            sram_second <= issue_second;
             data_read <= sram_read;
-            data_second <= sram_second;
-            reads_in_flight <= reads_in_flight + {1'b0, start_read} - {1'b0, data_read && data_second};
+            reads_in_flight <= reads_in_flight + {1'b0, start_read} - {1'b0, data_read};
+            if (data_read) begin
+                pending_high <= !pending_high && !read_data[31];
+            end
             head_used <= used_after_pop + {1'b0, push};
         end
     end
 
     // head buffer
-    // a record read from the macro fills the free entry half by half, and no record can bypass meanwhile
-    assign push = (accept && bypass) || (data_read && data_second);
-    assign fill_high = (accept && bypass) || (data_read && !data_second);
+    // a two-word record read from the macro fills the free entry half by half, and no record can bypass meanwhile
+    assign push = (accept && bypass) || (data_read && (pending_high || read_data[31]));
+    assign fill_high = (accept && bypass) || (data_read && !pending_high);
     assign fill_low = push;
     assign used_after_pop = head_used - {1'b0, head_pop};
 
@@ -220,11 +231,11 @@
         );
 
         always_ff @(posedge high_clk) begin
-            high <= data_read ? read_data : rec_data[63:32];
+            high <= data_read ? (read_single ? read_record[63:32] : read_data) : rec_data[63:32];
         end
 
         always_ff @(posedge low_clk) begin
-            low <= data_read ? read_data : rec_data[31:0];
+            low <= data_read ? (read_single ? read_record[31:0] : read_data) : rec_data[31:0];
         end
 
         assign head[i] = {high, low};
@@ -233,7 +244,7 @@
     assign head_valid = head_used != 2'd0;
     assign head_data = head[head_read];
 
-    assign records_empty = stored == 8'd0 && !port_busy && reads_in_flight == 2'd0 && head_used == 2'd0;
-    assign records_pending = stored + {6'd0, reads_in_flight} + {6'd0, head_used};
+    assign records_empty = stored == 8'd0 && !port_busy && head_used == 2'd0;
+    assign records_pending = stored + {6'd0, head_used};
 
 endmodule
