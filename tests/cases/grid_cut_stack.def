VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ll_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
VIAS 2 ;
    - stack_cut + RECT M4 ( -168 -12 ) ( 168 12 ) + RECT V4 ( -12 -12 ) ( 12 12 ) + RECT M5 ( -168 -27 ) ( 168 27 ) ;
    - stack_full + RECT M4 ( -285 -12 ) ( 285 12 ) + RECT V4 ( -12 -12 ) ( 12 12 ) + RECT M5 ( -285 -27 ) ( 285 27 ) ;
END VIAS
SPECIALNETS 2 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M5 0 + SHAPE STRIPE ( 10000 10000 ) stack_cut
      NEW M5 0 + SHAPE STRIPE ( 20000 10000 ) stack_full ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 0 + SHAPE STRIPE ( 30000 10000 ) stack_full ;
END SPECIALNETS
END DESIGN
