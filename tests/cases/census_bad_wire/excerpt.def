VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dolomite_acq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1500000 1200000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 3000 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 500000 N DO 3000 BY 1 STEP 460 0 ;
COMPONENTS 4 ;
    - u_work_bank0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIRM ( 20240 700000 ) FS ;
    - u_work_bank2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIRM ( 20240 20000 ) N ;
    - u_butterfly.sum_re_3\[0\]$_DFF_P_ sky130_fd_sc_hd__dfxtp_1 + PLACED ( 100000 500000 ) N ;
    - rebuffer1 sky130_fd_sc_hd__buf_2 + PLACED ( 900000 500000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 2 ;
    - net1 ( u_work_bank0.u_macro dout1[0] ) ( rebuffer1 A ) + USE SIGNAL
      + ROUTED met3 ( 30000 600000 ) ( 900000 * )
      NEW met2 ( 900000 600000 ) ( * 500000 ) ;
    - net2 ( rebuffer1 X ) ( u_butterfly.sum_re_3\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED met3 ( 900000 550000 ) ( 100000 )
      NEW met2 ( 100000 550000 ) ( * 500000 ) ;
END NETS
END DESIGN
