--- a/rtl/shire_tf.v
+++ b/rtl/shire_tf.v
@@ -279,12 +279,13 @@
             );
 
             tf_sram u_sram (
-                .clk   (tex_clk),
-                .ce    (sram_ce),
-                .we    (sram_we),
-                .addr  (sram_address),
-                .wdata (sram_wdata),
-                .rdata (sram_rdata)
+                .clk         (tex_clk),
+                .test_enable (scan_en),
+                .ce          (sram_ce),
+                .we          (sram_we),
+                .addr        (sram_address),
+                .wdata       (sram_wdata),
+                .rdata       (sram_rdata)
             );
         end
     endgenerate
--- a/rtl/tf_sram.v
+++ b/rtl/tf_sram.v
@@ -5,6 +5,7 @@
 
 module tf_sram (
     input         clk,
+    input         test_enable,
     input         ce,
     input         we,
     input  [7:0]  addr,
@@ -12,8 +13,18 @@
     output [63:0] rdata
 );
 
+    // Clocked only on access edges, and on every edge in scan shift
+    wire macro_clk;
+
+    tf_clock_gate clock_gate (
+        .clk         (clk),
+        .enable      (ce),
+        .test_enable (test_enable),
+        .gated_clk   (macro_clk)
+    );
+
     fakeram_256x64 macro (
-        .clk     (clk),
+        .clk     (macro_clk),
         .ce_in   (ce),
         .we_in   (we),
         .addr_in (addr),
