A directed test of a slice header that a cut ends, in the if_reset run.

On release 2.4 a slice header with intra_slice_flag 1 that a cut ends after its first byte takes the first bits of
the close marker that the dispatcher sends behind the cut packet. The parser then waits for bits that only later
input brings while the lane shows st_idle, so a move of the program completes, the new lane reads a resume record
that was never written and copies the program's later slices, and the cut slice leaves after them, with a zero byte
taken from the marker.

Ahead of the cut prefix steps, the if_reset run sends case cut_header on a program of its own on its default lane: a
P picture whose second slice ends after 00 00 01 02 74 without an end beat. The run writes CONTROL = 0x0201, moves
the program to the next lane and sends the picture's other slices and the sequence end code, each packet beginning
with a start code. They must all be taken within 20 us, after which STATUS.move_pending must read 0. Once the
program's output has stopped, the case's other program sends a picture on the old lane. The case is then sent on two
more programs without the reset, so that the next start beat cuts the packet as a framing error. Every output byte
is checked, the order of the program's units and a unit that differs are printed beside the model's, and the
counters are read once after both.

diff -ruN a/tb/bronzite_tb.sv b/tb/bronzite_tb.sv
--- a/tb/bronzite_tb.sv	2026-12-24 07:36:37.921552132 +0000
+++ b/tb/bronzite_tb.sv	2026-12-24 07:37:07.585529802 +0000
@@ -2067,6 +2067,158 @@
     u_source.send();
   endtask
 
+  // start code values of a program's units, in output order
+  function automatic string unit_list(input logic [7:0] data [$]);
+    string text;
+
+    text = "";
+    for (int i = 3; i < data.size(); i++)
+      if (data[i - 3] == 8'h00 && data[i - 2] == 8'h00 && data[i - 1] == 8'h01)
+        text = {text, $sformatf(" %02h", data[i])};
+    return text;
+  endfunction
+
+  // Case cut_header ends a packet after the first byte of a 15-bit slice header, without an end beat, and its
+  // program then moves to the next lane. The case's other program sends a picture on the old lane only once the
+  // moved program's output has stopped, so that a cut slice still held in the old lane would leave behind the
+  // program's later units. The case's counts are added to total.
+  task automatic send_cut_header(input string name, input int offset, input bit reset, inout logic [15:0] total [7]);
+    string what;
+    int lanes [64];
+    logic [11:0] beats [$];
+    logic [7:0] expected [$];
+    int cut;
+    int other;
+    int old_lane;
+    int new_lane;
+    longint seen;
+    logic [15:0] value;
+
+    what = reset ? "cut header at an interface soft reset" : "cut header at a start beat";
+    load_case(name, offset, '1);
+    cut_program = int'(u_source.beat_word[0][5:0]);
+    old_lane = cut_program % num_lanes;
+    new_lane = (old_lane + 1) % num_lanes;
+    for (int p = 0; p < program_total; p++)
+      lanes[p] = old_lane;
+    apply_config(offset, '1, lanes);
+    for (int i = 0; i < 7; i++)
+      total[i] += expected_count[i];
+    if (!reset)
+      total[1]++;
+    expected = u_sink.expected_byte[cut_program];
+    cut = NONE;
+    other = NONE;
+    for (int b = 0; b < u_source.beat_count; b++) begin
+      beats.push_back(u_source.beat_word[b]);
+      if (b > 0 && cut == NONE && u_source.beat_word[b][9] && !u_source.beat_word[b - 1][8])
+        cut = b;
+      if (other == NONE && u_source.beat_word[b][9] && int'(u_source.beat_word[b][5:0]) != cut_program)
+        other = b;
+    end
+    if (cut == NONE || other == NONE || other < cut) begin
+      fail($sformatf("%s: case %s has no cut packet ahead of another program's packets", what, name));
+      return;
+    end
+    $display("%s: program %0d from lane %0d to lane %0d, the packet cut at beat %0d, program %0d from beat %0d",
+             what, cut_program, old_lane, new_lane, cut, int'(beats[other][5:0]), other);
+
+    cut_seen.delete();
+    cut_in_packet = 1'b0;
+    cut_watching = 1'b1;
+    u_source.scheduled = 1'b0;
+    u_source.offer_percent = 100;
+    u_sink.ready_pattern = 0;
+    send_part(beats, 0, cut);
+    seen = -1;
+    while (seen != u_sink.beats_seen) begin
+      seen = u_sink.beats_seen;
+      #2us;
+    end
+    if (reset) begin
+      reg_write(ADDR_CONTROL, 16'h0200 | shadow_control);
+      repeat (200) begin
+        if (in_ready === 1'b0)
+          break;
+        @(posedge if_clk);
+      end
+      if (in_ready !== 1'b0)
+        fail($sformatf("%s: in_ready did not fall after the write of CONTROL", what));
+      repeat (200) begin
+        if (in_ready === 1'b1)
+          break;
+        @(posedge if_clk);
+      end
+      if (in_ready !== 1'b1)
+        fail($sformatf("%s: in_ready did not rise after the reset", what));
+    end
+
+    // the move
+    reg_write(ADDR_MAP + 15'(cut_program), 16'(new_lane));
+    #1us;
+    send_beat_range(beats, cut, other);
+    for (int cycle = 0; cycle < HELD_MOVE_BOUND_US * 50 && u_source.busy; cycle++)
+      @(posedge if_clk);
+    if (u_source.busy) begin
+      fail($sformatf("%s: the move of program %0d hangs, %0d of its beats not taken within %0d us", what,
+                     cut_program, other - cut - u_source.next_beat, HELD_MOVE_BOUND_US));
+      report_outstanding();
+      finish_run();
+    end
+    reg_read(ADDR_STATUS, value);
+    registers_compared++;
+    if (value[0] !== 1'b0)
+      fail($sformatf("%s: STATUS reads 0x%04h after the packets of program %0d", what, value, cut_program));
+
+    // the other program on the old lane
+    seen = -1;
+    while (seen != u_sink.beats_seen) begin
+      seen = u_sink.beats_seen;
+      #2us;
+    end
+    send_part(beats, other, beats.size());
+    wait_drained(what, 200);
+    cut_watching = 1'b0;
+    if (unit_list(cut_seen) != unit_list(expected))
+      fail($sformatf("%s: the units of program %0d left as%s, the model gives%s", what, cut_program,
+                     unit_list(cut_seen), unit_list(expected)));
+    check_cut_unit(what, expected);
+    cases_checked++;
+  endtask
+
+  // The case with the reset, then without it, each time on programs of its own, taken from the top so that the
+  // cut prefix steps keep theirs. The counters are read once, against the sum of both runs.
+  task automatic run_cut_header(inout bit [63:0] used);
+    string name;
+    bit [63:0] programs;
+    int offset;
+    logic [15:0] total [7];
+
+    name = "cut_header";
+    if (!case_exists(name)) begin
+      fail($sformatf("case %s is missing", name));
+      return;
+    end
+    u_source.load({case_root, "/", name, "/input.hex"}, 0);
+    programs = u_source.programs_present;
+    clear_events();
+    total = '{default: 16'h0000};
+    for (int with_reset = 1; with_reset >= 0; with_reset--) begin
+      offset = NONE;
+      for (int candidate = program_total - 1; candidate > 0 && offset == NONE; candidate--)
+        if ((relabel_set(programs, candidate) & used) == '0)
+          offset = candidate;
+      if (offset == NONE) begin
+        fail("cut header: no free program numbers");
+        return;
+      end
+      used |= relabel_set(programs, offset);
+      send_cut_header(name, offset, with_reset == 1, total);
+    end
+    expected_count = total;
+    check_counts("cut header", 1'b1);
+  endtask
+
   // Case cut_prefix ends a packet in a bare start code prefix without an end beat, and the next packet begins with
   // a sequence header. With the reset, the beats before it must all have left the ingress FIFO and the output
   // must be drained, because an interface soft reset empties both FIFOs. Without it, the start beat cuts the packet.
@@ -2153,6 +2305,8 @@
     int offset;
     logic [15:0] total [7];
 
+    run_cut_header(used);
+
     name = "cut_prefix";
     if (!case_exists(name)) begin
       fail($sformatf("case %s is missing", name));
