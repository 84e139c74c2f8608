// SRAM view timing netlists

module macro_paths_512 (clk, d, q);
  input clk, d;
  output q;
  wire [8:0] address;
  wire [31:0] data;

  sky130_fd_sc_hd__dfxtp_1 u_launch (.CLK(clk), .D(d), .Q(address[0]));
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (.clk0(clk), .addr0(address), .dout0(data));
  sky130_fd_sc_hd__dfxtp_1 u_capture (.CLK(clk), .D(data[0]), .Q(q));
endmodule

module macro_paths_256 (clk, d, q);
  input clk, d;
  output q;
  wire [7:0] address;
  wire [31:0] data;

  sky130_fd_sc_hd__dfxtp_1 u_launch (.CLK(clk), .D(d), .Q(address[0]));
  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (.clk0(clk), .addr0(address), .dout0(data));
  sky130_fd_sc_hd__dfxtp_1 u_capture (.CLK(clk), .D(data[0]), .Q(q));
endmodule
