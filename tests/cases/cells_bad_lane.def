VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pcs_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 21600 ) ;
COMPONENTS 6 ;
    - hold1 HB1xp67_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - hold2 HB1xp67_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - delay_cell HB2xp67_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - data_inverter INVx1_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - data_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - tap TAPCELL_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
END COMPONENTS
END DESIGN
