Handover with the input stopped.

On patches 10 to 12 the parser takes a macroblock-layer code only with 24 valid bits (16 for an increment or a
type), and the decider gets a macroblock only once the bits after its last code are in the window. When a packet
ends right after a macroblock's last code and the program's next packet comes thousands of cycles later, the code
waits for that packet, nothing is decided, and the header misses its 10 cycles although the lane is idle. The
testbench's input stop after byte 64 of a slice of floor_p_vector shows it: the packet of slice bytes 32 to 63
leaves only after the input resumes.

The parser now takes a macroblock-layer code that lies wholly in the valid bits, one code every second cycle,
through a registered flag that holds only where the last cycle consumed nothing. A macroblock whose last code
leaves fewer than eight valid zeros behind it goes to the decider at once where no start code can follow that
began in the consumed bits. A macroblock that is not a conversion candidate is then decided at once. A candidate
waits in the decider's HOLD state until the bits show whether the slice ends, and the packer's header latency count
starts again in each cycle of the wait.

Why the output bytes are those of release 2.0:
- Bits beyond the valid ones read as zeros in the window. A short take needs the code's table length within the
  valid bits, a valid code from its table, no crossed start code, and a one among the valid bits inside the 23 bits
  that the start code tests scan. The tables are prefix codes, so the code decodes as with any bits behind it. The
  one makes the leading-zero count exact, so the crossed start code test, the start code test at the code (which
  needs 23 zeros) and the zero-run test give what they give on a full window. Each input of the state's step is
  then what the 24-bit rule reads once the input resumes, and the step takes the same code with the same fields
  and the same fault or none. By induction over the codes, the parser steps through the stream as release 2.0 does.
- Release 2.0 hands a macroblock over once the bits after it hold a one or eight zeros and show no crossed start
  code, and aborts the slice without a decision where they show one. An early handover is made with fewer than
  eight valid bits, all zeros, and only where no crossed start code is possible: its one must sit at the last bit of
  a byte, at most 22 bits in, with at least 23 zeros before it counting the consumed ones, and the valid zeros, the
  consumed zeros and the byte phase leave no such position. No code of the next macroblock is taken before the bits
  show the slice end, so the decider sees the fields, counters and tracker state of release 2.0's handover.
- The last flag only stops a conversion, so a macroblock that is not a candidate with the flag clear is not one
  with it set, and its record does not depend on the flag. A candidate is converted or emitted once the bits
  arrive, on the same slice-end test that release 2.0 applies.

make input-stops-140b runs release 2.0's lane and this one on all 25 cases of tests/cases with 31,963 stops
after random beats, each ending a packet, in four seeded sets of 1 to 3,000 cycles, and finds the output bytes
equal. Where fewer than 24 bits follow the last code, a header that is decided at once enters the output FIFO 6 or
7 cycles after its last code, and a held candidate's 4 cycles after the bits that decide it. Release 2.0's
testbench passes on these sources at 7.142 ns, and so do the testbench with patch 50 (the input stops after byte
64 included) and make code-rate-140b. Placed at slow with ideal clocks, the extractor and parser loop keeps
+0.289 ns (+0.272 ns on patches 10 to 12).

diff -ruN a/rtl/lane/bronzite_decider.sv b/rtl/lane/bronzite_decider.sv
--- a/rtl/lane/bronzite_decider.sv	2026-12-22 16:51:49.144112096 +0000
+++ b/rtl/lane/bronzite_decider.sv	2026-12-22 16:55:11.449201450 +0000
@@ -6,10 +6,13 @@
 
     input  logic        decide,
     input  logic        decide_last,
+    input  logic        decide_open,
+    input  logic        end_known,
     input  logic        slice_begin,
     input  logic        slice_abort,
     output logic        busy,
     output logic        finished,
+    output logic        holding,
 
     input  logic [2:0]  picture_type,
     input  logic        field_picture,
@@ -66,6 +69,7 @@
     localparam logic [2:0] DECIDE = 3'd1;
     localparam logic [2:0] SYNTH = 3'd2;
     localparam logic [2:0] ISSUE = 3'd3;
+    localparam logic [2:0] HOLD = 3'd4;
 
     logic [2:0]  state_q;
     logic        convert_q;
@@ -75,6 +79,7 @@
     // macroblock under decision
     logic        first_q;
     logic        last_q;
+    logic        open_q;
     logic [11:0] increment_q;
     logic        quant_q;
     logic        forward_q;
@@ -108,6 +113,7 @@
     logic [12:0] tail_taken_q;
 
     assign busy = (state_q != IDLE);
+    assign holding = (state_q == HOLD);
 
     // conversion rule
     logic within_threshold;
@@ -212,9 +218,17 @@
         end
     end
 
+    // a candidate handed over before the bits after its last code waits for them, and converts unless they end the
+    // slice
+    logic wait_end;
+    logic converted;
+
+    assign wait_end = open_q && convert && !end_known;
+    assign converted = (state_q == HOLD) ? !decide_last : (convert && !(open_q && end_known && decide_last));
+
     // the decision comes two cycles after the last code unless the bits that follow it are still missing
-    assign mb_done = (state_q == DECIDE);
-    assign mb_emitted = (state_q == DECIDE) && !convert;
+    assign mb_done = ((state_q == DECIDE) && !wait_end) || ((state_q == HOLD) && end_known);
+    assign mb_emitted = mb_done && !converted;
 
     assign rec_request = issue && !convert_q;
     assign rec_payload = emergency ? emergency_record : coded_record;
@@ -239,6 +253,7 @@
         if (!rst_n) begin
             first_q <= 1'b0;
             last_q <= 1'b0;
+            open_q <= 1'b0;
             increment_q <= 12'd0;
             quant_q <= 1'b0;
             forward_q <= 1'b0;
@@ -260,6 +275,7 @@
         end else begin
             first_q <= mb_first;
             last_q <= decide_last;
+            open_q <= decide_open;
             increment_q <= mb_increment;
             quant_q <= mb_quant;
             forward_q <= mb_forward;
@@ -317,14 +333,25 @@
                 // the tracker and the counters are final here, and the vector flag clears soon after
                 // the counters restart here, since the next macroblock's tail codes follow before the issue
                 DECIDE: begin
-                    convert_q <= convert;
+                    convert_q <= converted;
                     move_q <= move;
                     single_record_q <= !quant_q && !move && !dct_present_q && ((skipped_q | increment_q) < 12'd64)
                                      && !tail_bits_q[12];
                     tail_taken_q <= tail_bits_q;
                     tail_bits_q <= 13'd0;
                     residual_bits_q <= 13'd0;
-                    state_q <= (emergency && !convert) ? SYNTH : ISSUE;
+                    if (wait_end) begin
+                        state_q <= HOLD;
+                    end else begin
+                        state_q <= (emergency && !converted) ? SYNTH : ISSUE;
+                    end
+                end
+
+                HOLD: begin
+                    if (end_known) begin
+                        convert_q <= converted;
+                        state_q <= (emergency && !converted) ? SYNTH : ISSUE;
+                    end
                 end
 
                 SYNTH: begin
diff -ruN a/rtl/lane/bronzite_front.sv b/rtl/lane/bronzite_front.sv
--- a/rtl/lane/bronzite_front.sv	2026-12-22 16:51:49.144198478 +0000
+++ b/rtl/lane/bronzite_front.sv	2026-12-22 16:55:08.186723742 +0000
@@ -97,6 +97,10 @@
     logic        out_settled;
     logic        decide;
     logic        decide_last;
+    logic        decide_open;
+    logic        end_known;
+    logic        end_unknown;
+    logic        decider_holding;
     logic        slice_begin;
     logic        slice_abort;
     logic [2:0]  picture_type;
@@ -184,8 +188,10 @@
         .decider_busy         (decider_busy),
         .decide               (decide),
         .decide_last          (decide_last),
+        .decide_open          (decide_open),
+        .end_known            (end_known),
         .last_code            (mb_last),
-        .end_unknown          (mb_end_unknown),
+        .end_unknown          (end_unknown),
         .slice_begin          (slice_begin),
         .slice_abort          (slice_abort),
         .picture_type         (picture_type),
@@ -269,10 +275,13 @@
         .scan_en              (scan_en),
         .decide               (decide),
         .decide_last          (decide_last),
+        .decide_open          (decide_open),
+        .end_known            (end_known),
         .slice_begin          (slice_begin),
         .slice_abort          (slice_abort),
         .busy                 (decider_busy),
         .finished             (decider_finished),
+        .holding              (decider_holding),
         .picture_type         (picture_type),
         .field_picture        (field_picture),
         .bottom_field         (bottom_field),
@@ -366,6 +375,9 @@
     assign decider_drop_taken = out_settled && decider_drop;
     assign parser_drop_taken = out_drained && parser_drop && !decider_drop;
 
+    // the header latency count restarts while a macroblock or a held candidate waits for the bits after it
+    assign mb_end_unknown = end_unknown || decider_holding;
+
     assign front_idle = parser_waiting && !pf_valid && out_drained && !decider_busy && !rs_req && !pic_req;
 
     always_ff @(posedge core_clk) begin
diff -ruN a/rtl/lane/bronzite_parser.sv b/rtl/lane/bronzite_parser.sv
--- a/rtl/lane/bronzite_parser.sv	2026-12-22 16:51:49.144563752 +0000
+++ b/rtl/lane/bronzite_parser.sv	2026-12-22 16:55:00.007943165 +0000
@@ -34,6 +34,8 @@
     input  logic        decider_busy,
     output logic        decide,
     output logic        decide_last,
+    output logic        decide_open,
+    output logic        end_known,
     output logic        last_code,
     output logic        end_unknown,
     output logic        slice_begin,
@@ -208,6 +210,8 @@
     logic        tail_first_q;
     logic        hold_q;
     logic        value_next_q;
+    logic        end_open_q;
+    logic        short_q;
 
     // next values
     logic        open_d;
@@ -270,6 +274,7 @@
     logic        marked_d;
     logic        tail_first_d;
     logic        value_next_d;
+    logic        end_open_d;
 
     // picture parameters
     logic        field_structure;
@@ -476,8 +481,31 @@
     assign end_shown = (leading_zeros != 5'd23) || (valid_bits >= 7'd8);
     assign decide_ready = previous_pending_q && !decider_busy && !start_crossed && end_shown;
 
+    // handover before the bits after the last code
+    // A start code whose first zeros were consumed ends in a one at the last bit of a byte, at most 22 bits in, with
+    // at least 23 zeros before it. Where the valid zeros, the consumed zeros and the byte phase leave no such
+    // position, no later input can make the parser abort this macroblock instead of handing it over, so it goes to
+    // the decider at once. The decider holds a conversion candidate until the bits show whether the slice ends.
+    logic [4:0] crossed_floor;
+    logic [2:0] crossed_step;
+    logic       crossed_open;
+    logic       decide_early;
+    logic       end_ready;
+
+    always_comb begin
+        crossed_floor = (zeros_before >= 5'd23) ? 5'd0 : 5'd23 - zeros_before;
+        if ({2'b00, crossed_floor} < valid_bits) begin
+            crossed_floor = valid_bits[4:0];
+        end
+    end
+
+    assign crossed_step = 3'd7 - bit_phase - crossed_floor[2:0];
+    assign crossed_open = ({1'b0, crossed_floor} + {3'd0, crossed_step}) <= 6'd22;
+    assign decide_early = previous_pending_q && !decider_busy && !end_shown && !crossed_open;
+    assign end_ready = end_open_q && end_shown;
+
     // a macroblock waiting for the bits that show whether its slice ends
-    assign end_unknown = previous_pending_q && !end_shown;
+    assign end_unknown = previous_pending_q && !end_shown && !decide_early;
 
     // hold of the last code while the packer is behind
     logic last_candidate;
@@ -496,6 +524,7 @@
     logic go;
     logic go_bits;
     logic have_code;
+    logic short_fit;
     logic in_tail;
     logic in_macroblock;
     logic fault;
@@ -509,7 +538,7 @@
     // valid bits and an increment or a type 16, not a word, which keeps a refill from stopping it for a cycle,
     // also behind a run of escapes
     assign have_code = (state_q[MB_INCREMENT] || state_q[MB_TYPE]) ? (valid_bits >= 7'd16) : (valid_bits >= 7'd24);
-    assign go_bits = go && (have_word || (in_macroblock && have_code));
+    assign go_bits = go && (have_word || (in_macroblock && (have_code || short_q)));
     assign suppress = emergency_q;
     assign in_tail = state_q[MV_SELECT] || state_q[MV_CODE] || state_q[MV_RESIDUAL] || state_q[MV_DMV]
                   || state_q[MARKER] || state_q[PATTERN] || state_q[BLOCK_DC] || state_q[BLOCK_FIRST] || state_q[BLOCK_COEFFICIENT];
@@ -531,6 +560,8 @@
         drop_request = 1'b0;
         decide = 1'b0;
         decide_last = 1'b0;
+        decide_open = 1'b0;
+        end_known = 1'b0;
         slice_begin = 1'b0;
         slice_abort = 1'b0;
         fault = 1'b0;
@@ -597,6 +628,7 @@
         position_d = position_q;
         marked_d = marked_q;
         tail_first_d = tail_first_q;
+        end_open_d = end_open_q;
         value_next_d = value_next_q;
 
         // priority rather than unique, because the state is not one-hot before the first reset
@@ -887,6 +919,11 @@
 
             // the decider takes one macroblock at a time
             state_q[MB_INCREMENT]: begin
+                if (end_ready) begin
+                    end_known = 1'b1;
+                    decide_last = zero_run;
+                    end_open_d = 1'b0;
+                end
                 if (go_bits && start_crossed) begin
                     fault = 1'b1;
                 end else begin
@@ -895,8 +932,14 @@
                         decide_last = zero_run;
                         previous_pending_d = 1'b0;
                         marked_d = 1'b0;
+                    end else if (decide_early) begin
+                        decide = 1'b1;
+                        decide_open = 1'b1;
+                        previous_pending_d = 1'b0;
+                        marked_d = 1'b0;
+                        end_open_d = 1'b1;
                     end
-                    if (decide_ready && zero_run) begin
+                    if ((decide_ready || end_ready) && zero_run) begin
                         state_d = '0;
                         state_d[SLICE_END] = 1'b1;
                     end else if (go_bits && !(previous_pending_q && decider_busy)) begin
@@ -1306,6 +1349,67 @@
         end
     end
 
+    // short take
+    // With fewer valid bits than the state's rule, a code is taken where it lies wholly in the valid bits, its table
+    // finds it valid, and a one among the valid bits makes the start code tests exact, since the bits beyond the
+    // valid ones read as zeros. Those tests and the tables then read only valid bits, so the code is taken as the
+    // full rule takes it. The flag is registered and holds for the next cycle only where nothing was consumed, which
+    // keeps the window loop as it was.
+    logic [5:0] code_bits;
+    logic       code_invalid;
+
+    always_comb begin
+        code_bits = 6'd63;
+        code_invalid = 1'b0;
+        if (state_q[MB_INCREMENT]) begin
+            code_bits = increment_escape ? 6'd11 : 6'(increment_length);
+            code_invalid = increment_invalid;
+        end
+        if (state_q[MB_TYPE]) begin
+            code_bits = 6'(type_length);
+            code_invalid = type_invalid;
+        end
+        if (state_q[MB_FIELDS]) begin
+            code_bits = 6'(fields_length);
+            code_invalid = motion_present_q && (fields_motion_type == 2'b00);
+        end
+        if (state_q[MV_SELECT] || state_q[MARKER]) begin
+            code_bits = 6'd1;
+        end
+        if (state_q[MV_CODE]) begin
+            code_bits = 6'(motion_length);
+            code_invalid = motion_invalid;
+        end
+        if (state_q[MV_RESIDUAL]) begin
+            code_bits = 6'(residual_size);
+        end
+        if (state_q[MV_DMV]) begin
+            code_bits = window[63] ? 6'd2 : 6'd1;
+        end
+        if (state_q[PATTERN]) begin
+            code_bits = 6'(pattern_length);
+            code_invalid = pattern_invalid;
+        end
+        if (state_q[BLOCK_DC]) begin
+            code_bits = 6'(dc_length);
+        end
+        if (state_q[BLOCK_FIRST] || state_q[BLOCK_COEFFICIENT]) begin
+            code_bits = 6'(coefficient_length);
+            code_invalid = coefficient_invalid || level_invalid;
+        end
+    end
+
+    assign short_fit = in_macroblock && !have_code && !start_crossed && !code_invalid
+                    && ({1'b0, code_bits} <= valid_bits) && ({2'b00, leading_zeros} < valid_bits);
+
+    always_ff @(posedge core_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            short_q <= 1'b0;
+        end else begin
+            short_q <= short_fit && (consume == 6'd0);
+        end
+    end
+
     // picture coding extension fields, loaded from a resume record or a copied extension
     logic extension_load;
     logic extension_clk;
@@ -1403,6 +1507,7 @@
             tail_first_q <= 1'b0;
             hold_q <= 1'b0;
             value_next_q <= 1'b0;
+            end_open_q <= 1'b0;
         end else begin
             state_q <= state_d;
             open_q <= open_d;
@@ -1454,11 +1559,19 @@
             tail_first_q <= tail_first_d;
             hold_q <= pack_behind;
             value_next_q <= value_next_d;
+            end_open_q <= end_open_d;
         end
     end
 
     assign last_code = mb_end && !fault && !overflow;
 
+    always_ff @(posedge core_clk) begin
+        if (rst_n) begin
+            assert (!(end_open_q && start_crossed)) else $error("start code behind a macroblock handed over early");
+            assert (!(end_open_q && !end_shown && go_bits)) else $error("increment taken before the slice end shows");
+        end
+    end
+
     // tracker strobes, forward vectors and concealment vectors only
     assign tracker_valid = after_component && !direction_q;
     assign tracker_vector_index = vector_q;
@@ -1527,7 +1640,7 @@
     assign waiting = (!have_word && (((state_q[SYNC] || state_q[START_CODE]) && !value_next_q) || state_q[SWITCH] || state_q[RESUME_DONE]
                                      || state_q[PICTURE_WAIT] || state_q[COPY] || state_q[SLICE_QUANTISER] || state_q[SLICE_EXTRA]
                                      || (state_q[SLICE_END] && !crossed_ready)))
-                  || (!have_code && in_macroblock && !crossed_ready)
+                  || (!have_code && in_macroblock && !crossed_ready && !short_fit && !short_q && !decide_ready && !decide_early)
                   || (state_q[START_CODE] && value_next_q && !have_byte);
 
 endmodule
