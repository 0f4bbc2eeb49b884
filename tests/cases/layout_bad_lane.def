VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pcs_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 86400 172800 ) ;
COMPONENTS 2 ;
    - driver BUFx2_ASAP7_75t_R + PLACED ( 1080 1890 ) N ;
    - receiver BUFx2_ASAP7_75t_R + PLACED ( 60000 1890 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 918 1890 ) ( 85482 1890 )
      NEW M3 72 + SHAPE STRIPE ( 40000 1890 ) ( 40000 170910 ) ;
END SPECIALNETS
NETS 1 ;
    - far_net ( driver Y ) ( receiver A ) + USE SIGNAL
      + ROUTED M2 ( 1300 1980 ) ( 1400 * )
      NEW M5 ( 1400 1980 ) ( * 20000 )
      NEW M6 ( 1400 20000 ) ( 60100 * )
      NEW M5 ( 60100 20000 ) ( * 1980 ) ;
END NETS
END DESIGN
