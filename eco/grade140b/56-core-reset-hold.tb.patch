A directed test of the hold of in_ ahead of a core soft reset, in the core_reset run.

Release 2.4 starts the core domain's reset at once and stops in_ready only when the ingress FIFO's if_clk side
follows through its synchroniser, so in_ takes up to three beats while the core side is already in reset, and they
are lost. No run looked at in_ready around a core soft reset with a beat offered in every cycle.

After case reset_second, the core_reset run offers probe packets to every lane in every if_clk cycle, writes
CONTROL = 0x0101 and holds out_ready low for the end of the frame, so that out_valid stays high until the egress
FIFO's if_clk side enters reset, two edges after the core domain's. in_ready must be low from at least two edges
before the first edge with out_valid low, so that no beat is taken in the core domain's reset. A probe on every
lane must then pass.

diff -ruN a/tb/bronzite_tb.sv b/tb/bronzite_tb.sv
--- a/tb/bronzite_tb.sv	2026-12-24 09:25:02.284968835 +0000
+++ b/tb/bronzite_tb.sv	2026-12-24 09:24:46.681997648 +0000
@@ -2018,6 +2018,131 @@
     end
   endtask
 
+  // The core domain's reset reaches the egress FIFO's if_clk side at the second if_clk edge, through that side's
+  // synchroniser, and out_valid, held high by out_ready low, is low from the third. in_ready must be low from at
+  // least two edges before the first edge with out_valid low, so that in_ takes no beat once that reset has started.
+  localparam int HOLD_LEAD_EDGES = 2;
+  localparam int HOLD_PACKETS = 100;
+
+  task automatic run_core_reset_hold();
+    int traffic_program [8];
+    int probe_program [8];
+    realtime edge_ns [$];
+    bit ready [$];
+    bit taken [$];
+    int fall;
+    int high_run;
+    int last;
+    int low_from;
+    int lead;
+    int late_beats;
+    int early_beats;
+    string seen;
+
+    // per lane, a program for the traffic that the reset cuts and one for the probe after it
+    for (int lane = 0; lane < num_lanes; lane++) begin
+      traffic_program[lane] = NONE;
+      probe_program[lane] = NONE;
+      for (int p = program_total - 1; p >= 0; p--)
+        if (int'(shadow_map[p]) == lane) begin
+          if (traffic_program[lane] == NONE)
+            traffic_program[lane] = p;
+          else if (probe_program[lane] == NONE)
+            probe_program[lane] = p;
+        end
+      u_sink.release_program(traffic_program[lane]);
+    end
+
+    // probe packets to every lane in turn, one beat offered in every cycle
+    u_source.clear();
+    for (int n = 0; n < HOLD_PACKETS; n++) begin
+      u_source.append(1'b1, 1'b0, 8'(traffic_program[n % num_lanes]));
+      u_source.append(1'b0, 1'b0, 8'h00);
+      u_source.append(1'b0, 1'b0, 8'h00);
+      u_source.append(1'b0, 1'b0, 8'h01);
+      u_source.append(1'b0, 1'b1, 8'hb7);
+    end
+    u_source.index_packets();
+    u_source.scheduled = 1'b0;
+    u_source.offer_percent = 100;
+    u_source.send_mask = '1;
+    u_sink.ready_pattern = 0;
+    u_source.clear_statistics();
+    u_source.start();
+    #1us;
+
+    $display("core_reset hold: CONTROL written after %0d beats", u_source.accepted_beats);
+    fork
+      u_spi.write(ADDR_CONTROL, 16'h0100 | shadow_control);
+    join_none
+    wait (spi_cs_n === 1'b0);
+    #2900ns;
+    u_sink.ready_pattern = 1;
+
+    // every edge up to the one after out_valid falls
+    fall = NONE;
+    high_run = 0;
+    while ((fall == NONE || edge_ns.size() < fall + 2) && edge_ns.size() < 300) begin
+      @(posedge if_clk);
+      edge_ns.push_back($realtime / 1.0ns);
+      ready.push_back(in_ready === 1'b1);
+      taken.push_back(in_valid === 1'b1 && in_ready === 1'b1);
+      if (fall == NONE) begin
+        if (out_valid === 1'b1)
+          high_run++;
+        else if (high_run >= 8)
+          fall = edge_ns.size() - 1;
+        else
+          high_run = 0;
+      end
+    end
+    if (!u_source.busy)
+      fail("core reset hold: the traffic ended before out_valid fell");
+    u_source.stop_request = 1'b1;
+    u_sink.ready_pattern = 0;
+    wait (!u_source.busy);
+    u_source.stop_request = 1'b0;
+
+    // the judge
+    if (fall == NONE)
+      fail("core reset hold: out_valid did not fall within 6 us of out_ready falling");
+    else begin
+      last = edge_ns.size() - 1;
+      low_from = last + 1;
+      while (low_from > 0 && !ready[low_from - 1])
+        low_from--;
+      lead = fall - low_from;
+      late_beats = 0;
+      for (int i = fall - HOLD_LEAD_EDGES; i <= last; i++)
+        late_beats += int'(taken[i]);
+      early_beats = 0;
+      for (int i = fall - HOLD_LEAD_EDGES - 4; i < fall - HOLD_LEAD_EDGES; i++)
+        early_beats += int'(taken[i]);
+      if (low_from > last)
+        seen = "in_ready is still high at the edge after out_valid fell";
+      else if (lead < 0)
+        seen = $sformatf("in_ready is low from %0.1f ns, %0d if_clk edges after out_valid fell", edge_ns[low_from],
+                          -lead);
+      else
+        seen = $sformatf("in_ready is low from %0.1f ns, %0d if_clk edges before out_valid fell", edge_ns[low_from],
+                          lead);
+      $display("core_reset hold: %s at %0.1f ns", seen, edge_ns[fall]);
+      if (lead < HOLD_LEAD_EDGES) begin
+        seen = $sformatf("core reset hold: %s at %0.1f ns, and in_ took %0d beats", seen, edge_ns[fall], late_beats);
+        fail($sformatf("%s in the core domain's reset; in_ready must be low from %0d edges before", seen,
+                       HOLD_LEAD_EDGES));
+      end
+      if (early_beats == 0)
+        fail("core reset hold: in_ took no beat in the 4 if_clk edges before the hold, so the step saw no traffic");
+    end
+
+    // the first probe on each lane after the reset
+    load_probes(probe_program);
+    u_source.clear_statistics();
+    u_source.send();
+    wait_drained("core reset hold probe", 200);
+  endtask
+
   // output bytes of one program, kept to show the unit that differs from the model's
   bit cut_watching;
   int cut_program;
@@ -2712,6 +2837,7 @@
   initial begin
     wait (started && test_index == 6);
     run_reset("core_reset");
+    run_core_reset_hold();
     finish_run();
   end
 
