module dolomite_acq (clk_core, clk_fabric, rst_n, scan_en, scan_in, scan_out);
  input clk_core;
  input clk_fabric;
  input rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire \u_core._00_ ;
  wire \u_core.count ;
  wire \u_core.seen ;
  wire \u_bridge._01_ ;
  wire \u_bridge.state ;

  sky130_fd_sc_hd__dfrtp_1 \u_core.count_reg  (.CLK(clk_core), .D(\u_core._00_ ), .RESET_B(rst_n), .Q(\u_core.count ));
  sky130_fd_sc_hd__nand2_1 \u_core._10_  (.A(\u_core.count ), .B(rst_n), .Y(\u_core._00_ ));
  sky130_fd_sc_hd__dfxtp_1 \u_core.seen_reg  (.CLK(clk_core), .D(\u_core.count ), .Q(\u_core.seen ));
  sky130_fd_sc_hd__dfrtp_1 \u_bridge.state_reg  (.CLK(clk_fabric), .D(\u_bridge._01_ ), .RESET_B(rst_n), .Q(\u_bridge.state ));
  sky130_fd_sc_hd__inv_1 \u_bridge._20_  (.A(\u_bridge.state ), .Y(\u_bridge._01_ ));
  assign scan_out = 2'b00;
endmodule
