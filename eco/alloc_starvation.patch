--- a/rtl/top_alloc.sv
+++ b/rtl/top_alloc.sv
@@ -55,6 +55,8 @@
   // ------------------------------------------------------------------ tone pointers
   logic [ENGINES-1:0][BANKS-1:0] request;
   logic [ENGINES-1:0]            engine_enable;
+  logic [ENGINES-1:0]            starved;
+  logic                          any_starved;
 
   for (genvar e = 0; e < ENGINES; e++) begin : g_engine
     logic               slot_valid;
@@ -179,10 +181,28 @@
     assign engine_final[e]  = final_tone;
 
     // An engine reads only from its own slice, so masking the engine masks
-    // every request that it makes to a slice in capture.
-    assign engine_enable[e] = ~slice_active[slice];
+    // every request that it makes to a slice in capture. While an engine is
+    // starved, the engines that are not starved are masked as well.
+    logic       wants;
+    logic [1:0] loss;
+
+    assign wants            = point_valid & ~slice_active[slice];
+    assign starved[e]       = &loss;
+    assign engine_enable[e] = ~slice_active[slice] & (starved[e] | ~any_starved);
+
+    // consecutive lost cycles, saturating at 3
+    always_ff @(posedge clk) begin
+      if (!rst_n)
+        loss <= '0;
+      else if (wants & ~grant)
+        loss <= {loss[1] | loss[0], loss[1] | ~loss[0]};
+      else
+        loss <= '0;
+    end
   end
 
+  assign any_starved = |starved;
+
   // ------------------------------------------------------------------ bank arbiters
   for (genvar b = 0; b < BANKS; b++) begin : g_bank
     logic [ENGINES-1:0] requests;
