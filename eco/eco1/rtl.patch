diff -ruN a/rtl/chip/bronzite_chip.sv b/rtl/chip/bronzite_chip.sv
--- a/rtl/chip/bronzite_chip.sv
+++ b/rtl/chip/bronzite_chip.sv
@@ -19,7 +19,7 @@
     input  logic       spi_sck,
     input  logic       spi_cs_n,
     input  logic       spi_mosi,
-    output logic       spi_miso,
+    output wire        spi_miso,
     output logic       irq,
 
     input  logic       scan_en,
@@ -46,6 +46,7 @@
     logic       pad_spi_cs_n;
     logic       pad_spi_mosi;
     logic       pad_spi_miso;
+    logic       pad_spi_miso_enable;
     logic       pad_irq;
     logic       pad_scan_en;
     logic       pad_test_mode;
@@ -101,7 +102,9 @@
     bronzite_pad_in u_pad_spi_sck (.pad(spi_sck), .core(pad_spi_sck));
     bronzite_pad_in u_pad_spi_cs_n (.pad(spi_cs_n), .core(pad_spi_cs_n));
     bronzite_pad_in u_pad_spi_mosi (.pad(spi_mosi), .core(pad_spi_mosi));
-    bronzite_pad_out_fast u_pad_spi_miso (.core(pad_spi_miso), .pad(spi_miso));
+    // spi_miso is driven only inside a frame, so that other slaves can share the line, and always in test mode
+    assign pad_spi_miso_enable = pad_test_mode | ~pad_spi_cs_n;
+    bronzite_pad_tri_out u_pad_spi_miso (.core(pad_spi_miso), .enable(pad_spi_miso_enable), .pad(spi_miso));
     bronzite_pad_in u_pad_rst_n (.pad(rst_n), .core(pad_rst_n));
     bronzite_pad_out_fast u_pad_irq (.core(pad_irq), .pad(irq));
     bronzite_pad_in u_pad_if_clk (.pad(if_clk), .core(pad_if_clk));
diff -ruN a/rtl/common/bronzite_pad_tri_out.sv b/rtl/common/bronzite_pad_tri_out.sv
--- a/rtl/common/bronzite_pad_tri_out.sv
+++ b/rtl/common/bronzite_pad_tri_out.sv
@@ -0,0 +1,13 @@
+module bronzite_pad_tri_out (
+    input  logic core,
+    input  logic enable,
+    output wire  pad
+);
+
+    sg13g2_IOPadTriOut16mA u_cell (
+        .c2p    (core),
+        .c2p_en (enable),
+        .pad    (pad)
+    );
+
+endmodule
