diff -ruN a/rtl/acq_hazard.sv b/rtl/acq_hazard.sv
--- a/rtl/acq_hazard.sv
+++ b/rtl/acq_hazard.sv
@@ -17,6 +17,7 @@
   input  logic       write_use_b,
   input  logic [9:0] write_position_a,
   input  logic [9:0] write_position_b,
+  input  logic       write_stall,
 
   output logic       stall,
   output logic       issue,
@@ -57,10 +58,10 @@
   assign conflict = |entry_match;
   assign read_wanted = slot_valid & slot_reads;
 
-  // stall in the same cycle, with all four read selects low
-  assign stall = read_wanted & conflict;
+  // stall in the same cycle, with all four read selects low, for a conflict or a code-spectrum write
+  assign stall = (read_wanted & conflict) | write_stall;
   assign issue = slot_valid & ~stall;
-  assign read_select = (read_wanted & ~conflict) ? read_banks : 4'b0000;
+  assign read_select = (read_wanted & ~conflict & ~write_stall) ? read_banks : 4'b0000;
 
   // age the writes, with a bubble for a stalled slot
   always_ff @(posedge clk or negedge rst_n) begin
diff -ruN a/rtl/acq_registers.sv b/rtl/acq_registers.sv
--- a/rtl/acq_registers.sv
+++ b/rtl/acq_registers.sv
@@ -27,6 +27,7 @@
   input  logic        code_changed_pending,
   output logic        irq_level,
   output logic        code_write_event,
+  output logic [1:0]  spectrum_write,
 
   output logic        chip_wr_en,
   output logic [4:0]  chip_wr_index,
@@ -112,9 +113,10 @@
   assign hit_twiddle = (req_addr[15:10] == 6'b0000_01);
   assign hit_spectrum = (req_addr[15:12] == 4'b0001);
 
-  // refuse what the running window owns
+  // Refuse what the running window owns. A code-spectrum write goes through, and the engine
+  // stalls for it when the product pass reads the same macro.
   assign window_running = engine_busy | window_ready;
-  assign refused = window_running & (hit_twiddle | hit_spectrum | (hit_chips & req_write));
+  assign refused = window_running & (hit_twiddle | (hit_spectrum & ~req_write) | (hit_chips & req_write));
   assign access_error = ~aligned | ~(hit_register | hit_chips | hit_twiddle | hit_spectrum) | refused;
 
   assign write_register = req & req_write & ~access_error;
@@ -170,7 +172,7 @@
   always_comb begin
     register_rdata = 32'd0;
     if (hit_id) begin
-      register_rdata = {16'hAC01, WIDTH_CODE, 8'h01};
+      register_rdata = {16'hAC01, WIDTH_CODE, 8'h02};
     end
     if (hit_control) begin
       register_rdata[0] = enable;
@@ -213,6 +215,10 @@
     end
   end
 
+  // tell the sequencer which macro a write claims in the next cycle
+  assign spectrum_write[0] = memory_access & hit_spectrum & req_write & ~req_addr[11];
+  assign spectrum_write[1] = memory_access & hit_spectrum & req_write & req_addr[11];
+
   assign engine_spectrum0 = eng_cs_en & ~eng_cs_addr[9];
   assign engine_spectrum1 = eng_cs_en & eng_cs_addr[9];
 
diff -ruN a/rtl/acq_sequencer.sv b/rtl/acq_sequencer.sv
--- a/rtl/acq_sequencer.sv
+++ b/rtl/acq_sequencer.sv
@@ -28,6 +28,11 @@
   output logic [63:0]                 word_a,
   output logic [63:0]                 word_b,
 
+  input  logic [1:0]                  spectrum_write,
+  input  logic                        eng_cs_en,
+  input  logic                        spectrum_upper,
+  output logic                        write_stall,
+
   output logic                        datapath_enable,
   output logic                        despread_enable,
   output logic                        peak_enable
@@ -59,6 +64,8 @@
 
   logic [9:0] reversed_position;
 
+  logic [1:0] spectrum_claim;
+
   // count the cycles from the last issue of a pass to its decision
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -123,6 +130,19 @@
     end
   end
 
+  // Register which macro a code-spectrum write claims, at the same edge as the port-0 claim
+  // itself, and stall the product slot that reads that macro. Only this compare stands between
+  // the flops and the stall, which has one period across the cluster.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      spectrum_claim <= 2'b00;
+    end else begin
+      spectrum_claim <= spectrum_write;
+    end
+  end
+
+  assign write_stall = eng_cs_en & (spectrum_upper ? spectrum_claim[1] : spectrum_claim[0]);
+
   assign code_phase = reversed_position;
 
   assign datapath_enable = engine_busy;
diff -ruN a/rtl/dolomite_acq.sv b/rtl/dolomite_acq.sv
--- a/rtl/dolomite_acq.sv
+++ b/rtl/dolomite_acq.sv
@@ -88,6 +88,8 @@
   logic [7:0]  threshold;
   logic        irq_level;
   logic        code_write_event;
+  logic [1:0]  spectrum_write;
+  logic        write_stall;
   logic        result_event;
   logic        drop_event;
   logic [3:0]  queue_words;
@@ -308,6 +310,7 @@
     .code_changed_pending (code_changed_pending),
     .irq_level            (irq_level),
     .code_write_event     (code_write_event),
+    .spectrum_write       (spectrum_write),
     .chip_wr_en           (chip_wr_en),
     .chip_wr_index        (chip_wr_index),
     .chip_wr_data         (chip_wr_data),
@@ -539,6 +542,10 @@
     .push                 (push),
     .word_a               (word_a),
     .word_b               (word_b),
+    .spectrum_write       (spectrum_write),
+    .eng_cs_en            (eng_cs_en),
+    .spectrum_upper       (spectrum_upper),
+    .write_stall          (write_stall),
     .datapath_enable      (datapath_enable),
     .despread_enable      (despread_enable),
     .peak_enable          (peak_enable)
@@ -635,6 +642,7 @@
     .write_use_b        (write_use_b),
     .write_position_a   (write_position_a),
     .write_position_b   (write_position_b),
+    .write_stall        (write_stall),
     .stall              (stall),
     .issue              (issue),
     .read_select        (read_select),
