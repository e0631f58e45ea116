VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN portrush ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104320 104320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1854 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 101890 N DO 1854 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_lane0.u_vni_way0.u_macro fakeram_256x64 + FIXED ( 20304 21600 ) S ;
- u_lane0.u_stage0.q_reg BUFx2_ASAP7_75t_R + PLACED ( 37800 22140 ) N ;
- u_lane0.u_stage1.q_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 60000 2160 ) FS ;
END COMPONENTS
PINS 4 ;
- ing0_valid + NET ing0_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 50012 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 50028 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 104220 60012 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 80012 104220 ) N ;
END PINS
NETS 4 ;
- ing0_valid ( PIN ing0_valid ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
- clk ( PIN clk ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
