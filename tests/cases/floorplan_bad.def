VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ll_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150000 150000 ) ;
ROW ROW_0 asap7sc7p5t 4320 4320 N DO 2617 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 4320 4590 FS DO 2617 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_tx.u_replay0.u_macro fakeram_256x64 + FIXED ( 60000 60000 ) E ;
    - u_eb0.wr_gray\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 10000 4320 ) N ;
    - u_eb0.u_wr_sync.stage1\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 20000 4320 ) N ;
    - _000001_ BUFx2_ASAP7_75t_L + PLACED ( 30000 4320 ) N ;
END COMPONENTS
PINS 5 ;
    - rx_lclk0 + NET rx_lclk0 + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 150000 ) S ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PLACED ( 75000 150000 ) S ;
    - rx0_data[0] + NET rx0_data[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 75000 150000 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 5000 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 150000 5000 ) W ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 800 + SHAPE STRIPE ( 50000 4320 ) ( 50000 140000 ) ;
END SPECIALNETS
NETS 5 ;
    - rx_lclk0 ( PIN rx_lclk0 ) ( u_eb0.wr_gray\[0\]$_DFF_P_ CLK ) ;
    - core_clk ( PIN core_clk ) ( u_eb0.u_wr_sync.stage1\[0\]$_DFF_P_ CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_eb0.wr_gray\[0\]$_DFF_P_ SI ) ;
    - link_0 ( u_eb0.wr_gray\[0\]$_DFF_P_ QN ) ( u_eb0.u_wr_sync.stage1\[0\]$_DFF_P_ SI ) ;
    - scan_out[0] ( u_eb0.u_wr_sync.stage1\[0\]$_DFF_P_ QN ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
