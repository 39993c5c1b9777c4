A directed test of a cut start code prefix in the if_reset run.

A packet that an interface soft reset or a start beat cuts can end in a bare start code prefix (00 00 01). On
release 2.3 the dispatcher ends it with an ordinary end beat, the lane keeps the prefix open, and the program's next
packet, which begins with a sequence header, is read as a picture start code that swallows the header.

After case reset_second, the if_reset run sends case cut_prefix on a program of its own on lane 0: a sequence
header, extensions, an I picture and a user data unit, whose packet ends in 00 00 01 without an end beat. Once every
beat has reached the dispatcher and the output has drained, the run writes CONTROL = 0x0201, and 30 us after the
reset has ended it sends the next packet, which begins a new sequence. The case is then sent on a program of the
last lane without the reset, so that the next start beat cuts the packet as a framing error. Every output byte is
checked, a unit that differs is printed beside the model's, and the counters are read once after both.

diff -ruN a/tb/bronzite_tb.sv b/tb/bronzite_tb.sv
--- a/tb/bronzite_tb.sv	2026-12-24 00:22:19.743788773 +0000
+++ b/tb/bronzite_tb.sv	2026-12-24 00:26:41.859492688 +0000
@@ -1847,6 +1847,9 @@
     check_counts($sformatf("%s fresh case", kind), 1'b0);
     cases_checked++;
 
+    if (kind == "if_reset")
+      run_cut_prefix(first_programs | second_programs | probes | (64'd1 << spare_program));
+
     // test_mode bypasses the synchronisers, so the ingress leaves reset with rst_n
     if (kind == "rst_n") begin
       test_mode = 1'b1;
@@ -1876,6 +1879,167 @@
     end
   endtask
 
+  // output bytes of one program, kept to show the unit that differs from the model's
+  bit cut_watching;
+  int cut_program;
+  bit cut_in_packet;
+  logic [7:0] cut_seen [$];
+
+  always @(posedge if_clk)
+    if (cut_watching && out_valid === 1'b1 && out_ready === 1'b1) begin
+      if (out_start === 1'b1)
+        cut_in_packet = int'(out_data[5:0]) == cut_program;
+      else if (cut_in_packet)
+        cut_seen.push_back(out_data);
+    end
+
+  function automatic string byte_list(input logic [7:0] data [$], input int from, input int count);
+    string text;
+
+    text = "";
+    for (int i = from; i < from + count && i < data.size(); i++)
+      text = {text, $sformatf(" %02h", data[i])};
+    return (text == "") ? " nothing" : text;
+  endfunction
+
+  // the first unit that differs, from its start code on
+  task automatic check_cut_unit(input string what, input logic [7:0] expected [$]);
+    int first;
+    int unit;
+
+    first = 0;
+    while (first < cut_seen.size() && first < expected.size() && cut_seen[first] === expected[first])
+      first++;
+    if (first == cut_seen.size() && first == expected.size())
+      return;
+    unit = first;
+    while (unit > 0 && !(unit + 2 < expected.size() && expected[unit] == 8'h00 && expected[unit + 1] == 8'h00
+                         && expected[unit + 2] == 8'h01))
+      unit--;
+    fail($sformatf("%s: program %0d, the unit at output byte %0d reads%s, the model gives%s", what, cut_program,
+                   unit, byte_list(cut_seen, unit, 15), byte_list(expected, unit, 15)));
+  endtask
+
+  task automatic send_part(input logic [11:0] beats [$], input int from, input int to);
+    u_source.clear();
+    for (int b = from; b < to; b++)
+      u_source.append(beats[b][9], beats[b][8], beats[b][7:0]);
+    u_source.index_packets();
+    u_source.send();
+  endtask
+
+  // Case cut_prefix ends a packet in a bare start code prefix without an end beat, and the next packet begins with
+  // a sequence header. With the reset, the beats before it must all have left the ingress FIFO and the output
+  // must be drained, because an interface soft reset empties both FIFOs. Without it, the start beat cuts the packet.
+  // The case's counts are added to total.
+  task automatic send_cut_prefix(input string name, input int offset, input int lane, input bit reset,
+                                 inout logic [15:0] total [7]);
+    string what;
+    int lanes [64];
+    logic [11:0] beats [$];
+    logic [7:0] expected [$];
+    int cut;
+    longint seen;
+
+    what = reset ? "cut prefix at an interface soft reset" : "cut prefix at a start beat";
+    load_case(name, offset, '1);
+    for (int p = 0; p < program_total; p++)
+      lanes[p] = lane;
+    apply_config(offset, '1, lanes);
+    for (int i = 0; i < 7; i++)
+      total[i] += expected_count[i];
+    if (!reset)
+      total[1]++;
+    cut_program = NONE;
+    for (int p = 0; p < program_total; p++)
+      if (case_programs[p])
+        cut_program = relabel(p, offset);
+    expected = u_sink.expected_byte[cut_program];
+    cut = NONE;
+    for (int b = 0; b < u_source.beat_count; b++) begin
+      beats.push_back(u_source.beat_word[b]);
+      if (b > 0 && cut == NONE && u_source.beat_word[b][9] && !u_source.beat_word[b - 1][8])
+        cut = b;
+    end
+    if (cut == NONE) begin
+      fail($sformatf("%s: case %s has no packet without an end beat", what, name));
+      return;
+    end
+    $display("%s: program %0d on lane %0d, the packet cut at beat %0d", what, cut_program, lane, cut);
+
+    cut_seen.delete();
+    cut_in_packet = 1'b0;
+    cut_watching = 1'b1;
+    u_source.scheduled = 1'b0;
+    u_source.offer_percent = 100;
+    u_sink.ready_pattern = 0;
+    if (!reset)
+      send_part(beats, 0, beats.size());
+    else begin
+      send_part(beats, 0, cut);
+      seen = -1;
+      while (seen != u_sink.beats_seen) begin
+        seen = u_sink.beats_seen;
+        #2us;
+      end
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
+      #30us;
+      send_part(beats, cut, beats.size());
+    end
+    wait_drained(what, 200);
+    cut_watching = 1'b0;
+    check_cut_unit(what, expected);
+    cases_checked++;
+  endtask
+
+  // The case on a program of its own with the reset, then on another program of the last lane without it. The
+  // counters are read once, against the sum of both runs.
+  task automatic run_cut_prefix(input bit [63:0] used);
+    string name;
+    bit [63:0] programs;
+    int offset;
+    logic [15:0] total [7];
+
+    name = "cut_prefix";
+    if (!case_exists(name)) begin
+      fail($sformatf("case %s is missing", name));
+      return;
+    end
+    u_source.load({case_root, "/", name, "/input.hex"}, 0);
+    programs = u_source.programs_present;
+    offset = free_offset(programs, used);
+    if (offset == NONE) begin
+      fail("cut prefix: no free program numbers");
+      return;
+    end
+    used |= relabel_set(programs, offset);
+    clear_events();
+    total = '{default: 16'h0000};
+    send_cut_prefix(name, offset, 0, 1'b1, total);
+    offset = free_offset(programs, used);
+    if (offset == NONE) begin
+      fail("cut prefix: no free program numbers");
+      return;
+    end
+    send_cut_prefix(name, offset, num_lanes - 1, 1'b0, total);
+    expected_count = total;
+    check_counts("cut prefix", 1'b0);
+  endtask
+
   task automatic inject(input int count, input logic [11:0] beats [8]);
     send_beats(count, beats);
     #2us;
