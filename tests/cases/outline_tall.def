# Floorplan with a tall die and a nearly empty core
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ll_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 9720 19440 ) ;
ROW ROW_0 asap7sc7p5t 4320 4320 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 4320 4590 FS DO 20 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 4320 4860 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 4320 5130 FS DO 20 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_a INVx1_ASAP7_75t_L ;
    - u_b DFFHQNx1_ASAP7_75t_L ;
    - u_tap TAPCELL_ASAP7_75t_L + FIXED ( 4320 4320 ) N ;
END COMPONENTS
END DESIGN
