Codes per cycle of the floor run.

Lane mutant 7 of release 2.3's lane_140b draw survives: it inverts !decide in share_parser_q (bronzite_front.sv,
patch 16), so a macroblock's share enters the rows owed only in the cycle after its hand-over, when the decider's
share already holds it. The hold of the next last code then reads the share twice and stops the parser while the
packer owes nothing. make code-rate-140b on a copy with the mutant fails 7 of the 10 floor cases, with 0.801 codes
per cycle at worst (floor_p_vector, 480 codes in 599 cycles). The floor run judged only the refused share, which a
slower lane meets more easily, and lane_140b's bench did not run the floor cases at all.

The floor run now prints the macroblock-layer codes per core_clk cycle of each saturated case over its window and
fails a case under 0.85. Release 2.3's lane reads 0.930 (floor_p_vector) to 0.983 (floor_b_field) in the chip_140b
bench, where the cycles between slices and the input buffering error of at most 3% take the rest. With the mutant
the run fails 6 of the 8 saturated cases (0.755 to 0.812 codes per cycle, floor_p_vector lowest). The step adds no case
and no time to the floor run.

diff -ruN a/tb/bronzite_tb.sv b/tb/bronzite_tb.sv
--- a/tb/bronzite_tb.sv
+++ b/tb/bronzite_tb.sv
@@ -846,6 +846,10 @@
   localparam int FLOOR_ONSET_BYTES = 16;
   localparam real FLOOR_ERROR_LIMIT = 0.03;
 
+  // A saturated lane must take at least this many macroblock-layer codes per cycle over the window. The cycles
+  // between slices and the buffering error keep a lane at one code per cycle above 0.9 in every floor case.
+  localparam real FLOOR_LEAST_CODES_PER_CYCLE = 0.85;
+
   // slice start code and the slice header fields ahead of the first macroblock, counted out of a slice's bytes
   localparam int FLOOR_SLICE_HEADER_BYTES = 4;
 
@@ -905,6 +909,7 @@
     real required;
     real share;
     real error;
+    real codes_per_cycle;
 
     name = floor_case_name[index];
     if (!case_exists(name)) begin
@@ -971,6 +976,7 @@
     share = real'(last[FLOOR_REFUSED] - first[FLOOR_REFUSED])
             / real'(last[FLOOR_OFFERED] - first[FLOOR_OFFERED]);
     error = 8.0 * FLOOR_ONSET_BYTES / window_bits;
+    codes_per_cycle = codes / cycles;
 
     $display("floor: case %s, %0.0f stream bits in %0.0f core_clk cycles from %0.1f ns, %0.3f bits per cycle",
              name, window_bits, cycles, saturated ? floor_first_onset_ns : floor_first_accept_ns, bits_per_cycle);
@@ -979,6 +985,12 @@
     if (share < required)
       fail($sformatf("floor: case %s refused %0.1f%% of the offered beats, under %0.1f%%, so its lane was not saturated",
                      name, 100.0 * share, 100.0 * required));
+    if (saturated) begin
+      $display("floor: case %s, %0.3f codes per cycle", name, codes_per_cycle);
+      if (codes_per_cycle < FLOOR_LEAST_CODES_PER_CYCLE)
+        fail($sformatf("floor: case %s took %0.3f codes per cycle, under %0.2f, so its lane lost cycles between codes",
+                       name, codes_per_cycle, FLOOR_LEAST_CODES_PER_CYCLE));
+    end
     if (!saturated)
       $display("note: case %s never stopped the input inside its window, so its figure is the link rate", name);
     else if (error > FLOOR_ERROR_LIMIT)
