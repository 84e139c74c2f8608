diff -ruN a/formal/acq_hazard_props.sv b/formal/acq_hazard_props.sv
--- a/formal/acq_hazard_props.sv
+++ b/formal/acq_hazard_props.sv
@@ -15,7 +15,8 @@
   input logic       write_use_a,
   input logic       write_use_b,
   input logic [9:0] write_position_a,
-  input logic [9:0] write_position_b
+  input logic [9:0] write_position_b,
+  input logic       write_stall
 );
 
   logic       stall;
@@ -43,6 +44,7 @@
     .write_use_b        (write_use_b),
     .write_position_a   (write_position_a),
     .write_position_b   (write_position_b),
+    .write_stall        (write_stall),
     .stall              (stall),
     .issue              (issue),
     .read_select        (read_select),
@@ -103,9 +105,10 @@
   assign read_wanted = slot_valid && slot_reads;
   assign conflict = read_wanted && (record_hit != 7'd0);
 
-  // Measure, at the first cycle of a stall, how long the youngest matching
+  // Measure, at the first cycle of a match, how long the youngest matching
   // write still needs: a write of age k reaches port 0 after 7 - k more cycles,
-  // and the read may issue in the cycle after that.
+  // and the read may issue in the cycle after that. A code-spectrum write's
+  // stall is a free input, so it can fall anywhere in or after that span.
   logic [3:0] youngest_wait;
   logic [3:0] wait_left;
   logic       waiting;
@@ -134,15 +137,19 @@
       wait_left <= 4'd0;
       stall_run <= 4'd0;
     end else begin
-      if (stall && !waiting) begin
+      if (conflict && !waiting) begin
         waiting <= 1'b1;
         wait_left <= youngest_wait - 4'd1;
-      end else if (waiting && stall) begin
+      end else if (waiting && wait_left != 4'd0) begin
         wait_left <= wait_left - 4'd1;
       end else begin
         waiting <= 1'b0;
       end
-      stall_run <= stall ? stall_run + 4'd1 : 4'd0;
+      if (!stall) begin
+        stall_run <= 4'd0;
+      end else if (!write_stall && stall_run != 4'd15) begin
+        stall_run <= stall_run + 4'd1;
+      end
     end
   end
 
@@ -169,32 +176,43 @@
   // check the read selects and the stall in every cycle
   always_comb begin
     if (started && rst_n) begin
-      // a matching read deasserts all four selects in its own cycle
-      if (conflict) begin
+      // a matching read, or a code-spectrum write, deasserts all four selects in its own cycle
+      if (conflict || write_stall) begin
         assert (stall);
         assert (!issue);
         assert (read_select == 4'b0000);
       end
-      // no stall without a match
-      if (!conflict) begin
+      // no stall without either cause
+      if (!conflict && !write_stall) begin
         assert (!stall);
         assert (issue == slot_valid);
       end
-      // no read reaches a bank while a matching write is in flight
+      // no read reaches a bank while a matching write is in flight or the write stall holds it
       if (read_select != 4'b0000) begin
-        assert (read_wanted && (record_hit == 7'd0));
+        assert (read_wanted && (record_hit == 7'd0) && !write_stall);
         assert (read_select == read_banks);
       end
-      if (read_wanted && !conflict) begin
+      if (read_wanted && !conflict && !write_stall) begin
         assert (read_select == read_banks);
       end
       if (!read_wanted) begin
         assert (read_select == 4'b0000);
       end
-      // the held read issues in the cycle after the last matching write reaches port 0
-      if (waiting) begin
+      // the held read issues in the cycle after the last matching write reaches port 0,
+      // unless a code-spectrum write holds it once more
+      if (waiting && !write_stall) begin
         assert (stall == (wait_left != 4'd0));
       end
+      if (waiting && wait_left != 4'd0) begin
+        assert (stall);
+      end
+      // The held slot's matching writes age one step a cycle, which the count
+      // follows. This holds the induction, where the free write stall can
+      // otherwise start from a count that no trace reaches.
+      if (waiting) begin
+        assert (youngest_wait == wait_left);
+      end
+      // a run of stalls has at most 7 cycles without a code-spectrum write
       assert (stall_run <= 4'd7);
       // the write side never stalls: the entry of age 6 is what was issued 6 cycles ago
       assert (pending_use_a == record_use_a[6]);
@@ -227,6 +245,9 @@
     if (started && rst_n) begin
       cover ($past(stall) && issue && slot_reads);
       cover (stall_run == 4'd7);
+      cover (conflict && write_stall);
+      cover ($past(write_stall) && !$past(conflict) && issue && slot_reads);
+      cover ($past(conflict) && write_stall && !conflict && slot_reads);
     end
   end
 
