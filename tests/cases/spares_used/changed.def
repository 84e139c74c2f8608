VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dolomite_acq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 120000 ) ;
ROW ROW_18 unithd 10120 48960 N DO 800 BY 1 STEP 460 0 ;
ROW ROW_19 unithd 10120 51680 FS DO 800 BY 1 STEP 460 0 ;
COMPONENTS 23 ;
    - ANTENNA_1 sky130_fd_sc_hd__diode_2 + PLACED ( 110400 48960 ) N ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 87400 48960 ) N ;
    - clkbuf_0_clk_core sky130_fd_sc_hd__clkbuf_16 + SOURCE TIMING + PLACED ( 10120 48960 ) N ;
    - clkbuf_0_clk_fabric sky130_fd_sc_hd__clkbuf_16 + SOURCE TIMING + PLACED ( 10120 54400 ) N ;
    - clkbuf_1_0__f_clk_core sky130_fd_sc_hd__clkbuf_8 + SOURCE TIMING + PLACED ( 69920 54400 ) N ;
    - rebuffer1 sky130_fd_sc_hd__buf_2 + SOURCE TIMING + PLACED ( 69920 48960 ) N ;
    - scan_out\[0\]_scan_buffer sky130_fd_sc_hd__buf_1 + PLACED ( 124200 59840 ) N ;
    - scan_out\[1\]_scan_buffer sky130_fd_sc_hd__buf_1 + PLACED ( 248400 57120 ) FS ;
    - spare_m00_inv_0 sky130_fd_sc_hd__inv_2 + PLACED ( 90160 48960 ) N ;
    - spare_m00_nand2_0 sky130_fd_sc_hd__nand2_2 + PLACED ( 92000 48960 ) N ;
    - spare_m00_sdfrtp_0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 96600 48960 ) N ;
    - spare_m00_sdfxtp_0 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 88320 51680 ) FS ;
    - spare_m00_tie sky130_fd_sc_hd__conb_1 + PLACED ( 88320 48960 ) N ;
    - spare_m01_inv_0 sky130_fd_sc_hd__inv_2 + PLACED ( 250240 48960 ) N ;
    - spare_m01_nand2_0 sky130_fd_sc_hd__nand2_2 + PLACED ( 252080 48960 ) N ;
    - spare_m01_sdfrtp_0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 256680 48960 ) N ;
    - spare_m01_sdfxtp_0 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 248400 51680 ) FS ;
    - spare_m01_tie sky130_fd_sc_hd__conb_1 + PLACED ( 248400 48960 ) N ;
    - u_bridge._20_ sky130_fd_sc_hd__inv_1 + PLACED ( 259440 40800 ) FS ;
    - u_bridge.state_reg sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 269560 59840 ) N ;
    - u_core._10_ sky130_fd_sc_hd__nand2_1 + PLACED ( 138000 40800 ) FS ;
    - u_core.count_reg sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 119600 59840 ) N ;
    - u_core.seen_reg sky130_fd_sc_hd__dfxtp_1 + PLACED ( 150420 59840 ) N ;
END COMPONENTS
PINS 8 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 50000 ) E + LAYER met3 ( -400 -300 ) ( 400 300 ) ;
    - clk_fabric + NET clk_fabric + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 55000 ) E + LAYER met3 ( -400 -300 ) ( 400 300 ) ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 60000 ) E + LAYER met3 ( -400 -300 ) ( 400 300 ) ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 65000 ) E + LAYER met3 ( -400 -300 ) ( 400 300 ) ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 70000 ) E + LAYER met3 ( -400 -300 ) ( 400 300 ) ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 75000 ) E + LAYER met3 ( -400 -300 ) ( 400 300 ) ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 0 80000 ) E + LAYER met3 ( -400 -300 ) ( 400 300 ) ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 0 85000 ) E + LAYER met3 ( -400 -300 ) ( 400 300 ) ;
END PINS
NETS 27 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A ) + USE CLOCK ;
    - clk_fabric ( PIN clk_fabric ) ( clkbuf_0_clk_fabric A ) + USE CLOCK ;
    - clknet_0_clk_core ( clkbuf_0_clk_core X ) ( clkbuf_1_0__f_clk_core A ) + USE CLOCK ;
    - clknet_0_clk_fabric ( clkbuf_0_clk_fabric X ) ( spare_m01_sdfrtp_0 CLK ) ( spare_m01_sdfxtp_0 CLK )
      ( u_bridge.state_reg CLK ) + USE CLOCK ;
    - clknet_1_0__leaf_clk_core ( clkbuf_1_0__f_clk_core X ) ( spare_m00_sdfrtp_0 CLK ) ( spare_m00_sdfxtp_0 CLK )
      ( u_core.count_reg CLK ) ( u_core.seen_reg CLK ) + USE CLOCK ;
    - net1 ( rebuffer1 X ) ( spare_m00_sdfrtp_0 SCE ) ( spare_m00_sdfxtp_0 SCE ) ( spare_m01_sdfrtp_0 SCE )
      ( spare_m01_sdfxtp_0 SCE ) ( u_bridge.state_reg SCE ) ( u_core.count_reg SCE ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_bridge.state_reg RESET_B ) ( u_core.count_reg RESET_B ) ( u_core._10_ B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( rebuffer1 A ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_m00_sdfxtp_0 SCD ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_bridge.state_reg SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out\[0\]_scan_buffer X ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( scan_out\[1\]_scan_buffer X ) + USE SIGNAL ;
    - spare_m00_hi ( spare_m00_tie HI ) ( spare_m00_sdfrtp_0 RESET_B ) + USE SIGNAL ;
    - spare_m00_lo ( spare_m00_tie LO ) ( spare_m00_nand2_0 A ) ( spare_m00_nand2_0 B )
      ( spare_m00_sdfrtp_0 D ) ( spare_m00_sdfxtp_0 D ) ( ANTENNA_1 DIODE ) + USE SIGNAL ;
    - spare_m00_nand2_0_Y ( spare_m00_nand2_0 Y ) + USE SIGNAL ;
    - spare_m00_sdfrtp_0_scan_q ( spare_m00_sdfrtp_0 Q ) ( u_core.count_reg SCD ) + USE SIGNAL ;
    - spare_m00_sdfxtp_0_scan_q ( spare_m00_sdfxtp_0 Q ) ( spare_m00_sdfrtp_0 SCD ) + USE SIGNAL ;
    - spare_m01_hi ( spare_m01_tie HI ) ( spare_m01_sdfrtp_0 RESET_B ) + USE SIGNAL ;
    - spare_m01_lo ( spare_m01_tie LO ) ( spare_m01_inv_0 A ) ( spare_m01_nand2_0 B )
      ( spare_m01_sdfrtp_0 D ) ( spare_m01_sdfxtp_0 D ) + USE SIGNAL ;
    - spare_m01_sdfrtp_0_scan_q ( spare_m01_sdfrtp_0 Q ) ( scan_out\[1\]_scan_buffer A ) + USE SIGNAL ;
    - spare_m01_sdfxtp_0_scan_q ( spare_m01_sdfxtp_0 Q ) ( spare_m01_sdfrtp_0 SCD ) + USE SIGNAL ;
    - u_bridge._01_ ( u_bridge._20_ Y ) ( u_bridge.state_reg D ) + USE SIGNAL ;
    - u_bridge.state ( u_bridge.state_reg Q ) ( u_bridge._20_ A ) ( spare_m01_sdfxtp_0 SCD ) ( spare_m01_nand2_0 A ) + USE SIGNAL ;
    - u_core._00_ ( u_core._10_ Y ) ( u_core.count_reg D ) + USE SIGNAL ;
    - u_core.count ( u_core.count_reg Q ) ( u_core._10_ A ) ( spare_m00_inv_0 A )
      ( scan_out\[0\]_scan_buffer A ) + USE SIGNAL ;
    - u_core.seen ( u_core.seen_reg Q ) + USE SIGNAL ;
    - spare_m00_inv_0_Y ( spare_m00_inv_0 Y ) ( u_core.seen_reg D ) + USE SIGNAL ;
END NETS
END DESIGN
