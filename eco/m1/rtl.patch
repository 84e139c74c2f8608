diff -ruN a/rtl/acq_registers.sv b/rtl/acq_registers.sv
--- a/rtl/acq_registers.sv
+++ b/rtl/acq_registers.sv
@@ -22,6 +22,7 @@
 
   input  logic        result_event,
   input  logic        drop_event,
+  input  logic        detected_event,
   input  logic        overrun_event,
   input  logic [3:0]  queue_words,
   input  logic        code_changed_pending,
@@ -60,6 +61,7 @@
 );
 
   localparam logic [7:0] WIDTH_CODE = 8'(BUTTERFLY_WIDTH);
+  localparam logic [3:0] STEPPING = 4'd1;
 
   logic        aligned;
   logic        hit_id;
@@ -80,9 +82,9 @@
   logic        memory_read;
   logic [31:0] register_rdata;
 
-  logic [2:0]  irq_enable;
-  logic [2:0]  irq_status;
-  logic [2:0]  irq_clear;
+  logic [3:0]  irq_enable;
+  logic [3:0]  irq_status;
+  logic [3:0]  irq_clear;
 
   logic        host_twiddle;
   logic        host_spectrum0;
@@ -126,7 +128,7 @@
     if (!rst_n) begin
       enable <= 1'b0;
       threshold <= 8'h40;
-      irq_enable <= 3'd0;
+      irq_enable <= 4'd0;
     end else begin
       if (write_register & hit_control) begin
         enable <= req_wdata[0];
@@ -135,20 +137,20 @@
         threshold <= req_wdata[7:0];
       end
       if (write_register & hit_irq_enable) begin
-        irq_enable <= req_wdata[2:0];
+        irq_enable <= req_wdata[3:0];
       end
     end
   end
 
   // collect interrupt events, cleared by writing ones
-  assign irq_clear = (write_register & hit_irq_status) ? req_wdata[2:0] : 3'd0;
+  assign irq_clear = (write_register & hit_irq_status) ? req_wdata[3:0] : 4'd0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      irq_status <= 3'd0;
+      irq_status <= 4'd0;
       irq_level <= 1'b0;
     end else begin
-      irq_status <= (irq_status & ~irq_clear) | {drop_event, overrun_event, result_event};
+      irq_status <= (irq_status & ~irq_clear) | {detected_event, drop_event, overrun_event, result_event};
       irq_level <= |(irq_status & irq_enable);
     end
   end
@@ -186,10 +188,13 @@
       register_rdata[23:16] = window_count;
     end
     if (hit_irq_enable) begin
-      register_rdata[2:0] = irq_enable;
+      register_rdata[3:0] = irq_enable;
     end
     if (hit_irq_status) begin
-      register_rdata[2:0] = irq_status;
+      register_rdata[3:0] = irq_status;
+    end
+    if (hit_id) begin
+      register_rdata[7:4] = STEPPING;
     end
     if (hit_chips) begin
       register_rdata = chip_rd_data;
diff -ruN a/rtl/acq_result.sv b/rtl/acq_result.sv
--- a/rtl/acq_result.sv
+++ b/rtl/acq_result.sv
@@ -13,6 +13,7 @@
   input  logic        res_ready,
   output logic        result_event,
   output logic        drop_event,
+  output logic        detected_event,
   output logic [3:0]  queue_words,
   output logic        code_changed_pending
 );
@@ -35,6 +36,7 @@
   assign room = (queue_words <= 4'd6);
   assign result_event = push & room;
   assign drop_event = push & ~room;
+  assign detected_event = result_event & word_a[53];
 
   // merge the sticky flags into word A
   always_comb begin
diff -ruN a/rtl/dolomite_acq.sv b/rtl/dolomite_acq.sv
--- a/rtl/dolomite_acq.sv
+++ b/rtl/dolomite_acq.sv
@@ -92,6 +92,7 @@
   logic        drop_event;
   logic [3:0]  queue_words;
   logic        code_changed_pending;
+  logic        detected_event;
   logic        chip_wr_en;
   logic [4:0]  chip_wr_index;
   logic [31:0] chip_wr_data;
@@ -303,6 +304,7 @@
     .threshold            (threshold),
     .result_event         (result_event),
     .drop_event           (drop_event),
+    .detected_event       (detected_event),
     .overrun_event        (overrun),
     .queue_words          (queue_words),
     .code_changed_pending (code_changed_pending),
@@ -393,6 +395,7 @@
     .res_ready            (res_ready),
     .result_event         (result_event),
     .drop_event           (drop_event),
+    .detected_event       (detected_event),
     .queue_words          (queue_words),
     .code_changed_pending (code_changed_pending)
   );
