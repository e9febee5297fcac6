--- a/rtl/top_alloc.sv
+++ b/rtl/top_alloc.sv
@@ -70,6 +70,11 @@
   // ------------------------------------------------------------------ tone pointers
   logic [ENGINES-1:0][BANKS-1:0] request;
   logic [ENGINES-1:0]            engine_enable;
+  // The starved flags and their OR are kept as nets of their own, so that
+  // synthesis maps them in this order behind the grant: the flag, the OR,
+  // and the mask gate at each register.
+  (* keep *) logic [ENGINES-1:0] starved_next;
+  (* keep *) logic               any_starved_next;
 
   for (genvar e = 0; e < ENGINES; e++) begin : g_engine
     logic               slot_valid;
@@ -197,18 +202,42 @@
     // every request that it makes to a slice in capture. The mask is a
     // register of its own, taken for the slice of the next cycle, so that
     // the capture flags reach the arbiters from beside each pointer.
-    logic enable_next;
+    // While any engine is starved, the mask also holds back every engine
+    // that is not.
+    logic       enable_next;
+    (* keep *) logic enable_base;
+    logic [1:0] loss;
+    logic [1:0] loss_next;
 
     assign enable_next = ~active_near[start ? slot_id[4:3] : slice];
 
+    // The base revision's next state of the mask register, reset included,
+    // is kept as a net of its own, so that the ECO reuses the base gates
+    // that form it and adds the mask term behind them.
+    assign enable_base = rst_n & enable_next;
+
+    // consecutive losses, saturating at 3, kept while the engine is masked
+    assign loss_next = grant ? 2'b00 :
+                       (point_valid & engine_enable[e]) ? {loss[1] | loss[0], loss[1] | ~loss[0]} : loss;
+
+    // Starved is a third or later loss in this cycle.  The test reads the
+    // grant through one gate and the capture mask only at the register, to
+    // keep the allocator loop short.
+    assign starved_next[e] = point_valid & engine_enable[e] & loss[1] & ~grant;
+
     always_ff @(posedge clk) begin
-      if (!rst_n)
+      if (!rst_n) begin
+        loss             <= '0;
         engine_enable[e] <= 1'b0;
-      else
-        engine_enable[e] <= enable_next;
+      end else begin
+        loss             <= loss_next;
+        engine_enable[e] <= enable_base & (starved_next[e] | ~any_starved_next);
+      end
     end
   end
 
+  assign any_starved_next = |starved_next;
+
   // ------------------------------------------------------------------ bank arbiters
   for (genvar b = 0; b < BANKS; b++) begin : g_bank
     logic [ENGINES-1:0] requests;
