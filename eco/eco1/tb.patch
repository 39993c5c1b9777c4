diff -ruN a/tb/bronzite_tb.sv b/tb/bronzite_tb.sv
--- a/tb/bronzite_tb.sv
+++ b/tb/bronzite_tb.sv
@@ -34,7 +34,9 @@
   logic spi_sck;
   logic spi_cs_n;
   logic spi_mosi;
-  logic spi_miso;
+  wire spi_miso;
+  logic spi_miso_released;
+  logic spi_miso_level;
   logic irq;
   logic scan_en;
   logic test_mode;
@@ -87,12 +89,20 @@
   );
 
   bronzite_tb_spi u_spi (
-    .spi_sck  (spi_sck),
-    .spi_cs_n (spi_cs_n),
-    .spi_mosi (spi_mosi),
-    .spi_miso (spi_miso)
+    .spi_sck      (spi_sck),
+    .spi_cs_n     (spi_cs_n),
+    .spi_mosi     (spi_mosi),
+    .spi_miso     (spi_miso_level),
+    .spi_released (spi_miso_released),
+    .test_mode    (test_mode),
+    .sample_clk   (core_clk)
   );
 
+  // the two-state build takes a released net only in the top module, so the pin reaches the SPI master as two
+  // signals
+  assign spi_miso_released = spi_miso === 1'bz;
+  assign spi_miso_level = spi_miso;
+
   // clocks, unrelated in phase
   real period_ns;
   int unsigned core_half_ps;
@@ -204,6 +214,7 @@
              u_sink.bytes_compared, u_sink.bytes_loose, u_sink.packets_seen, u_source.accepted_beats);
     $display("compared %0d register reads over %0d SPI frames, %0d cases checked in full",
              registers_compared, u_spi.frames, cases_checked);
+    $display("checked spi_miso in %0d core_clk cycles", u_spi.pin_samples);
     if (total_errors() == 0)
       $display("BENCH PASS");
     else begin
@@ -1131,6 +1142,8 @@
         end
     end
     spare_program = free_program(first_programs | second_programs | probes);
+    if (kind != "rst_n")
+      reg_write(ADDR_RATE + 15'(4 * spare_program), 16'h3c5a);
 
     // the second case's settings survive a soft reset
     if (kind != "rst_n")
@@ -1168,7 +1181,9 @@
       u_source.clear_statistics();
       capture_rise = 1'b1;
       u_source.start();
-      #250ns;
+      // spi_cs_n toggles with spi_sck stopped, and the pin follows it while rst_n is low
+      u_spi.select_only(30);
+      u_spi.select_only(20);
       rst_n = 1'b1;
       reset_shadow();
       // the synchroniser holds the ingress in reset for two more edges
@@ -1216,8 +1231,11 @@
       end
       load_probes(probe_program);
       u_source.clear_statistics();
-      u_source.send();
-      wait (!u_spi.busy);
+      u_source.start();
+      wait (u_source.accepted_beats != 0 || !u_source.busy);
+      reg_check(ADDR_RATE + 15'(4 * spare_program), shadow_budget[spare_program],
+                $sformatf("RATE_BUDGET in the first frame after the %s", kind));
+      wait (!u_source.busy);
       $display("%s: in_ready low for %0d if_clk cycles until %0.1f ns, probe accepted at %0.1f ns",
                kind, captured_low_run, captured_rise_ns, u_source.first_accept_ns);
       if (captured_low_run < minimum_low)
@@ -1264,6 +1282,7 @@
       load_probes('{0, 1, 2, 3, 4, 5, 6, 7});
       u_source.send();
       wait_drained("probes in test mode", 50);
+      u_spi.select_only(200);
       test_mode = 1'b0;
       #100ns;
       apply_reset(200);
@@ -1271,6 +1290,7 @@
       registers_compared++;
       if (in_ready !== 1'b1)
         fail($sformatf("in_ready is %b 1 us after rst_n", in_ready));
+      reg_check(ADDR_ID, 16'h4254, "ID in the first frame after test mode");
     end
   endtask
 
@@ -1344,6 +1364,12 @@
     shadow_irq_mask = 16'h0041;
     reg_check(ADDR_IRQ_MASK, 16'h0041, "IRQ_MASK after a frame of 48 bits");
 
+    // spi_cs_n toggled while spi_sck is stopped
+    u_spi.select_only(20);
+    u_spi.select_only(400);
+    u_spi.select_only(3000);
+    reg_check(ADDR_IRQ_MASK, 16'h0041, "IRQ_MASK after frames without spi_sck");
+
     // interrupt status set by events and cleared by writing ones
     foreach (beats[i])
       beats[i] = 12'h000;
diff -ruN a/tb/bronzite_tb_spi.sv b/tb/bronzite_tb_spi.sv
--- a/tb/bronzite_tb_spi.sv
+++ b/tb/bronzite_tb_spi.sv
@@ -2,7 +2,10 @@
   output logic spi_sck,
   output logic spi_cs_n,
   output logic spi_mosi,
-  input  logic spi_miso
+  input  logic spi_miso,
+  input  logic spi_released,
+  input  logic test_mode,
+  input  logic sample_clk
 );
 
   int errors;
@@ -15,6 +18,12 @@
   int request_count;
   logic [15:0] reply;
 
+  // pin monitor state
+  realtime select_changed_ns;
+  bit level_known;
+  bit read_data;
+  int pin_samples;
+
   // spi_cs_n rises once at the start, so that a slave whose reset acts on that
   // edge leaves an unknown start state before the first frame
   initial begin
@@ -33,6 +42,10 @@
     request_bits = '0;
     request_count = 0;
     reply = '0;
+    select_changed_ns = 0.0;
+    level_known = 1'b0;
+    read_data = 1'b0;
+    pin_samples = 0;
   end
 
   function automatic void fail(input string text);
@@ -49,7 +62,7 @@
     forever begin
       wait (request);
       received = '0;
-      if (spi_miso !== 1'b0)
+      if (!spi_released)
         fail($sformatf("spi_miso is %b between frames", spi_miso));
 
       spi_cs_n = 1'b0;
@@ -61,10 +74,17 @@
           fail($sformatf("spi_miso is %b at rising edge %0d outside read data", spi_miso, i + 1));
         spi_sck = 1'b1;
         #50ns;
+        if (i == 23 && request_bits[47])
+          read_data = 1'b1;
         spi_sck = 1'b0;
+        if (i == 39)
+          fork
+            #10ns read_data = 1'b0;
+          join_none
       end
       #50ns;
       spi_cs_n = 1'b1;
+      read_data = 1'b0;
       spi_mosi = 1'b0;
       #150ns;
 
@@ -77,6 +97,35 @@
     end
   end
 
+  // spi_miso at every edge of sample_clk: released while spi_cs_n is high in func, driven while it is low and
+  // in test mode, and 0 in a frame outside read data. A sample is skipped within 7 ns of a change on spi_cs_n
+  // or test_mode, the time that the specification allows the pin to follow them. Levels are judged only after
+  // spi_cs_n has been high in func, since that alone resets the shift logic.
+  always @(spi_cs_n or test_mode)
+    select_changed_ns = $realtime / 1.0ns;
+
+  always @(posedge sample_clk) begin
+    if (test_mode === 1'b1)
+      level_known = 1'b0;
+    else if (spi_cs_n === 1'b1)
+      level_known = 1'b1;
+    if ($realtime / 1.0ns - select_changed_ns >= 7.0) begin
+      pin_samples++;
+      if (test_mode === 1'b1) begin
+        if (spi_released)
+          fail("spi_miso is released in test mode");
+      end else if (spi_cs_n === 1'b1) begin
+        if (!spi_released)
+          fail($sformatf("spi_miso is %b while spi_cs_n is high", spi_miso));
+      end else if (spi_released)
+        fail("spi_miso is released while spi_cs_n is low");
+      else if (level_known && read_data && $isunknown(spi_miso))
+        fail($sformatf("spi_miso is %b in read data", spi_miso));
+      else if (level_known && !read_data && spi_miso !== 1'b0)
+        fail($sformatf("spi_miso is %b in a frame outside read data", spi_miso));
+    end
+  end
+
   task automatic frame(input logic [47:0] bits, input int bit_count);
     wait (!busy);
     busy = 1'b1;
@@ -107,4 +156,16 @@
     frame({1'b1, addr, 8'h00, 16'h0000, 8'h00}, bit_count);
   endtask
 
+  // spi_cs_n low for low_ns with spi_sck stopped, then high for the 100 ns minimum between frames
+  task automatic select_only(input int low_ns);
+    wait (!busy);
+    busy = 1'b1;
+    spi_cs_n = 1'b0;
+    #(low_ns * 1ns);
+    spi_cs_n = 1'b1;
+    #100ns;
+    frames++;
+    busy = 1'b0;
+  endtask
+
 endmodule
