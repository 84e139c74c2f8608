// Scan flush testbench

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 1 << 16;
  localparam int REPORTED_MISMATCHES = 4;

  // Each vector word holds one shift cycle: [23:16] scan_in, [15:8] expected scan_out, [7:0] judged chains.
  logic [23:0] vectors [0:MAX_CYCLES-1];
  string       vector_file;
  int          cycles;

  logic        shift_clock = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  int          checked [CHAINS];
  int          wrong [CHAINS];

  always #20 shift_clock = ~shift_clock;

  dolomite_acq dut (
    .clk_core      (shift_clock),
    .clk_fabric    (shift_clock),
    .core_rst_n    (1'b1),
    .fabric_rst_n  (1'b1),
    .smp_valid     (1'b0),
    .smp_i         (8'd0),
    .smp_q         (8'd0),
    .res_valid     (),
    .res_data      (),
    .res_ready     (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .irq           (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_flush: the testbench needs +vectors=FILE and +cycles=N");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("scan_flush: %0d cycles is outside 1 to %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemh(vector_file, vectors, 0, cycles - 1);
    $display("scan_flush: shifting %0d cycles of 40 ns with scan_en and test_mode high", cycles);

    // Drive scan_in 5 ns after the falling edge and compare scan_out 5 ns before the rising edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #5 scan_in = vectors[cycle][23:16];
      #10;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (vectors[cycle][chain] === 1'b1) begin
          checked[chain]++;
          if (scan_out[chain] !== vectors[cycle][8 + chain]) begin
            wrong[chain]++;
            if (wrong[chain] <= REPORTED_MISMATCHES)
              $display("scan_flush: chain %0d cycle %0d: scan_out is %b, expected %b", chain, cycle,
                       scan_out[chain], vectors[cycle][8 + chain]);
          end
        end
      end
      #25;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan_flush: chain %0d: %0d cycles checked, %0d wrong", chain, checked[chain], wrong[chain]);
    $display("scan_flush: simulation done");
    $finish;
  end

endmodule
