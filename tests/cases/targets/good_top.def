VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hsr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 46500 9300 ) ;

COMPONENTS 13 ;
    - u_partition_0 hsr_partition + FIXED ( 1000 1000 ) FS ;
    - u_partition_1 hsr_partition + FIXED ( 12500 1000 ) FS ;
    - u_partition_2 hsr_partition + FIXED ( 24000 1000 ) FS ;
    - u_partition_3 hsr_partition + FIXED ( 35500 1000 ) FS ;
    - u_partition_4 hsr_partition + FIXED ( 1000 6300 ) N ;
    - u_partition_5 hsr_partition + FIXED ( 12500 6300 ) N ;
    - u_partition_6 hsr_partition + FIXED ( 24000 6300 ) N ;
    - u_partition_7 hsr_partition + FIXED ( 35500 6300 ) N ;
    - spine_0 BUFx2_ASAP7_75t_R + PLACED ( 10000 4320 ) N ;
    - spine_1 BUFx2_ASAP7_75t_R + PLACED ( 10540 4320 ) N ;
    - spine_2 BUFx2_ASAP7_75t_R + PLACED ( 11080 4320 ) N ;
    - spine_3 BUFx2_ASAP7_75t_R + PLACED ( 11620 4320 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 20000 4320 ) N ;
END COMPONENTS

END DESIGN
