--- a/rtl/bermuda_l1d.sv
+++ b/rtl/bermuda_l1d.sv
@@ -389,6 +389,8 @@
   );
 
   l1d_way_select u_way_select (
+    .clk              (clk),
+    .rst_n            (core_rst_n),
     .row0             (read0_row),
     .row1             (read1_row),
     .valid0           (u0_valid),
--- a/rtl/l1d_way_select.sv
+++ b/rtl/l1d_way_select.sv
@@ -1,5 +1,8 @@
 // Microtag compare, load port arbitration and macro enables of the U stage.
 module l1d_way_select (
+  input  logic            clk,
+  input  logic            rst_n,
+
   // LOAD PORTS
   input  logic [7:0][8:0] row0,
   input  logic [7:0][8:0] row1,
@@ -46,9 +49,22 @@
   assign match1 = |hit1;
 
   // PORT ARBITRATION
-  // Port 0 keeps a way that both ports predict, even when an engine holds it.
-  assign grant0 = hit0 & ~busy;
-  assign grant1 = hit1 & ~busy & ~hit0;
+  // The port without priority loses a way that both ports predict, even when an engine holds it.
+  logic       port1_first;                   // port 1 wins the next conflict
+  logic [7:0] contested;
+
+  assign contested = hit0 & hit1 & ~busy;
+  assign grant0 = hit0 & ~busy & ~(hit1 & {8{port1_first}});
+  assign grant1 = hit1 & ~busy & ~(hit0 & {8{~port1_first}});
+
+  // Written as a toggle, not an enable, so that no clock gate is inferred for it.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      port1_first <= 1'b0;
+    end else begin
+      port1_first <= port1_first ^ |contested;
+    end
+  end
 
   // MACRO ENABLES AND ADDRESSES
   // The fallback tag address depends on registers only, so it settles while the microtags are read.
