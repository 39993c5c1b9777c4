Release 2.1 testbench: the floor run measures each floor case of release 2.1 over a window inside its target
pictures, between refusal onsets, with the refused share derived from the case's bits and codes, and prints the
lowest figure. The floor run adds out_ready holds on floor_p_vector under the header latency assertion, streams
adds input stops after a candidate's and a non-candidate's last code, and errors adds a value byte that waits
with exactly 32 bits in the window (lane mutant 15 at 7.142 ns). On floor_p_vector, whose macroblocks are never
candidates, two stops come after byte 64 of a slice, and the output packet of slice bytes 32 to 63 must have left
the chip when the input resumes, since the macroblock that completes it has its last code in the lane. The
header latency assertion cannot show this, because it counts from the cycle that consumed the last code.
floor_p_vector's stops run on every lane, the others on a program that no earlier run opened.

diff -ruN a/tb/bronzite_tb.sv b/tb/bronzite_tb.sv
--- a/tb/bronzite_tb.sv	2026-12-22 16:51:49.134905906 +0000
+++ b/tb/bronzite_tb.sv	2026-12-22 17:26:57.131967609 +0000
@@ -169,15 +169,28 @@
   realtime captured_rise_ns;
   int captured_low_run;
 
-  // offered and refused beats of the floor run
+  // offered, refused and stream beats of the floor run, and its macroblock-layer bytes
+  localparam int FLOOR_OFFERED = 0;
+  localparam int FLOOR_REFUSED = 1;
+  localparam int FLOOR_STREAM = 2;
+  localparam int FLOOR_SLICE_BYTES = 3;
+  localparam int FLOOR_SLICES = 4;
   bit floor_counting;
-  longint floor_offered;
-  longint floor_refused;
-  longint floor_stream_beats;
-  longint floor_first_refused_beats;
-  longint floor_last_refused_beats;
-  realtime floor_first_refused_ns;
-  realtime floor_last_refused_ns;
+  bit floor_after_accept;
+  bit floor_in_slice;
+  logic [7:0] floor_history [3];
+  longint floor_window_from;
+  longint floor_count [5];
+  longint floor_first_onset [5];
+  longint floor_last_onset [5];
+  longint floor_first_accept [5];
+  longint floor_last_accept [5];
+  longint floor_onsets;
+  longint floor_accepts;
+  realtime floor_first_onset_ns;
+  realtime floor_last_onset_ns;
+  realtime floor_first_accept_ns;
+  realtime floor_last_accept_ns;
 
   // rst_n starts high so that its first assertion is an edge: a flop behind a
   // clock gate that is closed at a random start only sees its reset on that edge
@@ -280,20 +293,46 @@
     end
   end
 
+  // A refused beat after an accepted one is an onset: the ingress FIFO and the lane's input buffer have just
+  // filled, so the chip holds nearly the same number of stream bytes at every onset.
   always @(posedge if_clk) begin
     if (floor_counting && in_valid === 1'b1) begin
-      floor_offered++;
+      floor_count[FLOOR_OFFERED]++;
       if (in_ready === 1'b1) begin
-        if (in_start !== 1'b1)
-          floor_stream_beats++;
+        if (in_start !== 1'b1) begin
+          floor_count[FLOOR_STREAM]++;
+          if (floor_history[0] == 8'h00 && floor_history[1] == 8'h00 && floor_history[2] == 8'h01) begin
+            floor_in_slice = in_data >= 8'h01 && in_data <= 8'haf;
+            if (floor_in_slice)
+              floor_count[FLOOR_SLICES]++;
+          end else if (floor_in_slice)
+            floor_count[FLOOR_SLICE_BYTES]++;
+          floor_history[0] = floor_history[1];
+          floor_history[1] = floor_history[2];
+          floor_history[2] = in_data;
+        end
+        floor_after_accept = 1'b1;
+        if (floor_count[FLOOR_STREAM] >= floor_window_from) begin
+          if (floor_accepts == 0) begin
+            floor_first_accept = floor_count;
+            floor_first_accept_ns = $realtime / 1.0ns;
+          end
+          floor_accepts++;
+          floor_last_accept = floor_count;
+          floor_last_accept_ns = $realtime / 1.0ns;
+        end
       end else begin
-        if (floor_refused == 0) begin
-          floor_first_refused_ns = $realtime / 1.0ns;
-          floor_first_refused_beats = floor_stream_beats;
+        floor_count[FLOOR_REFUSED]++;
+        if (floor_after_accept && floor_count[FLOOR_STREAM] >= floor_window_from) begin
+          if (floor_onsets == 0) begin
+            floor_first_onset = floor_count;
+            floor_first_onset_ns = $realtime / 1.0ns;
+          end
+          floor_onsets++;
+          floor_last_onset = floor_count;
+          floor_last_onset_ns = $realtime / 1.0ns;
         end
-        floor_refused++;
-        floor_last_refused_ns = $realtime / 1.0ns;
-        floor_last_refused_beats = floor_stream_beats;
+        floor_after_accept = 1'b0;
       end
     end
   end
@@ -788,41 +827,256 @@
     $display("FIGURE lane_bits_per_cycle %0.3f", least);
   endtask
 
-  // The link offers 400 Mb/s, 2.857 bits per cycle at 7.142 ns. A lane that keeps up refuses no beat, and one that
-  // stays saturated at up to 1.5 bits per cycle refuses about 45% of them, so 40% shows a saturated lane.
-  localparam int FLOOR_REFUSED_PERCENT = 40;
+  // Floor cases and the bits and codes of their target macroblocks. The parser takes at most one code a cycle,
+  // so a lane takes at most bits / codes bits a cycle over the macroblock layer of a case.
+  localparam int FLOOR_CASES = 11;
+  string floor_case_name [FLOOR_CASES] = '{"floor_p", "floor_b_backward", "floor_b_forward", "floor_b_interpolated",
+                                           "floor_p_vector", "floor_b_alternate", "floor_b_field", "floor_mixed",
+                                           "floor_skip", "floor_single", "floor"};
+  int floor_case_bits [FLOOR_CASES] = '{6, 6, 7, 7, 6, 13, 17, 13, 17, 12, 7};
+  int floor_case_codes [FLOOR_CASES] = '{4, 4, 4, 6, 4, 8, 15, 10, 5, 6, 6};
+
+  // The window opens once the stream bytes taken reach the first target picture plus all that the chip can hold
+  // between its pins and the parser: 8 ingress FIFO entries, 64 words of input buffer, 4 prefetch words, the 8-byte
+  // window and a word in assembly.
+  localparam int FLOOR_HELD_BYTES = 300;
+
+  // Between two onsets the chip's content differs by at most the prefetch FIFO and the window, which refill
+  // behind a full input buffer, and a word of input buffer: 16 bytes.
+  localparam int FLOOR_ONSET_BYTES = 16;
+  localparam real FLOOR_ERROR_LIMIT = 0.03;
+
+  // slice start code and the slice header fields ahead of the first macroblock, counted out of a slice's bytes
+  localparam int FLOOR_SLICE_HEADER_BYTES = 4;
+
+  real floor_least;
+  string floor_least_case;
+  logic [15:0] floor_expected_count [7];
+
+  // stream beats ahead of the first picture of the case's target type (B where the case has B pictures, else P)
+  function automatic longint target_offset();
+    logic [7:0] data [$];
+    longint first_p;
+    longint first_b;
+
+    for (int b = 0; b < u_source.beat_count; b++)
+      if (!u_source.beat_word[b][9])
+        data.push_back(u_source.beat_word[b][7:0]);
+    first_p = -1;
+    first_b = -1;
+    for (int i = 0; i + 5 < data.size(); i++)
+      if (data[i] == 8'h00 && data[i + 1] == 8'h00 && data[i + 2] == 8'h01 && data[i + 3] == 8'h00) begin
+        if (data[i + 5][5:3] == 3'd2 && first_p < 0)
+          first_p = i;
+        if (data[i + 5][5:3] == 3'd3 && first_b < 0)
+          first_b = i;
+      end
+    return (first_b >= 0) ? first_b : first_p;
+  endfunction
+
+  function automatic real beats_per_stream_beat();
+    longint stream;
 
-  // The lane's input stage is full at the first and the last refused beat, so the stream bits taken between them
-  // are the bits that the lane consumed, to within the bytes by which two full input stages can differ.
-  task automatic run_floor();
-    real share;
+    stream = 0;
+    for (int b = 0; b < u_source.beat_count; b++)
+      if (!u_source.beat_word[b][9])
+        stream++;
+    return (stream > 0) ? real'(u_source.beat_count) / real'(stream) : 1.0;
+  endfunction
+
+  // One case on its own program, offered at one beat every if_clk cycle in file order. The figure counts the
+  // stream bits taken between the first and the last onset inside the target pictures. The share of offered
+  // beats that a lane at one code a cycle would still refuse there is the least a saturated lane refuses.
+  task automatic run_floor_case(input int index, input int offset);
+    string name;
+    int lanes [64];
+    longint target;
+    real overhead;
+    longint first [5];
+    longint last [5];
+    realtime span_ns;
+    bit saturated;
+    real window_bits;
     real cycles;
     real bits_per_cycle;
+    real codes;
+    real most_bits_per_cycle;
+    real offered_per_cycle;
+    real required;
+    real share;
+    real error;
 
-    floor_offered = 0;
-    floor_refused = 0;
-    floor_stream_beats = 0;
+    name = floor_case_name[index];
+    if (!case_exists(name)) begin
+      fail($sformatf("floor: case %s is missing", name));
+      return;
+    end
+    load_case(name, offset, '1);
+    no_lane_choice(lanes);
+    apply_config(offset, '1, lanes);
+    reg_write(ADDR_IRQ_STATUS, 16'h0040);
+    for (int i = 0; i < 7; i++)
+      floor_expected_count[i] += expected_count[i];
+    target = target_offset();
+    if (target < 0) begin
+      fail($sformatf("floor: case %s has no P or B picture", name));
+      return;
+    end
+    overhead = beats_per_stream_beat();
+
+    foreach (floor_count[i])
+      floor_count[i] = 0;
+    floor_history = '{8'hff, 8'hff, 8'hff};
+    floor_in_slice = 1'b0;
+    floor_after_accept = 1'b0;
+    floor_onsets = 0;
+    floor_accepts = 0;
+    floor_window_from = target + FLOOR_HELD_BYTES;
+    u_source.scheduled = 1'b0;
+    u_source.offer_percent = 100;
+    u_sink.ready_pattern = 0;
     floor_counting = 1'b1;
-    run_case_in_full(choose_case("floor", ""), 1'b0, 0);
+    u_source.send();
+    wait_drained(name, 200);
     floor_counting = 1'b0;
+    cases_checked++;
+
+    // a lane that never refused inside the window is measured over its accepted beats
+    saturated = floor_onsets >= 2;
+    if (saturated) begin
+      first = floor_first_onset;
+      last = floor_last_onset;
+      span_ns = floor_last_onset_ns - floor_first_onset_ns;
+    end else begin
+      first = floor_first_accept;
+      last = floor_last_accept;
+      span_ns = floor_last_accept_ns - floor_first_accept_ns;
+    end
+    window_bits = 8.0 * real'(last[FLOOR_STREAM] - first[FLOOR_STREAM]);
+    cycles = span_ns / period_ns;
+    if (floor_accepts < 2 || cycles <= 0.0 || window_bits <= 0.0) begin
+      fail($sformatf("floor: case %s left no window inside its target pictures", name));
+      return;
+    end
+    bits_per_cycle = window_bits / cycles;
+
+    codes = 8.0 * real'((last[FLOOR_SLICE_BYTES] - first[FLOOR_SLICE_BYTES])
+                        - FLOOR_SLICE_HEADER_BYTES * (last[FLOOR_SLICES] - first[FLOOR_SLICES]))
+            * real'(floor_case_codes[index]) / real'(floor_case_bits[index]);
+    most_bits_per_cycle = (codes > 0.0) ? window_bits / codes : 1.0e9;
+    offered_per_cycle = period_ns / 20.0;
+    required = 1.0 - most_bits_per_cycle * overhead / 8.0 / offered_per_cycle;
+    if (required < 0.0)
+      required = 0.0;
+    share = real'(last[FLOOR_REFUSED] - first[FLOOR_REFUSED])
+            / real'(last[FLOOR_OFFERED] - first[FLOOR_OFFERED]);
+    error = 8.0 * FLOOR_ONSET_BYTES / window_bits;
+
+    $display("floor: case %s, %0.0f stream bits in %0.0f core_clk cycles from %0.1f ns, %0.3f bits per cycle",
+             name, window_bits, cycles, saturated ? floor_first_onset_ns : floor_first_accept_ns, bits_per_cycle);
+    $display("floor: case %s, %0.1f%% of the offered beats refused, at least %0.1f%% at one code a cycle (%0.3f bits)",
+             name, 100.0 * share, 100.0 * required, most_bits_per_cycle);
+    if (share < required)
+      fail($sformatf("floor: case %s refused %0.1f%% of the offered beats, under %0.1f%%, so its lane was not saturated",
+                     name, 100.0 * share, 100.0 * required));
+    if (!saturated)
+      $display("note: case %s never stopped the input inside its window, so its figure is the link rate", name);
+    else if (error > FLOOR_ERROR_LIMIT)
+      fail($sformatf("floor: case %s has a window of %0.0f bits, in which input buffering moves the figure by %0.1f%%",
+                     name, window_bits, 100.0 * error));
+    if (bits_per_cycle < floor_least) begin
+      floor_least = bits_per_cycle;
+      floor_least_case = name;
+    end
+  endtask
+
+  // Every case of release 2.1, or those of +floor_cases=NAME,NAME, each on a program of its own. The counters are
+  // read once after the last case, against the sum of the cases' counts, to save the frames between cases. A map
+  // write may move a program that an earlier run left on another lane, so the move bit is cleared after each.
+  task automatic run_floor();
+    string chosen;
+    int offset;
 
-    share = (floor_offered > 0) ? 100.0 * real'(floor_refused) / real'(floor_offered) : 0.0;
-    $display("floor: %0d of %0d offered beats refused (%0.1f%%), at least %0d%% required", floor_refused,
-             floor_offered, share, FLOOR_REFUSED_PERCENT);
-    if (share < real'(FLOOR_REFUSED_PERCENT)) begin
-      fail($sformatf("floor: %0.1f%% of the offered beats refused, under %0d%%, so no lane was saturated",
-                     share, FLOOR_REFUSED_PERCENT));
+    read_lane_count();
+    chosen = "";
+    void'($value$plusargs("floor_cases=%s", chosen));
+    floor_least = 1.0e9;
+    floor_least_case = "";
+    clear_events();
+    foreach (floor_expected_count[i])
+      floor_expected_count[i] = 16'h0000;
+    offset = 0;
+    for (int i = 0; i < FLOOR_CASES; i++) begin
+      if (chosen == "" ? floor_case_name[i] == "floor" : !listed(chosen, floor_case_name[i]))
+        continue;
+      run_floor_case(i, offset);
+      offset++;
+    end
+    if (chosen == "")
+      run_held_output(offset);
+    expected_count = floor_expected_count;
+    check_counts("floor cases", 1'b0);
+    if (floor_least_case == "") begin
+      fail("floor: no case measured");
       return;
     end
+    $display("floor: lowest %0.3f bits per cycle, case %s", floor_least, floor_least_case);
+    $display("FIGURE floor_bits_per_cycle %0.3f", floor_least);
+  endtask
+
+  // Case floor_p_vector at the full link rate with out_ready held low for 1, 2 and 4 us in turn, 3.3 us apart, so
+  // that holds fall inside its slices while the lane is saturated. A hold of 1 us stops the packer behind a full
+  // output FIFO only where the FIFO was already filling, and one of 4 us always does. None of its macroblocks is converted, so every header
+  // takes the record path, and the packer's header latency assertion watches each one.
+  task automatic run_held_output(input int offset);
+    string name;
+    int lanes [64];
+    int holds;
 
-    cycles = (floor_last_refused_ns - floor_first_refused_ns) / period_ns;
-    bits_per_cycle = 8.0 * real'(floor_last_refused_beats - floor_first_refused_beats) / cycles;
-    $display("floor: %0d stream bits taken in %0.0f core_clk cycles from %0.1f ns to %0.1f ns",
-             8 * (floor_last_refused_beats - floor_first_refused_beats), cycles, floor_first_refused_ns,
-             floor_last_refused_ns);
-    $display("FIGURE floor_bits_per_cycle %0.3f", bits_per_cycle);
+    name = "floor_p_vector";
+    if (!case_exists(name)) begin
+      fail($sformatf("held output: case %s is missing", name));
+      return;
+    end
+    load_case(name, offset, '1);
+    no_lane_choice(lanes);
+    apply_config(offset, '1, lanes);
+    reg_write(ADDR_IRQ_STATUS, 16'h0040);
+    for (int i = 0; i < 7; i++)
+      floor_expected_count[i] += expected_count[i];
+    u_source.scheduled = 1'b0;
+    u_source.offer_percent = 100;
+    u_sink.ready_pattern = 0;
+    holds = 0;
+    u_source.start();
+    while (u_source.busy) begin
+      #3.3us;
+      if (!u_source.busy)
+        break;
+      u_sink.ready_pattern = 1;
+      #((1 << (holds % 3)) * 1us);
+      u_sink.ready_pattern = 0;
+      holds++;
+    end
+    wait_drained(name, 200);
+    cases_checked++;
+    $display("held output: case %s with out_ready held low %0d times", name, holds);
   endtask
 
+  // whether a comma-separated list holds a name
+  function automatic bit listed(input string list, input string name);
+    int start;
+
+    start = 0;
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list[i] == ",") begin
+        if (list.substr(start, i - 1) == name)
+          return 1'b1;
+        start = i + 1;
+      end
+    return 1'b0;
+  endfunction
+
   // every program once on each lane, relabelled onto free program numbers after the first pass
   task automatic run_streams();
     string name;
@@ -862,6 +1116,163 @@
       run_case_in_full("burst", 1'b0, 2);
     if (case_exists("start_tail"))
       run_case_in_full("start_tail", 1'b0, 0);
+
+    run_input_stops("floor_p", 1'b1, 0, NONE);
+    run_input_stops("floor_p_vector", 1'b0, 0, NONE);
+
+    // the other lanes, each on a program that no earlier run opened, so that the map write moves nothing
+    for (int lane = 1; lane < num_lanes; lane++) begin
+      int program_number;
+
+      program_number = free_program(used);
+      if (program_number == NONE) begin
+        fail("input stops: no free program number");
+        break;
+      end
+      used[program_number] = 1'b1;
+      run_input_stops("floor_p_vector", 1'b0, program_number, lane);
+    end
+  endtask
+
+  // The case offered at a third of the link rate, below the lane's rate, from 600 bytes ahead of its first target
+  // slice to its last stop, with the input stopped for 5 us right after
+  // the last byte of three slices, after three consecutive bytes inside another and after byte 64 of two more. A
+  // slice's last byte holds the end of its last macroblock, and one of three consecutive bytes ends a 6-bit
+  // macroblock. Each stop ends a packet, so the lane holds every byte sent. In floor_p the macroblocks are
+  // conversion candidates, and the last one of a slice is emitted once the bits behind it show the slice end. In
+  // floor_p_vector none is a candidate, so every macroblock whose last code has arrived must be decided during the
+  // stop. A 6-bit macroblock ends between the first bit of byte 64 and the end of that byte, so the output packet of
+  // bytes 32 to 63 must leave the chip before the input resumes.
+  task automatic run_input_stops(input string name, input bit candidates, input int offset, input int lane);
+    int lanes [64];
+    int stream_beat [$];
+    logic [7:0] data [$];
+    int slice_first [$];
+    longint target;
+    int stops [$];
+    int shift;
+    int program_number;
+    logic [7:0] output_data [$];
+    int input_slices [$];
+    int output_slices [$];
+    int packet_stops [$];
+    longint packet_need [int];
+    longint matched_before;
+
+    if (!case_exists(name)) begin
+      fail($sformatf("input stops: case %s is missing", name));
+      return;
+    end
+    read_lane_count();
+    load_case(name, offset, '1);
+    for (int p = 0; p < program_total; p++)
+      lanes[p] = lane;
+    apply_config(offset, '1, lanes);
+    clear_events();
+
+    target = target_offset();
+    for (int b = 0; b < u_source.beat_count; b++)
+      if (!u_source.beat_word[b][9]) begin
+        stream_beat.push_back(b);
+        data.push_back(u_source.beat_word[b][7:0]);
+      end
+    for (int i = int'(target); i + 3 < data.size(); i++)
+      if (data[i] == 8'h00 && data[i + 1] == 8'h00 && data[i + 2] == 8'h01 && data[i + 3] >= 8'h01
+          && data[i + 3] <= 8'haf)
+        slice_first.push_back(i);
+    if (target < 0 || slice_first.size() < 6) begin
+      fail($sformatf("input stops: case %s has fewer than six target slices", name));
+      return;
+    end
+
+    // slice ends, before the start codes of slices 2, 3 and 5, bytes 40 to 42 of slice 4, and byte 64 of slices 5
+    // and 6
+    packet_stops = '{slice_first[4] + 64, slice_first[5] + 64};
+    stops = '{slice_first[1] - 1, slice_first[2] - 1, slice_first[3] + 40, slice_first[3] + 41, slice_first[3] + 42,
+              slice_first[4] - 1, packet_stops[0], packet_stops[1]};
+    stops.sort();
+
+    // output bytes that must be out by the end of a stop after byte 64, where no macroblock is a candidate
+    program_number = NONE;
+    for (int b = stream_beat[slice_first[0]]; b >= 0 && program_number == NONE; b--)
+      if (u_source.beat_word[b][9])
+        program_number = int'(u_source.beat_word[b][5:0]);
+    for (int i = 0; i < (1 << 18) && u_sink.word[i] != 16'hffff; i++)
+      if (relabel(int'(u_sink.word[i][13:8]), offset) == program_number)
+        output_data.push_back(u_sink.word[i][7:0]);
+    for (int i = 0; i + 3 < data.size(); i++)
+      if (data[i] == 8'h00 && data[i + 1] == 8'h00 && data[i + 2] == 8'h01 && data[i + 3] >= 8'h01
+          && data[i + 3] <= 8'haf)
+        input_slices.push_back(i);
+    for (int i = 0; i + 3 < output_data.size(); i++)
+      if (output_data[i] == 8'h00 && output_data[i + 1] == 8'h00 && output_data[i + 2] == 8'h01
+          && output_data[i + 3] >= 8'h01 && output_data[i + 3] <= 8'haf)
+        output_slices.push_back(i);
+    matched_before = u_sink.matched[program_number];
+    if (!candidates)
+      foreach (packet_stops[k]) begin
+        int slice;
+        int first;
+
+        slice = NONE;
+        foreach (input_slices[i])
+          if (input_slices[i] == packet_stops[k] - 64)
+            slice = i;
+        if (slice == NONE || slice >= output_slices.size()) begin
+          fail($sformatf("input stops: case %s has no output slice for the stop after byte %0d", name,
+                         packet_stops[k]));
+          return;
+        end
+        first = output_slices[slice];
+        for (int j = 0; j < 64; j++)
+          if (first + j >= output_data.size() || output_data[first + j] != data[packet_stops[k] - 64 + j]) begin
+            fail($sformatf("input stops: case %s, slice %0d is not copied through its byte 63", name, slice));
+            return;
+          end
+        packet_need[packet_stops[k]] = matched_before + first + 64;
+      end
+    shift = 0;
+    foreach (stops[i]) begin
+      u_source.hold_after.push_back(stream_beat[stops[i]] + shift);
+      if (u_source.split_after(stream_beat[stops[i]] + shift))
+        shift++;
+    end
+    u_source.index_packets();
+    u_source.hold_cycles = 250;
+    u_source.scheduled = 1'b0;
+    u_source.offer_percent = 100;
+    u_sink.ready_pattern = 0;
+    u_source.next_beat = 0;
+    u_source.start();
+    wait (u_source.next_beat >= stream_beat[(slice_first[0] > 600) ? slice_first[0] - 600 : 0] || !u_source.busy);
+    u_source.offer_percent = 33;
+    wait (u_source.next_beat >= stream_beat[slice_first[0]] || !u_source.busy);
+    foreach (floor_count[i])
+      floor_count[i] = 0;
+    floor_window_from = 0;
+    floor_counting = 1'b1;
+    foreach (stops[i]) begin
+      wait (u_source.holding || !u_source.busy);
+      if (!u_source.busy)
+        break;
+      wait (!u_source.holding);
+      if (packet_need.exists(stops[i]) && u_sink.matched[program_number] < packet_need[stops[i]])
+        fail($sformatf("input stops: case %s on program %0d, %0d of %0d output bytes out when the input resumed, so a macroblock whose last code had arrived was not decided",
+                       name, program_number, u_sink.matched[program_number] - matched_before,
+                       packet_need[stops[i]] - matched_before));
+    end
+    floor_counting = 1'b0;
+    u_source.offer_percent = 100;
+    wait (!u_source.busy);
+    u_source.hold_after.delete();
+    if (floor_count[FLOOR_REFUSED] != 0)
+      fail($sformatf("input stops: case %s refused %0d beats around its stops, so its lane was saturated", name,
+                     floor_count[FLOOR_REFUSED]));
+    wait_drained(name, 200);
+    check_counts(name, 1'b0);
+    cases_checked++;
+    $display("input stops: case %s on program %0d, input stopped %0d times for 5 us", name, program_number,
+             stops.size());
   endtask
 
   task automatic run_emergency();
@@ -1565,6 +1976,70 @@
     registers_compared++;
     if (value[0] !== 1'b0)
       fail($sformatf("STATUS reads 0x%04h with a move pending", value));
+
+    run_value_byte_wait(name, used | (64'd1 << program_number));
+  endtask
+
+  // Program 6 of case errors ends in a slice, a sequence end code and a bare prefix. Sent behind case floor_p on
+  // the same lane, all of it waits in the lane's input buffer while the lane works through floor_p. The sequence end
+  // code's value byte is then taken with exactly 32 bits in the window and no input to follow, whatever the clock
+  // periods. Sent alone, the parser can reach that value byte before the prefix arrives.
+  task automatic run_value_byte_wait(input string errors_case, input bit [63:0] used);
+    int lanes [64];
+    bit [63:0] chosen;
+    int floor_offset;
+    int errors_offset;
+    logic [11:0] beats [$];
+    logic [11:0] tail [$];
+    bit taking;
+    int program_number;
+
+    if (!case_exists("floor_p")) begin
+      fail("value byte: case floor_p is missing");
+      return;
+    end
+    floor_offset = free_offset(64'd1, used);
+    used |= relabel_set(64'd1, floor_offset);
+    chosen = 64'd1 << 6;
+    errors_offset = free_offset(chosen, used);
+    if (floor_offset == NONE || errors_offset == NONE) begin
+      fail("value byte: no free program numbers");
+      return;
+    end
+    for (int p = 0; p < program_total; p++)
+      lanes[p] = 0;
+
+    // the case loaded last keeps its expected bytes, so program 6 is loaded again behind floor_p
+    load_case(errors_case, errors_offset, chosen);
+    apply_config(errors_offset, chosen, lanes);
+    program_number = relabel(6, errors_offset);
+    taking = 1'b0;
+    for (int b = 0; b < u_source.beat_count; b++) begin
+      if (u_source.beat_word[b][9])
+        taking = u_source.beat_word[b][5:0] == 6'(program_number);
+      if (taking)
+        tail.push_back(u_source.beat_word[b]);
+    end
+
+    load_case("floor_p", floor_offset, 64'd1);
+    apply_config(floor_offset, 64'd1, lanes);
+    for (int b = 0; b < u_source.beat_count; b++)
+      beats.push_back(u_source.beat_word[b]);
+    u_sink.expect_program(program_number);
+    u_sink.load({case_root, "/", errors_case, "/expected.hex"}, errors_offset, chosen);
+
+    u_source.clear();
+    foreach (beats[i])
+      u_source.append(beats[i][9], beats[i][8], beats[i][7:0]);
+    foreach (tail[i])
+      u_source.append(tail[i][9], tail[i][8], tail[i][7:0]);
+    u_source.index_packets();
+    u_source.scheduled = 1'b0;
+    u_source.offer_percent = 100;
+    u_sink.ready_pattern = 0;
+    u_source.send();
+    wait_drained("value byte behind floor_p", 200);
+    cases_checked++;
   endtask
 
   task automatic run_rate();
diff -ruN a/tb/bronzite_tb_source.sv b/tb/bronzite_tb_source.sv
--- a/tb/bronzite_tb_source.sv	2026-12-22 16:51:49.135086554 +0000
+++ b/tb/bronzite_tb_source.sv	2026-12-22 16:52:11.675033909 +0000
@@ -41,6 +41,12 @@
   bit stop_request;
   bit cut_on_stall;
 
+  // beats in file order after which the input stops for hold_cycles
+  int hold_after [$];
+  int hold_cycles;
+  int next_beat;
+  bit holding;
+
   // results
   bit busy;
   bit was_cut;
@@ -74,6 +80,8 @@
     send_mask = '1;
     stop_request = 1'b0;
     cut_on_stall = 1'b0;
+    hold_cycles = 0;
+    holding = 1'b0;
     busy = 1'b0;
     was_cut = 1'b0;
     errors = 0;
@@ -129,6 +137,24 @@
     beat_count++;
   endfunction
 
+  // end the packet at beat b and open another of the same program behind it
+  function automatic bit split_after(input int b);
+    int program_number;
+
+    if (beat_word[b][8] || b + 1 >= beat_count)
+      return 1'b0;
+    program_number = NONE;
+    for (int i = b; i >= 0 && program_number == NONE; i--)
+      if (beat_word[i][9])
+        program_number = int'(beat_word[i][5:0]);
+    for (int i = beat_count; i > b + 1; i--)
+      beat_word[i] = beat_word[i - 1];
+    beat_word[b][8] = 1'b1;
+    beat_word[b + 1] = {2'b00, 1'b1, 1'b0, 8'(program_number)};
+    beat_count++;
+    return 1'b1;
+  endfunction
+
   // load a case's beats, adding offset to every program number
   task automatic load(input string path, input int offset);
     int file;
@@ -423,9 +449,17 @@
 
     if (!scheduled || !well_formed) begin
       for (int b = 0; b < beat_count; b++) begin
+        next_beat = b;
         offer(beat_word[b], taken);
         if (!taken)
           break;
+        if (hold_after.size() != 0 && hold_after[0] == b) begin
+          void'(hold_after.pop_front());
+          holding = 1'b1;
+          repeat (hold_cycles)
+            idle_cycle();
+          holding = 1'b0;
+        end
       end
     end else begin
       stuck_cycles = 0;
