A program move off a lane whose other program stands behind a held conversion candidate.

The dispatcher holds a moving program's packet until the old lane shows st_idle. A lane whose last macroblock is a
conversion candidate waits in the decider for the bits after it, and in release 2.3 the front was not idle there, so
the move never completed and the input stopped for good. No run moved a program while its old lane stood there.

remap now ends with case zero_vector_move on lane 0, on programs that no earlier step of the run opened. Two
programs send a sequence header each, and the third an I picture and the first slice of a P picture of zero-vector
macroblocks without residual, and it stops there while the first program moves to the last lane. It then sends
its next slice up to the end of a candidate in the middle, and pauses there while the second program moves and
sends the rest of its stream, as an FPGA may between two packets of a program. Each move must take all its beats
within 20 us, the stop that the integration notes give for a move, with STATUS.move_pending 0 and IRQ_STATUS bit 6
set afterwards. Every output byte and the counters are checked.

diff -ruN a/tb/bronzite_tb.sv b/tb/bronzite_tb.sv
--- a/tb/bronzite_tb.sv	2026-12-24 00:18:47.690000533 +0000
+++ b/tb/bronzite_tb.sv	2026-12-24 00:51:49.034011584 +0000
@@ -1562,6 +1562,145 @@
     cases_checked++;
     if (case_exists("reopen"))
       run_reopen();
+    run_held_move();
+  endtask
+
+  // Case zero_vector_move on lane 0. Its lowest program stops behind a conversion candidate, which the decider
+  // holds until the bits after it arrive, first at the end of a slice and then inside the next one, while each
+  // other program moves to the last lane at its second packet. The old lane gets those bits only after the move,
+  // so each move must pass within the stop that the integration notes give, about 20 us.
+  localparam int HELD_MOVE_BOUND_US = 20;
+
+  task automatic send_beat_range(input logic [11:0] beats [$], input int first, input int last);
+    u_source.clear();
+    for (int b = first; b < last; b++)
+      u_source.append(beats[b][9], beats[b][8], beats[b][7:0]);
+    u_source.index_packets();
+    u_source.scheduled = 1'b0;
+    u_source.offer_percent = 100;
+    u_source.start();
+  endtask
+
+  task automatic held_move(input logic [11:0] beats [$], input int first, input int last, input int stay,
+                           input int new_lane, input string where);
+    int mover;
+    realtime sent_ns;
+    logic [15:0] value;
+
+    mover = int'(beats[first][5:0]);
+    $display("held move: program %0d from lane 0 to lane %0d, program %0d stopped %s", mover, new_lane, stay, where);
+    reg_write(ADDR_MAP + 15'(mover), 16'(new_lane));
+    #1us;
+    sent_ns = $realtime / 1.0ns;
+    send_beat_range(beats, first, last);
+    for (int cycle = 0; cycle < HELD_MOVE_BOUND_US * 50 && u_source.busy; cycle++)
+      @(posedge if_clk);
+    if (u_source.busy) begin
+      reg_read(ADDR_STATUS, value);
+      registers_compared++;
+      fail({$sformatf("held move: the move of program %0d hangs, %0d of its beats not taken within %0d us ", mover,
+                      last - first - u_source.next_beat, HELD_MOVE_BOUND_US),
+            $sformatf("while program %0d stands behind a candidate on lane 0, STATUS 0x%04h, in_ready %b", stay,
+                      value, in_ready)});
+      report_outstanding();
+      finish_run();
+    end
+    $display("held move: program %0d, %0d beats, taken in %0.2f us", mover, last - first,
+             ($realtime / 1.0ns - sent_ns) / 1000.0);
+
+    // the move is done, and its interrupt bit is cleared for the next one
+    reg_read(ADDR_STATUS, value);
+    registers_compared++;
+    if (value[0] !== 1'b0)
+      fail($sformatf("held move: STATUS reads 0x%04h after the packets of program %0d", value, mover));
+    reg_read(ADDR_IRQ_STATUS, value);
+    registers_compared++;
+    if (value[6] !== 1'b1)
+      fail($sformatf("held move: IRQ_STATUS reads 0x%04h after the move of program %0d", value, mover));
+    reg_write(ADDR_IRQ_STATUS, 16'h0040);
+  endtask
+
+  task automatic run_held_move();
+    string name;
+    int lanes [64];
+    bit [63:0] used;
+    int offset;
+    int stay;
+    logic [11:0] beats [$];
+    int packet_first [$];
+    int packet_program [$];
+    bit packet_unit [$];
+    int packets [64];
+    int second [$];
+    int paused;
+
+    name = "zero_vector_move";
+    if (!case_exists(name)) begin
+      fail($sformatf("held move: case %s is missing", name));
+      return;
+    end
+
+    // programs that no earlier step of the run opened, so that their first packets move nothing
+    read_lane_count();
+    load_case(name, 0, '1);
+    used = '0;
+    for (int p = 0; p < program_total; p++)
+      used[p] = u_source.sent_packets[p] != 0;
+    offset = free_offset(case_programs, used);
+    if (offset == NONE) begin
+      fail("held move: no free program numbers");
+      return;
+    end
+    load_case(name, offset, '1);
+    stay = NONE;
+    for (int p = 0; p < program_total; p++) begin
+      lanes[p] = case_programs[p] ? 0 : NONE;
+      if (case_programs[p] && stay == NONE)
+        stay = relabel(p, offset);
+    end
+    apply_config(offset, '1, lanes);
+    clear_events();
+
+    // each other program's second packet, and the staying program's last packet inside a unit ahead of the
+    // second of them, where it pauses
+    for (int b = 0; b < u_source.beat_count; b++) begin
+      beats.push_back(u_source.beat_word[b]);
+      if (u_source.beat_word[b][9]) begin
+        packet_first.push_back(b);
+        packet_program.push_back(int'(u_source.beat_word[b][5:0]));
+        packet_unit.push_back(u_source.beat_word[b + 1][7:0] == 8'h00 && u_source.beat_word[b + 2][7:0] == 8'h00
+                              && u_source.beat_word[b + 3][7:0] == 8'h01);
+      end
+    end
+    packet_first.push_back(beats.size());
+    foreach (packet_program[i]) begin
+      packets[packet_program[i]]++;
+      if (packet_program[i] != stay && packets[packet_program[i]] == 2)
+        second.push_back(i);
+    end
+    paused = NONE;
+    if (second.size() == 2) begin
+      for (int i = 0; i < second[1]; i++)
+        if (packet_program[i] == stay && !packet_unit[i])
+          paused = i;
+      for (int i = paused; paused != NONE && i < second[1]; i++)
+        if (packet_program[i] != stay)
+          paused = NONE;
+    end
+    if (paused == NONE || paused < second[0] || !packet_unit[second[0]] || !packet_unit[second[1]]) begin
+      fail($sformatf("held move: case %s does not give two moves around a pause inside a slice", name));
+      return;
+    end
+
+    u_sink.ready_pattern = 0;
+    send_beat_range(beats, 0, packet_first[second[0]]);
+    wait (!u_source.busy);
+    held_move(beats, packet_first[second[0]], packet_first[paused], stay, num_lanes - 1, "at the end of a slice");
+    held_move(beats, packet_first[second[1]], beats.size(), stay, num_lanes - 1, "inside a slice");
+    send_beat_range(beats, packet_first[paused], packet_first[second[1]]);
+    wait_drained(name, 200);
+    check_counts(name, 1'b0);
+    cases_checked++;
   endtask
 
   // program 0 leaves lane 0 inside a unit after lane 0 has switched between its two programs, and takes
