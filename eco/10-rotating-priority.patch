--- a/rtl/ocs_issue.sv
+++ b/rtl/ocs_issue.sv
@@ -45,10 +45,17 @@
     return (first - second <= 2) && (second - first <= 2);
   endfunction
 
+  // Lane first comes ahead of lane second in the order that starts at the pointer.
+  function automatic logic ahead(logic [1:0] first, logic [1:0] second, logic [1:0] pointer);
+    return (first - pointer) < (second - pointer);
+  endfunction
+
   // GRANTS
   logic [3:0]      candidate;
   logic [3:0]      eligible;
   logic [3:0][1:0] bank;
+  logic [1:0]      priority_pointer;  // first lane of the conflict order
+  logic [3:0]      contested;         // granted over another eligible lane
 
   always_comb begin
     for (int s = 0; s < 4; s++) begin
@@ -67,11 +74,38 @@
 
     for (int s = 0; s < 4; s++) begin
       grant[s] = eligible[s];
-      for (int r = 0; r < s; r++) begin
-        if (lanes_meet(r, s) && eligible[r] && (bank[r] == bank[s])) begin
-          grant[s] = 1'b0;
+      contested[s] = 1'b0;
+      for (int r = 0; r < 4; r++) begin
+        if ((r != s) && lanes_meet(r, s) && eligible[r] && (bank[r] == bank[s])) begin
+          if (ahead(2'(r), 2'(s), priority_pointer)) begin
+            grant[s] = 1'b0;
+          end else begin
+            contested[s] = 1'b1;
+          end
         end
       end
+      contested[s] = contested[s] && grant[s];
+    end
+  end
+
+  // PRIORITY POINTER
+  // Outside the loop the pointer is held at 0, so every event starts with lane 0 first.
+  logic [1:0] pointer_next;
+
+  always_comb begin
+    pointer_next = priority_pointer;
+    for (int step = 3; step >= 0; step--) begin
+      if (contested[2'(priority_pointer + 2'(step))]) begin
+        pointer_next = 2'(priority_pointer + 2'(step) + 2'd1);
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset_active || !issue_enable) begin
+      priority_pointer <= '0;
+    end else begin
+      priority_pointer <= pointer_next;
     end
   end
 
