VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN metal_route_short ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 unithd 2760 5440 N DO 30 BY 1 STEP 460 0 ;
TRACKS X 230 DO 43 STEP 460 LAYER li1 ;
TRACKS Y 170 DO 58 STEP 340 LAYER li1 ;
TRACKS X 170 DO 58 STEP 340 LAYER met1 ;
TRACKS Y 170 DO 58 STEP 340 LAYER met1 ;
TRACKS X 230 DO 43 STEP 460 LAYER met2 ;
TRACKS Y 230 DO 43 STEP 460 LAYER met2 ;
TRACKS X 340 DO 29 STEP 680 LAYER met3 ;
TRACKS Y 340 DO 29 STEP 680 LAYER met3 ;
TRACKS X 460 DO 21 STEP 920 LAYER met4 ;
TRACKS Y 460 DO 21 STEP 920 LAYER met4 ;
TRACKS X 1700 DO 6 STEP 3400 LAYER met5 ;
TRACKS Y 1700 DO 6 STEP 3400 LAYER met5 ;
COMPONENTS 3 ;
    - spare_inv sky130_fd_sc_hd__inv_2 + PLACED ( 4600 5440 ) N ;
    - load_nand sky130_fd_sc_hd__nand2_2 + PLACED ( 9200 5440 ) N ;
    - driver_buf sky130_fd_sc_hd__buf_2 + PLACED ( 13800 5440 ) N ;
END COMPONENTS
NETS 2 ;
    - spare_out ( spare_inv Y ) ( load_nand A ) + USE SIGNAL ;
    - held_net ( driver_buf X ) ( load_nand B ) + USE SIGNAL
      + ROUTED met1 ( 9665 6630 ) ( 10300 * )
      NEW met1 ( 9665 6630 ) ( * 7310 )
      NEW met1 ( 9665 7310 ) ( 15030 * )
      NEW met1 ( 15030 6630 ) ( * 7310 )
      NEW li1 ( 9665 6630 ) L1M1_PR
      NEW li1 ( 10300 6630 ) L1M1_PR
      NEW li1 ( 15030 6630 ) L1M1_PR ;
END NETS
END DESIGN
