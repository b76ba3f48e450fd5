--- a/rtl/lane_delay.sv	2026-12-26 17:10:31.085145788 +0000
+++ b/rtl/lane_delay.sv	2026-12-26 17:10:31.378928013 +0000
@@ -311,6 +311,7 @@
       .write_data(request_data[c]),
       .read_data(read_data[c]),
       .bist_select(bist_select),
+      .bist_owns_memory(mbist_owns_memory),
       .bist_read(bist_read),
       .bist_write(bist_write),
       .bist_address(bist_address),
--- a/rtl/sram_256x32.sv	2026-12-26 17:10:31.092803279 +0000
+++ b/rtl/sram_256x32.sv	2026-12-26 17:10:31.378494079 +0000
@@ -11,6 +11,7 @@
   input  logic [31:0] write_data,
   output logic [31:0] read_data,
   input  logic        bist_select,
+  input  logic        bist_owns_memory,
   input  logic        bist_read,
   input  logic        bist_write,
   input  logic [7:0]  bist_address,
@@ -37,10 +38,12 @@
     end
   end
 
-  // clock the macro and its output register only around accesses
+  // Clock the macro around its accesses, and through the memory test's hand-over of the SRAM.
+  // The engine owns the memory from two edges before the BIST select rises, so the macro's last
+  // edge before A_BIST_EN rises is an idle one even where the delay line's last access precedes it.
   clock_gate u_gate (
     .clk(clk),
-    .enable(read | write | read_pending | bist_select | select_hold),
+    .enable(read | write | read_pending | bist_select | select_hold | bist_owns_memory),
     .test_enable(scan_en),
     .gated_clk(gated_clk)
   );
