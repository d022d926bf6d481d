diff -ru a/rtl/drp_slice.sv b/rtl/drp_slice.sv
--- a/rtl/drp_slice.sv
+++ b/rtl/drp_slice.sv
@@ -136,11 +136,16 @@
     end
 
 `ifndef SYNTHESIS
-    // A random start state means nothing until the first reset, so the check waits for one.
+    // A random start state means nothing until the first full reset. From its own random start the
+    // top's reset synchronizer can give up to three cycles of reset before the port's reset reaches
+    // it (B0 sign-off's gate-level run from a random start), and every reset lasts at least eight
+    // cycles, so the checks wait for four cycles of reset in a row.
+    logic [2:0] reset_run = 3'd0;
     logic checks_armed = 1'b0;
 
     always_ff @(posedge core_clk) begin
-      if (rst) begin
+      reset_run <= !rst ? 3'd0 : (reset_run == 3'd4 ? 3'd4 : reset_run + 3'd1);
+      if (rst && reset_run >= 3'd3) begin
         checks_armed <= 1'b1;
       end
     end
diff -ru a/rtl/drp_slice_fifo.sv b/rtl/drp_slice_fifo.sv
--- a/rtl/drp_slice_fifo.sv
+++ b/rtl/drp_slice_fifo.sv
@@ -102,11 +102,16 @@
 
   // CHECKS
 `ifndef SYNTHESIS
-  // A random start state means nothing until the first reset, so the checks wait for one.
+  // A random start state means nothing until the first full reset. From its own random start the
+  // top's reset synchronizer can give up to three cycles of reset before the port's reset reaches
+  // it (B0 sign-off's gate-level run from a random start), and every reset lasts at least eight
+  // cycles, so the checks wait for four cycles of reset in a row.
+  logic [2:0] reset_run = 3'd0;
   logic checks_armed = 1'b0;
 
   always_ff @(posedge clk) begin
-    if (rst) begin
+    reset_run <= !rst ? 3'd0 : (reset_run == 3'd4 ? 3'd4 : reset_run + 3'd1);
+    if (rst && reset_run >= 3'd3) begin
       checks_armed <= 1'b1;
     end
   end
diff -ru a/rtl/drp_slice_window.sv b/rtl/drp_slice_window.sv
--- a/rtl/drp_slice_window.sv
+++ b/rtl/drp_slice_window.sv
@@ -179,11 +179,16 @@
 
   // CHECKS
 `ifndef SYNTHESIS
-  // A random start state means nothing until the first reset, so the checks wait for one.
+  // A random start state means nothing until the first full reset. From its own random start the
+  // top's reset synchronizer can give up to three cycles of reset before the port's reset reaches
+  // it (B0 sign-off's gate-level run from a random start), and every reset lasts at least eight
+  // cycles, so the checks wait for four cycles of reset in a row.
+  logic [2:0] reset_run = 3'd0;
   logic checks_armed = 1'b0;
 
   always_ff @(posedge clk) begin
-    if (rst) begin
+    reset_run <= !rst ? 3'd0 : (reset_run == 3'd4 ? 3'd4 : reset_run + 3'd1);
+    if (rst && reset_run >= 3'd3) begin
       checks_armed <= 1'b1;
     end
   end
diff -ru a/rtl/drp_switch_lane.sv b/rtl/drp_switch_lane.sv
--- a/rtl/drp_switch_lane.sv
+++ b/rtl/drp_switch_lane.sv
@@ -200,11 +200,16 @@
 
   // CHECKS
 `ifndef SYNTHESIS
-  // A random start state means nothing until the first reset, so the check waits for one.
+  // A random start state means nothing until the first full reset. From its own random start the
+  // top's reset synchronizer can give up to three cycles of reset before the port's reset reaches
+  // it (B0 sign-off's gate-level run from a random start), and every reset lasts at least eight
+  // cycles, so the checks wait for four cycles of reset in a row.
+  logic [2:0] reset_run = 3'd0;
   logic checks_armed = 1'b0;
 
   always_ff @(posedge clk) begin
-    if (rst) begin
+    reset_run <= !rst ? 3'd0 : (reset_run == 3'd4 ? 3'd4 : reset_run + 3'd1);
+    if (rst && reset_run >= 3'd3) begin
       checks_armed <= 1'b1;
     end
   end
