VERSION 5.8 ;
DESIGN straps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
SPECIALNETS 2 ;
    - VGND ( * VGND )
      + ROUTED met5 1600 + SHAPE STRIPE ( 0 20000 ) ( 200000 20000 )
      NEW met5 1600 + SHAPE STRIPE ( 0 60000 ) ( 200000 60000 ) + USE GROUND ;
    - VPWR ( * VPWR )
      + ROUTED met5 1600 + SHAPE STRIPE ( 0 40000 ) ( 200000 40000 )
      NEW met5 1600 + SHAPE STRIPE ( 0 80000 ) ( 200000 80000 ) + USE POWER ;
END SPECIALNETS
END DESIGN
