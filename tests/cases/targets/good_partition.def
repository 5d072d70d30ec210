VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hsr_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 1620 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 100 BY 1 STEP 54 0 ;

COMPONENTS 25 ;
    - cell_0 TAPCELL_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - cell_1 TAPCELL_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
    - cell_2 TAPCELL_ASAP7_75t_R + PLACED ( 864 540 ) N ;
    - cell_3 TAPCELL_ASAP7_75t_R + PLACED ( 864 810 ) FS ;
    - cell_4 BUFx2_ASAP7_75t_R + PLACED ( 1188 540 ) N ;
    - cell_5 BUFx2_ASAP7_75t_R + PLACED ( 1188 810 ) FS ;
    - cell_6 BUFx2_ASAP7_75t_R + PLACED ( 1512 540 ) N ;
    - cell_7 BUFx2_ASAP7_75t_R + PLACED ( 1512 810 ) FS ;
    - cell_8 BUFx2_ASAP7_75t_R + PLACED ( 1836 540 ) N ;
    - cell_9 BUFx2_ASAP7_75t_R + PLACED ( 1836 810 ) FS ;
    - cell_10 BUFx2_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - cell_11 BUFx2_ASAP7_75t_R + PLACED ( 2160 810 ) FS ;
    - cell_12 BUFx2_ASAP7_75t_R + PLACED ( 2484 540 ) N ;
    - cell_13 BUFx2_ASAP7_75t_R + PLACED ( 2484 810 ) FS ;
    - cell_14 BUFx2_ASAP7_75t_R + PLACED ( 2808 540 ) N ;
    - cell_15 BUFx2_ASAP7_75t_R + PLACED ( 2808 810 ) FS ;
    - cell_16 BUFx2_ASAP7_75t_R + PLACED ( 3132 540 ) N ;
    - cell_17 BUFx2_ASAP7_75t_R + PLACED ( 3132 810 ) FS ;
    - cell_18 BUFx2_ASAP7_75t_R + PLACED ( 3456 540 ) N ;
    - cell_19 BUFx2_ASAP7_75t_R + PLACED ( 3456 810 ) FS ;
    - cell_20 BUFx2_ASAP7_75t_R + PLACED ( 3780 540 ) N ;
    - cell_21 BUFx2_ASAP7_75t_R + PLACED ( 3780 810 ) FS ;
    - cell_22 BUFx2_ASAP7_75t_R + PLACED ( 4104 540 ) N ;
    - cell_23 BUFx2_ASAP7_75t_R + PLACED ( 4104 810 ) FS ;
    - filler_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 4428 540 ) N ;
END COMPONENTS

END DESIGN
