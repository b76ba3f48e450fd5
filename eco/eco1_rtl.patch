--- a/rtl/sram_256x32.sv	2026-12-26 06:18:06.125524712 +0000
+++ b/rtl/sram_256x32.sv	2026-12-26 06:18:06.347419545 +0000
@@ -20,6 +20,7 @@
   logic gated_clk;
   logic read_clk;
   logic read_pending;
+  logic read_enable;
   logic select_hold;
   logic macro_enable;
   logic [31:0] macro_data;
@@ -91,9 +92,14 @@
 
   // Register read data beside the pins on a clock gated by the read strobe, so that A_DOUT meets
   // the flop with no hold mux. The register keeps its reset value until the first read.
+  // In test_mode the macro is disabled and A_DOUT is unknown, so the enable is held low there and
+  // scan capture leaves the register with its shifted value. Shift still clocks it through the
+  // test enable.
+  assign read_enable = read_pending & ~test_mode;
+
   clock_gate u_read_gate (
     .clk(clk),
-    .enable(read_pending),
+    .enable(read_enable),
     .test_enable(scan_en),
     .gated_clk(read_clk)
   );
