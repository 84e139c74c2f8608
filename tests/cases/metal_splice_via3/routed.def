VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN metal_splice_via3 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - spare_inv sky130_fd_sc_hd__inv_2 + PLACED ( 4600 5440 ) N ;
    - load_nand sky130_fd_sc_hd__nand2_2 + PLACED ( 9200 5440 ) N ;
    - driver_buf sky130_fd_sc_hd__buf_2 + PLACED ( 13800 5440 ) N ;
END COMPONENTS
NETS 2 ;
    - spare_out ( spare_inv Y ) ( load_nand A ) + USE SIGNAL
      + ROUTED met2 ( 5290 6630 ) ( * 7820 )
      NEW met2 ( 10590 6630 ) ( * 7820 )
      NEW met4 ( 5290 7820 ) ( 10590 * )
      NEW met3 ( 5290 7820 ) M3M4_PR
      NEW met3 ( 10590 7820 ) M3M4_PR
      NEW met2 ( 5290 7820 ) M2M3_PR
      NEW met2 ( 10590 7820 ) M2M3_PR
      NEW met1 ( 5290 6630 ) M1M2_PR
      NEW met1 ( 10590 6630 ) M1M2_PR
      NEW li1 ( 5290 6630 ) L1M1_PR
      NEW li1 ( 10590 6630 ) L1M1_PR ;
    - held_net ( driver_buf X ) ( load_nand B ) + USE SIGNAL ;
END NETS
END DESIGN
