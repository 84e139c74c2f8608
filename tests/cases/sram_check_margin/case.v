// SRAM select from one flop
module sram_check_margin (clk_core, clk_fabric, select_next, dout);
  input clk_core;
  input clk_fabric;
  input select_next;
  output [31:0] dout;
  wire select;
  sky130_fd_sc_hd__dfxtp_1 select_flop (.CLK(clk_core), .D(select_next), .Q(select));
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (.clk0(clk_core), .csb0(select), .web0(1'b1), .wmask0(4'b1111),
    .addr0(9'd0), .din0(32'd0), .dout0(dout), .clk1(1'b0), .csb1(1'b1), .addr1(9'd0), .dout1());
endmodule
