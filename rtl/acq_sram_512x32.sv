// 512x32 SRAM wrapper

module acq_sram_512x32 #(
  // A wrapper whose read port is never selected ties that port's clock low, so that the port takes no
  // branch of the clock tree (design review R4-6, R5-8).
  parameter bit PORT1_USED = 1'b1
) (
  input  logic        clk,
  input  logic        p0_cs,
  input  logic        p0_we,
  input  logic [3:0]  p0_wmask,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_cs,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic p0_csb;
  logic p0_web;
  logic p1_csb;

  // convert to active-low selects
  assign p0_csb = ~p0_cs;
  assign p0_web = ~p0_we;
  assign p1_csb = ~p1_cs;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (p0_csb),
    .web0   (p0_web),
    .wmask0 (p0_wmask),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_rdata),
    .clk1   (PORT1_USED ? clk : 1'b0),
    .csb1   (p1_csb),
    .addr1  (p1_addr),
    .dout1  (p1_rdata)
  );

endmodule
