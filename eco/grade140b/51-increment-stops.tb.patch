Input stop inside an 11-bit increment.

Chip mutant 95 of release 2.1's chip_140b draw survives: it clears the increment's invalid flag in patch 13's short
take (bronzite_parser.sv, code_invalid in state MB_INCREMENT, in lane 1). With the input stopped right after the
first seven bits of an 11-bit increment of 26 to 33 (0000 001), the bits beyond the valid ones read as zeros, the
table reads 0000 0010 000 as no code, and the mutant takes it as a fault and aborts the slice. No step stopped the
input there, so every run passed with the mutant on.

streams now ends with case split_increment on every lane, each on a program that no earlier run opened. The case
is sent at a third of the link rate from its first P picture, and the input stops for 5 us after byte 8 of each of
its eight P slices, where the first seven bits of an 11-bit increment end. Every output byte and the counters are
checked as in the other input stops. A copy of patch 13 with the flag cleared in every lane fails the run with 8
syntax errors on each lane, and the run takes about 0.6 s more in Verilator. The sign-off command's lock, design,
bench and mutants checks of chip_140b on these sources pass, the bench with 17 of 17 items in 31 s, and mutant 95
is caught by streams; the survivors are chip 3, 4, 93, 102 and 104.

diff -ruN a/tb/bronzite_tb.sv b/tb/bronzite_tb.sv
--- a/tb/bronzite_tb.sv	2026-12-23 00:38:45.243725393 +0000
+++ b/tb/bronzite_tb.sv	2026-12-23 00:41:46.183115339 +0000
@@ -1132,6 +1132,101 @@
       used[program_number] = 1'b1;
       run_input_stops("floor_p_vector", 1'b0, program_number, lane);
     end
+
+    // an 11-bit increment cut after its first seven bits, on every lane
+    for (int lane = 0; lane < num_lanes; lane++) begin
+      int program_number;
+
+      program_number = free_program(used);
+      if (program_number == NONE) begin
+        fail("increment stops: no free program number");
+        break;
+      end
+      used[program_number] = 1'b1;
+      run_increment_stops("split_increment", program_number, lane);
+    end
+  endtask
+
+  // The case offered at a third of the link rate from its first P picture, with the input stopped for 5 us after
+  // byte 8 of each slice of its P pictures, which ends with the first seven bits (0000 001) of an 11-bit increment
+  // of 26 to 33. Read with zeros behind them, those bits are no valid code, so the lane must wait for the rest of the
+  // increment instead of taking it as a fault.
+  task automatic run_increment_stops(input string name, input int offset, input int lane);
+    int lanes [64];
+    int stream_beat [$];
+    logic [7:0] data [$];
+    longint target;
+    int stops [$];
+    int shift;
+
+    if (!case_exists(name)) begin
+      fail($sformatf("increment stops: case %s is missing", name));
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
+    for (int i = (target < 0) ? data.size() : int'(target); i + 9 < data.size(); i++)
+      if (data[i] == 8'h00 && data[i + 1] == 8'h00 && data[i + 2] == 8'h01 && data[i + 3] >= 8'h01
+          && data[i + 3] <= 8'haf) begin
+        if (data[i + 8][6:0] != 7'h01 || !data[i + 9][7]) begin
+          fail($sformatf("increment stops: case %s has no 11-bit increment at byte 8 of the slice at %0d", name, i));
+          return;
+        end
+        stops.push_back(i + 8);
+      end
+    if (stops.size() < 8) begin
+      fail($sformatf("increment stops: case %s has %0d target slices, 8 wanted", name, stops.size()));
+      return;
+    end
+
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
+    wait (u_source.next_beat >= stream_beat[target] || !u_source.busy);
+    u_source.offer_percent = 33;
+    foreach (floor_count[i])
+      floor_count[i] = 0;
+    floor_window_from = 0;
+    floor_counting = 1'b1;
+    foreach (stops[i]) begin
+      wait (u_source.holding || !u_source.busy);
+      if (!u_source.busy)
+        break;
+      wait (!u_source.holding);
+    end
+    floor_counting = 1'b0;
+    u_source.offer_percent = 100;
+    wait (!u_source.busy);
+    u_source.hold_after.delete();
+    if (floor_count[FLOOR_REFUSED] != 0)
+      fail($sformatf("increment stops: case %s refused %0d beats around its stops, so its lane was saturated", name,
+                     floor_count[FLOOR_REFUSED]));
+    wait_drained(name, 200);
+    check_counts(name, 1'b0);
+    cases_checked++;
+    $display("increment stops: case %s on program %0d, lane %0d, input stopped %0d times for 5 us", name, offset,
+             lane, stops.size());
   endtask
 
   // The case offered at a third of the link rate, below the lane's rate, from 600 bytes ahead of its first target
