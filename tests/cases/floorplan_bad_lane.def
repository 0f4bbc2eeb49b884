VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pcs_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 86400 100000 ) ;
ROW ROW_0 asap7sc7p5t 918 1890 N DO 20 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - chain_flop SDFHx1_ASAP7_75t_R + PLACED ( 1000 1890 ) N ;
    - chain_buffer BUFx2_ASAP7_75t_R + PLACED ( 1500 1890 ) N ;
END COMPONENTS
PINS 3 ;
    - pma_rx_data[0] + NET pma_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 20000 100000 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 18 )
        + PLACED ( 30000 100000 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -9 0 ) ( 9 18 )
        + PLACED ( 40000 100000 ) S ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_flop SI ) + USE SIGNAL ;
    - chain_qn ( chain_flop QN ) ( chain_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_buffer Y ) + USE SIGNAL ;
END NETS
END DESIGN
