VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dolomite_acq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3592600 1199520 ) ;
ROW ROW_100 unithd 10120 282880 FS DO 7766 BY 1 STEP 460 0 ;
PINS 3 ;
    - smp_i[0] + NET smp_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -2000 ) ( 140 2000 )
        + PLACED ( 2066000 1197520 ) N ;
    - smp_i[1] + NET smp_i[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -2000 ) ( 140 2000 )
        + PLACED ( 300000 2000 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -2000 ) ( 140 2000 )
        + PLACED ( 2066460 1197520 ) N ;
END PINS
END DESIGN
