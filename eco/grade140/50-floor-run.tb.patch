diff -ruN a/tb/bronzite_tb.sv b/tb/bronzite_tb.sv
--- a/tb/bronzite_tb.sv
+++ b/tb/bronzite_tb.sv
@@ -169,6 +169,16 @@
   realtime captured_rise_ns;
   int captured_low_run;
 
+  // offered and refused beats of the floor run
+  bit floor_counting;
+  longint floor_offered;
+  longint floor_refused;
+  longint floor_stream_beats;
+  longint floor_first_refused_beats;
+  longint floor_last_refused_beats;
+  realtime floor_first_refused_ns;
+  realtime floor_last_refused_ns;
+
   // rst_n starts high so that its first assertion is an edge: a flop behind a
   // clock gate that is closed at a random start only sees its reset on that edge
   initial begin
@@ -191,6 +201,7 @@
     longest_valid_low = 0;
     captured_rise_ns = 0.0;
     captured_low_run = 0;
+    floor_counting = 1'b0;
     for (int i = 0; i < 7; i++)
       expected_count[i] = 16'h0000;
     reset_shadow();
@@ -269,6 +280,24 @@
     end
   end
 
+  always @(posedge if_clk) begin
+    if (floor_counting && in_valid === 1'b1) begin
+      floor_offered++;
+      if (in_ready === 1'b1) begin
+        if (in_start !== 1'b1)
+          floor_stream_beats++;
+      end else begin
+        if (floor_refused == 0) begin
+          floor_first_refused_ns = $realtime / 1.0ns;
+          floor_first_refused_beats = floor_stream_beats;
+        end
+        floor_refused++;
+        floor_last_refused_ns = $realtime / 1.0ns;
+        floor_last_refused_beats = floor_stream_beats;
+      end
+    end
+  end
+
   // registers
 
   function automatic void reset_shadow();
@@ -759,6 +788,41 @@
     $display("FIGURE lane_bits_per_cycle %0.3f", least);
   endtask
 
+  // The link offers 400 Mb/s, 2.857 bits per cycle at 7.142 ns. A lane that keeps up refuses no beat, and one that
+  // stays saturated at up to 1.5 bits per cycle refuses about 45% of them, so 40% shows a saturated lane.
+  localparam int FLOOR_REFUSED_PERCENT = 40;
+
+  // The lane's input stage is full at the first and the last refused beat, so the stream bits taken between them
+  // are the bits that the lane consumed, to within the bytes by which two full input stages can differ.
+  task automatic run_floor();
+    real share;
+    real cycles;
+    real bits_per_cycle;
+
+    floor_offered = 0;
+    floor_refused = 0;
+    floor_stream_beats = 0;
+    floor_counting = 1'b1;
+    run_case_in_full(choose_case("floor", ""), 1'b0, 0);
+    floor_counting = 1'b0;
+
+    share = (floor_offered > 0) ? 100.0 * real'(floor_refused) / real'(floor_offered) : 0.0;
+    $display("floor: %0d of %0d offered beats refused (%0.1f%%), at least %0d%% required", floor_refused,
+             floor_offered, share, FLOOR_REFUSED_PERCENT);
+    if (share < real'(FLOOR_REFUSED_PERCENT)) begin
+      fail($sformatf("floor: %0.1f%% of the offered beats refused, under %0d%%, so no lane was saturated",
+                     share, FLOOR_REFUSED_PERCENT));
+      return;
+    end
+
+    cycles = (floor_last_refused_ns - floor_first_refused_ns) / period_ns;
+    bits_per_cycle = 8.0 * real'(floor_last_refused_beats - floor_first_refused_beats) / cycles;
+    $display("floor: %0d stream bits taken in %0.0f core_clk cycles from %0.1f ns to %0.1f ns",
+             8 * (floor_last_refused_beats - floor_first_refused_beats), cycles, floor_first_refused_ns,
+             floor_last_refused_ns);
+    $display("FIGURE floor_bits_per_cycle %0.3f", bits_per_cycle);
+  endtask
+
   // every program once on each lane, relabelled onto free program numbers after the first pass
   task automatic run_streams();
     string name;
@@ -1545,8 +1609,8 @@
   // each run is a process of its own, started once the common reset is done
   bit started;
   int test_index;
-  string test_names [12] = '{"workload", "saturate", "streams", "emergency", "remap", "egress",
-                             "core_reset", "if_reset", "rst_n", "spi", "errors", "rate"};
+  string test_names [13] = '{"workload", "saturate", "streams", "emergency", "remap", "egress",
+                             "core_reset", "if_reset", "rst_n", "spi", "errors", "rate", "floor"};
 
   initial begin
     started = 1'b0;
@@ -1573,9 +1637,12 @@
     finish_run();
   end
 
+  // +floor adds the floor run to the saturate run, for a bench list that has no room for another run
   initial begin
     wait (started && test_index == 1);
     run_saturate();
+    if ($test$plusargs("floor"))
+      run_floor();
     finish_run();
   end
 
@@ -1639,4 +1706,10 @@
     finish_run();
   end
 
+  initial begin
+    wait (started && test_index == 12);
+    run_floor();
+    finish_run();
+  end
+
 endmodule
