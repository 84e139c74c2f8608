// Four-state reset testbench

`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime CORE_HALF_PERIOD = 6.667ns;
  localparam realtime FABRIC_HALF_PERIOD = 10ns;
  localparam realtime RESET_TIME = 160ns;
  localparam int IDLE_CYCLES = 100;
  localparam int BUS_TIMEOUT = 400;
  localparam int OUTPUTS = 4;
  localparam int REPORTED_UNKNOWNS = 4;

  logic        clk_core = 1'b0;
  logic        clk_fabric = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  wire         ahb_hready;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         res_valid;
  wire         irq;

  logic        released = 1'b0;
  string       names [OUTPUTS] = '{"res_valid", "ahb_hreadyout", "ahb_hresp", "irq"};
  int          checked [OUTPUTS];
  int          unknown [OUTPUTS];
  int          unanswered = 0;

  always #(CORE_HALF_PERIOD) clk_core = ~clk_core;
  always #(FABRIC_HALF_PERIOD) clk_fabric = ~clk_fabric;

  // The block is the only slave, so the bus is ready when it is. res_ready stays low, so that the output
  // register keeps its own value and only its reset can make res_valid known.
  assign ahb_hready = ahb_hreadyout;

  dolomite_acq dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .smp_valid     (1'b0),
    .smp_i         (8'd0),
    .smp_q         (8'd0),
    .res_valid     (res_valid),
    .res_data      (),
    .res_ready     (1'b0),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      ()
  );

  task automatic judge(int index, logic value);
    checked[index]++;
    if ($isunknown(value)) begin
      unknown[index]++;
      if (unknown[index] <= REPORTED_UNKNOWNS)
        $display("xcheck: %s is %b at %0t ps", names[index], value, $realtime);
    end
  endtask

  // check mid-cycle in each output's own clock domain
  always @(negedge clk_core) begin
    if (released) judge(0, res_valid);
  end

  always @(negedge clk_fabric) begin
    if (released) begin
      judge(1, ahb_hreadyout);
      judge(2, ahb_hresp);
      judge(3, irq);
    end
  end

  // Drive a single read. The address phase ends at the first rising edge with hready high, and the
  // data phase at the next.
  task automatic read_register(input logic [15:0] address, input string name);
    int waited;
    @(posedge clk_fabric);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    for (waited = 0; waited < BUS_TIMEOUT; waited++) begin
      @(posedge clk_fabric);
      if (ahb_hready === 1'b1) break;
    end
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    for (waited = 0; waited < BUS_TIMEOUT; waited++) begin
      @(posedge clk_fabric);
      if (ahb_hready === 1'b1) break;
    end
    if (waited == BUS_TIMEOUT) begin
      unanswered++;
      $display("xcheck: read of %s got no response within %0d cycles", name, BUS_TIMEOUT);
    end else begin
      $display("xcheck: read of %s ended %s with %h", name, ahb_hresp === 1'b0 ? "OKAY" : "ERROR", ahb_hrdata);
    end
  endtask

  initial begin
    $display("xcheck: both resets asserted for 160 ns from an unknown state, scan_en and test_mode low");
    #(RESET_TIME);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    released = 1'b1;
    $display("xcheck: resets released at %0t ps", $realtime);

    // idle, then read two registers across the bridge
    repeat (IDLE_CYCLES) @(posedge clk_fabric);
    read_register(16'h0000, "ID");
    read_register(16'h000C, "STATUS");
    repeat (IDLE_CYCLES / 2) @(posedge clk_fabric);

    for (int index = 0; index < OUTPUTS; index++)
      $display("xcheck: %s: %0d cycles checked, %0d unknown", names[index], checked[index], unknown[index]);
    $display("xcheck: %0d reads without response", unanswered);
    $display("xcheck: simulation done");
    $finish;
  end

endmodule
