VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pbuf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 27000 24840 ) ;
COMPONENTS 6 ;
    - u_ring fakeram7_128x64 + FIRM ( 0 0 ) N ;
    - u_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 10800 ) N ;
    - u_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 21404 10800 ) N ;
    - u_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 22808 10800 ) N ;
    - u_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 24212 10800 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 19000 540 ) N ;
END COMPONENTS
PINS 23 ;
    - ig_in[0] + NET ig_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -144 ) ( 16 144 )
        + FIXED ( 0 22000 ) E ;
    - ig_out[0] + NET ig_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -144 ) ( 16 144 )
        + FIXED ( 27000 22000 ) W ;
    - rd_out[0] + NET rd_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -144 ) ( 16 144 )
        + FIXED ( 0 22512 ) E ;
    - rd_in[0] + NET rd_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -144 ) ( 16 144 )
        + FIXED ( 27000 22512 ) W ;
    - rt_in[0] + NET rt_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -144 ) ( 16 144 )
        + FIXED ( 0 23024 ) E ;
    - rt_out[0] + NET rt_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -144 ) ( 16 144 )
        + FIXED ( 27000 23024 ) W ;
    - er_in[0] + NET er_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -144 ) ( 16 144 )
        + FIXED ( 0 23536 ) E ;
    - er_out[0] + NET er_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -144 ) ( 16 144 )
        + FIXED ( 27000 23536 ) W ;
    - fs_out[0] + NET fs_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -144 ) ( 16 144 )
        + FIXED ( 0 24048 ) E ;
    - fs_in[0] + NET fs_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -144 ) ( 16 144 )
        + FIXED ( 27000 24048 ) W ;
    - cl_tx_valid + NET cl_tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 20172 24840 ) S ;
    - cl_rx_ready + NET cl_rx_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 22188 24840 ) S ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 13500 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 17052 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 18012 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 18972 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 19932 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 20892 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 21852 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 22812 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 23772 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 24732 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 25692 0 ) N ;
END PINS
NETS 22 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop0 SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_flop0 QN ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_flop1 SI ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_flop1 QN ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_flop2 SI ) ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_flop2 QN ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_flop3 SI ) ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_flop3 QN ) ;
    - ig_in[0] ( PIN ig_in[0] ) ;
    - ig_out[0] ( PIN ig_out[0] ) ;
    - rd_out[0] ( PIN rd_out[0] ) ;
    - rd_in[0] ( PIN rd_in[0] ) ;
    - rt_in[0] ( PIN rt_in[0] ) ;
    - rt_out[0] ( PIN rt_out[0] ) ;
    - er_in[0] ( PIN er_in[0] ) ;
    - er_out[0] ( PIN er_out[0] ) ;
    - fs_out[0] ( PIN fs_out[0] ) ;
    - fs_in[0] ( PIN fs_in[0] ) ;
    - cl_tx_valid ( PIN cl_tx_valid ) ;
    - cl_rx_ready ( PIN cl_rx_ready ) ;
    - clk ( PIN clk ) ;
    - rst_n ( PIN rst_n ) ;
END NETS
END DESIGN
