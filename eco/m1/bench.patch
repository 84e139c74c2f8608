diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -65,4 +65,4 @@
-      "+test=registers",
-      "+test=nodetect",
-      "+test=backpressure",
-      "+test=overrun",
+      "+test=registers,m1_registers,m1_core_reset",
+      "+test=nodetect,m1_detected",
+      "+test=backpressure,m1_dropped",
+      "+test=overrun,m1_clear_race",
diff -ruN a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -11,6 +11,9 @@
 
 # The runs are the bench entry of design.json, one line each
 BENCH_RUNS = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'
+
+# The stepping's tests, included by the bench
+BENCH_DEPENDS += tb/dolomite_acq_m1_tests.svh
 
 # Run every entry and pass only if each run's last line is BENCH PASS. The simulator's own closing
 # report lines, which match the third argument, are skipped.
diff -ruN a/tb/dolomite_acq_tb.sv b/tb/dolomite_acq_tb.sv
--- a/tb/dolomite_acq_tb.sv
+++ b/tb/dolomite_acq_tb.sv
@@ -18,6 +18,7 @@
   localparam int IRQ_RESULT  = 1;
   localparam int IRQ_OVERRUN = 2;
   localparam int IRQ_DROPPED = 4;
+  localparam int IRQ_DETECTED = 8;
 
   localparam logic [1:0] IDLE   = 2'b00;
   localparam logic [1:0] BUSY   = 2'b01;
@@ -428,8 +429,8 @@
   // Register and memory model
   logic        control_model;
   logic [7:0]  threshold_model;
-  logic [2:0]  irq_enable_model;
-  logic [2:0]  irq_status_model;
+  logic [3:0]  irq_enable_model;
+  logic [3:0]  irq_status_model;
   logic [31:0] chips_model [32];
   logic [31:0] twiddle_model [256];
   logic [31:0] spectrum_model [1024];
@@ -461,6 +462,7 @@
   int          largest_cycles = 0;
   bit          check_case_flags = 1'b0;
   longint      valid_since = 0;
+  realtime     take_time = 0.0;
   bit          link_last_valid = 1'b0;
   bit          link_last_taken = 1'b0;
 
@@ -469,8 +471,8 @@
     last_core_reset_cycle = core_cycle;
     control_model = 1'b0;
     threshold_model = 8'h40;
-    irq_enable_model = 3'b000;
-    irq_status_model = 3'b000;
+    irq_enable_model = 4'b0000;
+    irq_status_model = 4'b0000;
     foreach (chips_model[i])
       chips_model[i] = 32'h0;
     foreach (flag_first[i]) begin
@@ -526,8 +528,10 @@
     end else begin
       if (res_valid === 1'b1 && (!link_last_valid || link_last_taken))
         valid_since = core_cycle;
-      if (res_valid === 1'b1 && res_ready === 1'b1)
+      if (res_valid === 1'b1 && res_ready === 1'b1) begin
         take_word(res_data);
+        take_time = $realtime;
+      end
       link_last_valid = res_valid === 1'b1;
       link_last_taken = res_valid === 1'b1 && res_ready === 1'b1;
     end
@@ -586,3 +590,5 @@
 
-    outstanding = expected_words.size();
+    // Count a word taken at this very edge as still in the link, as the design counts its free words
+    // before any word leaves
+    outstanding = expected_words.size() + int'(take_time == $realtime);
     queued = outstanding > 0 ? outstanding - 1 : 0;
@@ -616,6 +622,8 @@
     word_a[51] = flags[1];
     word_a[50] = flags[2];
     irq_status_model |= IRQ_RESULT;
+    if (word_a[53])
+      irq_status_model |= IRQ_DETECTED;
     results_delivered++;
     expected_words.push_back(word_a);
     expected_start.push_back(outstanding == 0 ? start : -1);
@@ -905,9 +913,9 @@
       else if (addr == ADDR_THRESHOLD)
         threshold_model = op.wdata[7:0];
       else if (addr == ADDR_IRQ_ENABLE)
-        irq_enable_model = op.wdata[2:0];
+        irq_enable_model = op.wdata[3:0];
       else if (addr == ADDR_IRQ_STATUS)
-        irq_status_model &= ~op.wdata[2:0];
+        irq_status_model &= ~op.wdata[3:0];
       else if (addr >= ADDR_CHIPS && addr < ADDR_CHIPS + 16'h80)
         chips_model[(addr - ADDR_CHIPS) >> 2] = op.wdata;
       else if (addr >= ADDR_TWIDDLE && addr < ADDR_TWIDDLE + 16'h400)
@@ -929,7 +937,7 @@
       end else if (addr == ADDR_THRESHOLD) begin
         expected = {24'h0, threshold_model};
       end else if (addr == ADDR_IRQ_ENABLE) begin
-        expected = {29'h0, irq_enable_model};
+        expected = {28'h0, irq_enable_model};
       end else if (addr >= ADDR_CHIPS && addr < ADDR_CHIPS + 16'h80) begin
         expected = chips_model[(addr - ADDR_CHIPS) >> 2];
       end else if (addr >= ADDR_TWIDDLE && addr < ADDR_TWIDDLE + 16'h400) begin
@@ -983,6 +991,6 @@
         if (data_index >= 0) begin
-          bus_rdata.push_back(bus_read_data);
+          bus_rdata.push_back(base_identity(bus_ops[data_index], bus_read_data, bus_resp !== 1'b0));
           bus_error.push_back(bus_resp !== 1'b0);
           bus_done_time.push_back($realtime);
-          bus_account(bus_ops[data_index], bus_read_data, bus_resp !== 1'b0);
+          bus_account(bus_ops[data_index], bus_rdata[bus_rdata.size() - 1], bus_resp !== 1'b0);
         end
@@ -1241,8 +1249,8 @@
     logic [31:0] data;
     repeat (8) @(posedge clk_fabric);
     read_ok(ADDR_IRQ_STATUS, data);
-    if (data[2:0] !== irq_status_model)
-      fault($sformatf("%s: IRQ_STATUS %b, expected %b", what, data[2:0], irq_status_model));
+    if (data[3:0] !== irq_status_model)
+      fault($sformatf("%s: IRQ_STATUS %b, expected %b", what, data[3:0], irq_status_model));
     repeat (8) @(posedge clk_fabric);
     if (irq !== |(irq_status_model & irq_enable_model))
       fault($sformatf("%s: irq %b, expected %b", what, irq, |(irq_status_model & irq_enable_model)));
@@ -1276,7 +1284,7 @@
   endtask
 
   // Write the tables, THRESHOLD and IRQ_ENABLE, then enable
-  task automatic bring_up(logic [2:0] irq_enable);
+  task automatic bring_up(logic [3:0] irq_enable);
     program_tables();
     write_ok(ADDR_THRESHOLD, case_setup[0][1]);
     write_ok(ADDR_IRQ_ENABLE, irq_enable);
@@ -1310,10 +1318,13 @@
     finish_run();
   end
 
+  `include "dolomite_acq_m1_tests.svh"
+
   // Main sequence
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    take_stepping_tests();
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     random_state = random_state ^ (seed * 32'h01000193);
@@ -1342,4 +1353,5 @@
-    finish_run();
-  end
-
-endmodule
+    run_stepping_tests();
+    finish_run();
+  end
+
+endmodule
diff -ruN a/tb/dolomite_acq_tests.svh b/tb/dolomite_acq_tests.svh
--- a/tb/dolomite_acq_tests.svh
+++ b/tb/dolomite_acq_tests.svh
@@ -8,12 +8,12 @@
       @(posedge clk_fabric);
       if (irq === 1'b1) begin
         read_ok(ADDR_IRQ_STATUS, status);
-        if (status[2:0] !== irq_status_model)
-          fault($sformatf("IRQ_STATUS %b, expected %b", status[2:0], irq_status_model));
+        if (status[3:0] !== irq_status_model)
+          fault($sformatf("IRQ_STATUS %b, expected %b", status[3:0], irq_status_model));
         check_status(1'b0, 0, "after a result");
         write_ok(ADDR_IRQ_STATUS, status);
         repeat (8) @(posedge clk_fabric);
-        if (irq !== 1'b0 && irq_status_model == 3'b000)
+        if (irq !== 1'b0 && irq_status_model == 4'b0000)
           fault("irq still high after IRQ_STATUS was cleared");
         served++;
       end
@@ -845,7 +845,7 @@
   endtask
 
   // Set the registers again after a core reset
-  task automatic restore_after_core_reset(logic [2:0] irq_enable);
+  task automatic restore_after_core_reset(logic [3:0] irq_enable);
     stream_abort = 1'b0;
     read_ok(ADDR_CONTROL, data_scratch);
     read_ok(ADDR_THRESHOLD, data_scratch);
diff -ruN a/tb/dolomite_acq_m1_tests.svh b/tb/dolomite_acq_m1_tests.svh
--- a/tb/dolomite_acq_m1_tests.svh
+++ b/tb/dolomite_acq_m1_tests.svh
@@ -0,0 +1,503 @@
+// Dolomite-ACQ testbench runs of metal stepping 1
+
+  // ID[7:0] of the stepping on each base revision, indexed by ID[3:0] - 1
+  localparam logic [3:0] STEPPING = 4'd1;
+  localparam logic [7:0] STEPPING_ID [2] = '{8'h11, 8'h12};
+
+  logic [31:0] stepping_id_read = 32'h0;
+  bit          stepping_id_seen = 1'b0;
+  bit          stepping_id_wrong = 1'b0;
+
+  function automatic bit stepping_id_known(logic [31:0] id);
+    return !$isunknown(id[7:0]) && id[3:0] >= 4'd1 && id[3:0] <= 4'd2 && id[7:0] == STEPPING_ID[id[3:0] - 4'd1];
+  endfunction
+
+  // Check every ID read against the table, then hand on the base revision's value with ID[7:4] clear,
+  // so that the base revisions' identity checks run unchanged. A wrong value is reported once per run,
+  // so that the tests behind it still run.
+  function automatic logic [31:0] base_identity(bus_op_t op, logic [31:0] rdata, bit error);
+    if (error || op.write || !is_transfer(op) || op.addr != ADDR_ID)
+      return rdata;
+    stepping_id_read = rdata;
+    if (!stepping_id_known(rdata) && !stepping_id_wrong) begin
+      fault($sformatf("ID[7:0] reads %h, the stepping gives %h or %h", rdata[7:0], STEPPING_ID[0], STEPPING_ID[1]));
+      stepping_id_wrong = 1'b1;
+    end
+    if (!stepping_id_seen)
+      note($sformatf("ID reads %h, the base checks see ID[7:4] clear", rdata));
+    stepping_id_seen = 1'b1;
+    rdata[7:4] = 4'h0;
+    return rdata;
+  endfunction
+
+  // Rising edges of both clocks in picoseconds
+  localparam longint FABRIC_CYCLE_PS = 20000;
+  localparam longint DEPARTURE_PS = 40000;
+  localparam longint STEER_MARGIN_PS = 1000;
+  localparam int REQUEST_EDGES = 3;
+  localparam int START_DELAY_CYCLES = 4;
+
+  longint core_edge_time = 0;
+  longint core_cycle_time = 13333;
+  longint fabric_edge_time = 0;
+
+  function automatic longint picoseconds();
+    realtime now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  always @(posedge clk_core) begin
+    core_cycle_time <= picoseconds() - core_edge_time;
+    core_edge_time <= picoseconds();
+  end
+
+  always @(posedge clk_fabric)
+    fabric_edge_time <= picoseconds();
+
+  // Rising edge that starts core cycle C
+  function automatic longint core_edge_of(longint cycle);
+    return core_edge_time + (cycle - core_cycle) * core_cycle_time;
+  endfunction
+
+  // A register write acts at the edge that ends cycle R. Its request toggle leaves the fabric half
+  // 40 ns after the address phase, and R begins three clk_core periods after the first edge that
+  // samples the toggle. An edge exactly at the departure may already sample it, one cycle earlier.
+  function automatic longint request_cycle(longint address_time, output bit ambiguous);
+    longint offset;
+    longint edges;
+    offset = address_time + DEPARTURE_PS - core_edge_time;
+    edges = offset >= 0 ? offset / core_cycle_time : -((core_cycle_time - 1 - offset) / core_cycle_time);
+    ambiguous = offset == edges * core_cycle_time;
+    return core_cycle + edges + 1 + REQUEST_EDGES;
+  endfunction
+
+  // First clk_fabric edge, two cycles ahead or later, at which an address phase gives request cycle
+  // R, kept clear of both ends of its span; -1 when the span holds no edge
+  function automatic longint steer_edge(longint cycle);
+    longint low;
+    longint high;
+    longint candidate;
+    low = core_edge_of(cycle - REQUEST_EDGES - 1) - DEPARTURE_PS + STEER_MARGIN_PS;
+    high = core_edge_of(cycle - REQUEST_EDGES) - DEPARTURE_PS - STEER_MARGIN_PS;
+    candidate = fabric_edge_time + 2 * FABRIC_CYCLE_PS;
+    if (candidate < low)
+      candidate += (low - candidate + FABRIC_CYCLE_PS - 1) / FABRIC_CYCLE_PS * FABRIC_CYCLE_PS;
+    return candidate <= high ? candidate : -1;
+  endfunction
+
+  // Request cycle of the access just served
+  function automatic longint last_request_cycle();
+    realtime accepted;
+    bit      ambiguous;
+    longint  cycle;
+    accepted = access_accepted;
+    cycle = request_cycle(longint'(accepted * 1000.0), ambiguous);
+    if (ambiguous)
+      fault("bench: a clk_core edge falls exactly at the request toggle's departure");
+    return cycle;
+  endfunction
+
+  task automatic write_request(logic [15:0] addr, logic [31:0] data, output longint cycle);
+    write_ok(addr, data);
+    cycle = last_request_cycle();
+  endtask
+
+  // Write with the address phase at a given clk_fabric edge. The master drives the address after the
+  // first edge that follows the call, so the call is made two edges ahead.
+  task automatic write_at(longint address_time, logic [15:0] addr, logic [31:0] data, output longint cycle);
+    realtime accepted;
+    while (picoseconds() < address_time - 2 * FABRIC_CYCLE_PS)
+      @(posedge clk_fabric);
+    #(DRIVE_DELAY);
+    write_request(addr, data, cycle);
+    accepted = access_accepted;
+    if (longint'(accepted * 1000.0) != address_time)
+      fault($sformatf("bench: address phase at %0.3f ns, steered to %0.3f ns", accepted, address_time / 1000.0));
+  endtask
+
+  function automatic int window_cycles(int pool_window);
+    return int'(cycle_pool[window_result[pool_window]][31:0]);
+  endfunction
+
+  // Send a window back to back and hold its last sample back by up to two cycles, so that a
+  // clk_fabric edge exists for a write whose request cycle lies OFFSET cycles after the push cycle
+  task automatic send_steered_window(int pool_window, int offset, output longint push_cycle,
+                                     output longint address_time);
+    int     base;
+    int     hold;
+    longint last_cycle;
+    base = pool_window * WINDOW;
+    for (int k = 0; k < WINDOW - 1; k++) begin
+      @(posedge clk_core);
+      drive_sample(1'b1, sample_pool[base + k][15:0]);
+    end
+
+    // Find the hold from the push cycle that each hold gives
+    hold = 0;
+    push_cycle = core_cycle + 1 + START_DELAY_CYCLES + window_cycles(pool_window);
+    address_time = steer_edge(push_cycle + offset);
+    while (address_time < 0 && hold < 2) begin
+      hold++;
+      push_cycle++;
+      address_time = steer_edge(push_cycle + offset);
+    end
+    repeat (hold) begin
+      @(posedge clk_core);
+      drive_idle_sample();
+    end
+    @(posedge clk_core);
+    last_cycle = core_cycle + 1;
+    drive_sample(1'b1, sample_pool[base + WINDOW - 1][15:0]);
+    window_complete(pool_window, last_cycle);
+    stream_stop();
+    if (push_cycle != engine_start_cycle + window_cycles(pool_window))
+      fault("bench: steered push cycle differs from the model's");
+  endtask
+
+  // Every change of irq, with its time
+  int     irq_changes = 0;
+  longint irq_change_time = 0;
+
+  always @(irq) begin
+    irq_changes++;
+    irq_change_time = picoseconds();
+  end
+
+  // See irq change once to LEVEL, not before the core-domain level changes at the edge that starts
+  // cycle C, and within four clk_fabric cycles of it
+  task automatic expect_irq(logic level, longint cycle, int changes_before, string what);
+    longint earliest;
+    longint latest;
+    earliest = core_edge_of(cycle);
+    latest = earliest + 4 * FABRIC_CYCLE_PS;
+    while (picoseconds() <= latest)
+      @(posedge clk_fabric);
+    #(DRIVE_DELAY);
+    if (irq !== level || irq_changes != changes_before + 1)
+      fault($sformatf("%s: irq %b after %0d changes, expected one change to %b by %0.1f ns", what, irq,
+                      irq_changes - changes_before, level, latest / 1000.0));
+    else if (irq_change_time < earliest || irq_change_time > latest)
+      fault($sformatf("%s: irq changed %0.1f ns after the core-domain level, the bound is 0 to %0.1f ns",
+                      what, (irq_change_time - earliest) / 1000.0, 4.0 * FABRIC_PERIOD));
+    else
+      note($sformatf("%s: irq %b %0.1f ns after the core-domain level", what, level,
+                     (irq_change_time - earliest) / 1000.0));
+  endtask
+
+  task automatic expect_irq_still(int changes_before, string what);
+    repeat (8) @(posedge clk_fabric);
+    if (irq_changes != changes_before)
+      fault($sformatf("%s: irq changed %0d times, expected none", what, irq_changes - changes_before));
+  endtask
+
+  // Read IRQ_STATUS whole and see the model agree
+  task automatic expect_irq_status(logic [3:0] value, string what);
+    read_expect(ADDR_IRQ_STATUS, {28'h0, value}, 32'hFFFF_FFFF, what);
+    if (irq_status_model !== value)
+      fault($sformatf("bench: %s: the model holds IRQ_STATUS %b", what, irq_status_model));
+  endtask
+
+  // ID, IRQ_ENABLE[3] and the unused bits of both interrupt registers
+  task automatic test_m1_registers();
+    logic [31:0] patterns [$];
+    logic [31:0] data;
+    logic [31:0] written;
+    reset_both();
+    check_identity();
+
+    // Check ID against the table after reset and after a write
+    note("identity");
+    read_ok(ADDR_ID, data);
+    if (stepping_id_read[31:8] !== {16'hAC01, 8'(case_setup[0][2])} || stepping_id_read[7:4] !== STEPPING ||
+        !stepping_id_known(stepping_id_read))
+      fault($sformatf("ID after reset reads %h", stepping_id_read));
+    else
+      note($sformatf("ID reads %h: metal stepping %0d of revision %0d", stepping_id_read, stepping_id_read[7:4],
+                     stepping_id_read[3:0]));
+    data = stepping_id_read;
+    write_ok(ADDR_ID, 32'hFFFF_FFFF);
+    read_ok(ADDR_ID, written);
+    if (stepping_id_read !== data)
+      fault($sformatf("ID after a write reads %h, before it %h", stepping_id_read, data));
+
+    // Write IRQ_ENABLE[3] alone, with the other bits and with every unused bit
+    note("IRQ_ENABLE");
+    read_expect(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after reset");
+    read_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after reset");
+    patterns = '{IRQ_DETECTED, 32'hFFFF_FFFF, 32'hFFFF_FFF0, 32'h7, 32'hFFFF_FFF8, 32'h0, 32'h0000_0018};
+    foreach (patterns[i]) begin
+      write_ok(ADDR_IRQ_ENABLE, patterns[i]);
+      read_expect(ADDR_IRQ_ENABLE, patterns[i] & 32'hF, 32'hFFFF_FFFF,
+                  $sformatf("IRQ_ENABLE after writing %h", patterns[i]));
+    end
+
+    // Keep irq low with every enable set and nothing pending, and write ones to IRQ_STATUS
+    note("IRQ_STATUS");
+    write_ok(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
+    write_ok(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
+    read_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after writing ones");
+    repeat (10) @(posedge clk_fabric);
+    if (irq !== 1'b0)
+      fault("irq high with every enable set and nothing pending");
+    write_ok(ADDR_IRQ_ENABLE, 32'h0);
+  endtask
+
+  // DETECTED and IRQ_ENABLE[3] cleared by the core reset
+  task automatic test_m1_core_reset();
+    int     changes;
+    longint asserted;
+    reset_both();
+    check_identity();
+    bring_up(IRQ_DETECTED);
+
+    // Set DETECTED with its interrupt enabled alone
+    note("detected result before the core reset");
+    run_window(case_window(CASE_WORKLOAD, 0), FAST_SPACING);
+    expect_irq_status(IRQ_RESULT | IRQ_DETECTED, "IRQ_STATUS after a detected result");
+    check_irq("detected result");
+
+    // Assert the core reset alone and see irq fall within four clk_fabric cycles
+    note("core reset");
+    changes = irq_changes;
+    asserted = picoseconds();
+    fork
+      pulse_resets(1'b1, 1'b0, RESET_NS, 0.0);
+      begin
+        #(4.0 * FABRIC_PERIOD);
+        if (irq !== 1'b0 || irq_changes != changes + 1 || irq_change_time < asserted)
+          fault($sformatf("irq %b after %0d changes four clk_fabric cycles after the core reset, expected one fall",
+                          irq, irq_changes - changes));
+        else
+          note($sformatf("irq fell %0.1f ns after the core reset", (irq_change_time - asserted) / 1000.0));
+      end
+    join
+    wait_bridge_up(60);
+    read_expect(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after the core reset");
+    restore_after_core_reset(IRQ_DETECTED);
+
+    // See no trace of the earlier result after an undetected one
+    note("undetected result after the core reset");
+    changes = irq_changes;
+    run_window(case_window(CASE_NODETECT, 0), FAST_SPACING);
+    expect_irq_status(IRQ_RESULT, "IRQ_STATUS after an undetected result");
+    check_irq("undetected result after the core reset");
+    expect_irq_still(changes, "undetected result after the core reset");
+  endtask
+
+  // DETECTED from detected and undetected results, with irq on IRQ_ENABLE[3] alone
+  task automatic test_m1_detected();
+    int     changes;
+    longint push;
+    longint cycle;
+    reset_both();
+    check_identity();
+    bring_up(IRQ_DETECTED);
+
+    // Set RESULT alone with an undetected result, and keep irq low
+    note("undetected result");
+    changes = irq_changes;
+    send_window(case_window(CASE_NODETECT, 0), WINDOW, 1);
+    stream_stop();
+    wait_results(2 * WINDOW_BUDGET);
+    expect_irq_status(IRQ_RESULT, "IRQ_STATUS after an undetected result");
+    check_irq("undetected result");
+    expect_irq_still(changes, "undetected result");
+    write_ok(ADDR_IRQ_STATUS, IRQ_RESULT);
+
+    // Set DETECTED with RESULT in the push cycle, and raise irq
+    note("detected result");
+    changes = irq_changes;
+    send_window(case_window(CASE_WORKLOAD, 0), WINDOW, 1);
+    stream_stop();
+    push = engine_start_cycle + window_cycles(case_window(CASE_WORKLOAD, 0));
+    expect_irq(1'b1, push + 2, changes, "detected result");
+    wait_results(2 * WINDOW_BUDGET);
+    expect_irq_status(IRQ_RESULT | IRQ_DETECTED, "IRQ_STATUS after a detected result");
+    check_irq("detected result");
+
+    // Clear DETECTED alone and lower irq
+    note("W1C of DETECTED");
+    changes = irq_changes;
+    write_request(ADDR_IRQ_STATUS, IRQ_DETECTED, cycle);
+    expect_irq(1'b0, cycle + 2, changes, "W1C of DETECTED");
+    expect_irq_status(IRQ_RESULT, "IRQ_STATUS after the W1C of DETECTED");
+    write_ok(ADDR_IRQ_STATUS, IRQ_RESULT);
+
+    // Set DETECTED with its enable clear, then raise irq by setting the enable
+    note("DETECTED with IRQ_ENABLE[3] clear");
+    write_ok(ADDR_IRQ_ENABLE, 32'h0);
+    changes = irq_changes;
+    send_window(case_window(CASE_WORKLOAD, 1), WINDOW, 1);
+    stream_stop();
+    wait_results(2 * WINDOW_BUDGET);
+    expect_irq_status(IRQ_RESULT | IRQ_DETECTED, "IRQ_STATUS with IRQ_ENABLE[3] clear");
+    expect_irq_still(changes, "DETECTED with IRQ_ENABLE[3] clear");
+    write_ok(ADDR_IRQ_STATUS, IRQ_RESULT);
+    write_request(ADDR_IRQ_ENABLE, IRQ_DETECTED, cycle);
+    expect_irq(1'b1, cycle + 2, changes, "IRQ_ENABLE[3] set with DETECTED pending");
+
+    // Leave DETECTED set through an undetected result
+    note("undetected result with DETECTED set");
+    changes = irq_changes;
+    send_window(case_window(CASE_NODETECT, 0), WINDOW, 1);
+    stream_stop();
+    wait_results(2 * WINDOW_BUDGET);
+    expect_irq_status(IRQ_RESULT | IRQ_DETECTED, "IRQ_STATUS after an undetected result with DETECTED set");
+    check_irq("undetected result with DETECTED set");
+    expect_irq_still(changes, "undetected result with DETECTED set");
+
+    // Lower irq by clearing the enable, then clear every bit
+    note("IRQ_ENABLE[3] cleared");
+    write_request(ADDR_IRQ_ENABLE, 32'h0, cycle);
+    expect_irq(1'b0, cycle + 2, changes, "IRQ_ENABLE[3] cleared");
+    write_ok(ADDR_IRQ_STATUS, 32'hF);
+    expect_irq_status(4'b0000, "IRQ_STATUS after clearing every bit");
+  endtask
+
+  // A detected result pushed into a full queue, in a cycle in which a word leaves it
+  task automatic test_m1_dropped();
+    int     blocks [5] = '{0, 1, 3, 4, 5};
+    int     changes;
+    int     taken;
+    int     dropped;
+    longint push;
+    reset_both();
+    check_identity();
+    bring_up(IRQ_DETECTED);
+
+    // Hold four detected results with res_ready low, seven of their words queued
+    note("four detected results into a held link");
+    ready_mode = READY_LOW;
+    for (int i = 0; i < 4; i++) begin
+      send_window(case_window(CASE_WORKLOAD, blocks[i]), WINDOW, 1);
+      stream_stop();
+      wait_engine_idle();
+    end
+    check_status(1'b0, QUEUE_WORDS - 1, "four results held");
+    expect_irq_status(IRQ_RESULT | IRQ_DETECTED, "IRQ_STATUS with four results held");
+    write_ok(ADDR_IRQ_STATUS, IRQ_RESULT | IRQ_DETECTED);
+    expect_irq_status(4'b0000, "IRQ_STATUS cleared before the drop");
+
+    // Push a fifth, with res_ready rising in its push cycle
+    note("detected result dropped while a word leaves the queue");
+    changes = irq_changes;
+    taken = words_taken;
+    dropped = results_dropped;
+    send_window(case_window(CASE_WORKLOAD, blocks[4]), WINDOW, 1);
+    push = engine_start_cycle + window_cycles(case_window(CASE_WORKLOAD, blocks[4]));
+    ready_rise_cycle = push;
+    ready_mode = READY_LOW_UNTIL;
+    stream_stop();
+    while (core_cycle < push)
+      @(posedge clk_core);
+    #(DRIVE_DELAY);
+    if (words_taken != taken + 1)
+      fault($sformatf("bench: %0d words left the link by the end of the push cycle, expected 1", words_taken - taken));
+    if (results_dropped != dropped + 1)
+      fault("bench: the model kept the fifth result");
+    repeat (20) @(posedge clk_core);
+    expect_irq_status(IRQ_DROPPED, "IRQ_STATUS after a dropped detected result");
+    check_irq("dropped detected result");
+    expect_irq_still(changes, "dropped detected result");
+    ready_mode = READY_HIGH;
+    wait_results(2 * WINDOW_BUDGET);
+
+    // Enter the next detected result with the dropped flag, which sets DETECTED
+    note("detected result after the drop");
+    changes = irq_changes;
+    send_window(case_window(CASE_WORKLOAD, blocks[0]), WINDOW, 1);
+    stream_stop();
+    push = engine_start_cycle + window_cycles(case_window(CASE_WORKLOAD, blocks[0]));
+    expect_irq(1'b1, push + 2, changes, "detected result after the drop");
+    wait_results(2 * WINDOW_BUDGET);
+    expect_irq_status(IRQ_RESULT | IRQ_DROPPED | IRQ_DETECTED, "IRQ_STATUS after the next detected result");
+    check_irq("detected result after the drop");
+  endtask
+
+  // W1C of RESULT and DETECTED whose request reaches the registers in the push cycle of a detected
+  // result, and one cycle before and after it
+  task automatic test_m1_clear_race();
+    int offsets [3] = '{0, 1, -1};
+    int blocks [3] = '{0, 1, 3};
+    reset_both();
+    check_identity();
+    bring_up(4'b0000);
+    foreach (offsets[i]) begin
+      longint     push;
+      longint     address_time;
+      longint     cycle;
+      logic [3:0] expected;
+      note($sformatf("W1C with its request %0d cycles from the push", offsets[i]));
+      wait_engine_idle();
+      send_steered_window(case_window(CASE_WORKLOAD, blocks[i]), offsets[i], push, address_time);
+      if (address_time < 0) begin
+        fault($sformatf("bench: no clk_fabric edge gives a request %0d cycles from the push", offsets[i]));
+        continue;
+      end
+      write_at(address_time, ADDR_IRQ_STATUS, IRQ_RESULT | IRQ_DETECTED, cycle);
+      if (cycle - push != offsets[i])
+        fault($sformatf("bench: request %0d cycles from the push, steered to %0d", cycle - push, offsets[i]));
+
+      // An event in the cycle of the clearing write, or after it, leaves the bit set. The model
+      // takes a W1C at its response, after the push, so it is given the outcome here.
+      expected = cycle > push ? 4'b0000 : 4'(IRQ_RESULT | IRQ_DETECTED);
+      irq_status_model = expected;
+      expect_irq_status(expected, $sformatf("IRQ_STATUS after a W1C with its request %0d cycles from the push",
+                                            cycle - push));
+      if (expected == 4'b0000)
+        note($sformatf("request in cycle %0d, push in cycle %0d: RESULT and DETECTED cleared", cycle, push));
+      else
+        note($sformatf("request in cycle %0d, push in cycle %0d: RESULT and DETECTED kept", cycle, push));
+      wait_results(2 * WINDOW_BUDGET);
+      check_irq("W1C near the push");
+      write_ok(ADDR_IRQ_STATUS, IRQ_RESULT | IRQ_DETECTED);
+    end
+  endtask
+
+  // Tests of the stepping, taken out of +test and run after the run's other tests
+  string stepping_tests [5] = '{"m1_registers", "m1_core_reset", "m1_detected", "m1_dropped", "m1_clear_race"};
+  string stepping_queue [$];
+
+  function automatic void take_stepping_tests();
+    string kept;
+    int    from;
+    kept = "";
+    from = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        string name;
+        bit    stepping;
+        name = test_name.substr(from, i - 1);
+        from = i + 1;
+        stepping = 1'b0;
+        foreach (stepping_tests[k])
+          if (stepping_tests[k] == name)
+            stepping = 1'b1;
+        if (stepping)
+          stepping_queue.push_back(name);
+        else
+          kept = kept.len() == 0 ? name : {kept, ",", name};
+      end
+    test_name = kept;
+  endfunction
+
+  // Run the taken tests in order, each from a clean run state
+  task automatic run_stepping_tests();
+    foreach (stepping_queue[i]) begin
+      note($sformatf("test %s", stepping_queue[i]));
+      check_case_flags = 1'b0;
+      streaming = 1'b0;
+      ready_mode = READY_HIGH;
+      bus_checks_reads = 1'b1;
+      reset_window = 1'b0;
+      bus_park_other = 1'b0;
+      case (stepping_queue[i])
+        "m1_registers": test_m1_registers();
+        "m1_core_reset": test_m1_core_reset();
+        "m1_detected": test_m1_detected();
+        "m1_dropped": test_m1_dropped();
+        default: test_m1_clear_race();
+      endcase
+    end
+  endtask
