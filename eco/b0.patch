B0 stepping: the scheduler keeps the current subgraph while it stays ready, and a sticky drop flag is read and cleared through status beat 6 bit 12.
--- a/rtl/scheduler.sv
+++ b/rtl/scheduler.sv
@@ -1,6 +1,7 @@
 // Subgraph scheduler. Bank status and column credits pass one mid-strip
-// register, then the ready vector register, and the lowest-numbered ready
-// subgraph is granted when every column has credit and the previous grant's
+// register, then the ready vector register. The current subgraph is granted
+// again while it stays ready, else the lowest-numbered ready one, when every
+// column has credit and the previous grant's
 // reservations have had time to come back as bank status. The grant leaves
 // the grant register and passes one more register per column, so every
 // column sees it at the same time.
@@ -111,9 +112,9 @@
     end
   end
 
-  // The pick is registered beside the ready vector, so the choice of ID is a
-  // flop that the B0 rule can reach with a few gates in front of its D pins.
+  // The current subgraph keeps the array while it stays ready.
   logic [2:0] lowest_next;
+  logic [2:0] pick_next;
   logic [2:0] pick_id;
 
   always_comb begin
@@ -125,13 +126,15 @@
     end
   end
 
+  assign pick_next = ready_next[current_id] ? current_id : lowest_next;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       ready   <= '0;
       pick_id <= 3'd0;
     end else begin
       ready   <= ready_next;
-      pick_id <= lowest_next;
+      pick_id <= pick_next;
     end
   end
 
--- a/rtl/out_engine.sv
+++ b/rtl/out_engine.sv
@@ -301,6 +301,17 @@
     end
   end
 
+  // sticky drop flag, cleared as beat 6 reads it
+  logic sticky;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      sticky <= 1'b0;
+    end else begin
+      sticky <= (sticky & ~status_read) | drop_any;
+    end
+  end
+
   logic [63:0] status_word;
 
   always_comb begin
@@ -323,7 +334,7 @@
         status_word = {busy_count, op_count};
       end
       default: begin
-        status_word = {32'd0, drop_count, 3'd0, 1'b0, running, current_id, ready};
+        status_word = {32'd0, drop_count, 3'd0, sticky, running, current_id, ready};
       end
     endcase
   end
