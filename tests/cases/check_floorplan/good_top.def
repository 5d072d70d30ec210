VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hsr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 270000 54270 ) ;
ROW spine_0 asap7sc7p5t 0 22140 N DO 5000 BY 1 STEP 54 0 ;
ROW spine_1 asap7sc7p5t 0 22410 FS DO 5000 BY 1 STEP 54 0 ;
ROW spine_2 asap7sc7p5t 0 22680 N DO 5000 BY 1 STEP 54 0 ;
ROW spine_3 asap7sc7p5t 0 22950 FS DO 5000 BY 1 STEP 54 0 ;
ROW spine_4 asap7sc7p5t 0 23220 N DO 5000 BY 1 STEP 54 0 ;
ROW spine_5 asap7sc7p5t 0 23490 FS DO 5000 BY 1 STEP 54 0 ;
ROW spine_6 asap7sc7p5t 0 23760 N DO 5000 BY 1 STEP 54 0 ;
ROW spine_7 asap7sc7p5t 0 24030 FS DO 5000 BY 1 STEP 54 0 ;
ROW spine_8 asap7sc7p5t 0 24300 N DO 5000 BY 1 STEP 54 0 ;
ROW spine_9 asap7sc7p5t 0 24570 FS DO 5000 BY 1 STEP 54 0 ;
ROW spine_10 asap7sc7p5t 0 24840 N DO 5000 BY 1 STEP 54 0 ;
ROW spine_11 asap7sc7p5t 0 25110 FS DO 5000 BY 1 STEP 54 0 ;
ROW spine_12 asap7sc7p5t 0 25380 N DO 5000 BY 1 STEP 54 0 ;
ROW spine_13 asap7sc7p5t 0 25650 FS DO 5000 BY 1 STEP 54 0 ;
ROW spine_14 asap7sc7p5t 0 25920 N DO 5000 BY 1 STEP 54 0 ;
ROW spine_15 asap7sc7p5t 0 26190 FS DO 5000 BY 1 STEP 54 0 ;
ROW spine_16 asap7sc7p5t 0 26460 N DO 5000 BY 1 STEP 54 0 ;
ROW spine_17 asap7sc7p5t 0 26730 FS DO 5000 BY 1 STEP 54 0 ;
ROW spine_18 asap7sc7p5t 0 27000 N DO 5000 BY 1 STEP 54 0 ;
ROW spine_19 asap7sc7p5t 0 27270 FS DO 5000 BY 1 STEP 54 0 ;
ROW spine_20 asap7sc7p5t 0 27540 N DO 5000 BY 1 STEP 54 0 ;
ROW spine_21 asap7sc7p5t 0 27810 FS DO 5000 BY 1 STEP 54 0 ;
ROW spine_22 asap7sc7p5t 0 28080 N DO 5000 BY 1 STEP 54 0 ;
ROW spine_23 asap7sc7p5t 0 28350 FS DO 5000 BY 1 STEP 54 0 ;
ROW spine_24 asap7sc7p5t 0 28620 N DO 5000 BY 1 STEP 54 0 ;
ROW spine_25 asap7sc7p5t 0 28890 FS DO 5000 BY 1 STEP 54 0 ;
ROW spine_26 asap7sc7p5t 0 29160 N DO 5000 BY 1 STEP 54 0 ;
ROW spine_27 asap7sc7p5t 0 29430 FS DO 5000 BY 1 STEP 54 0 ;
ROW spine_28 asap7sc7p5t 0 29700 N DO 5000 BY 1 STEP 54 0 ;
ROW spine_29 asap7sc7p5t 0 29970 FS DO 5000 BY 1 STEP 54 0 ;
ROW spine_30 asap7sc7p5t 0 30240 N DO 5000 BY 1 STEP 54 0 ;
ROW spine_31 asap7sc7p5t 0 30510 FS DO 5000 BY 1 STEP 54 0 ;
ROW spine_32 asap7sc7p5t 0 30780 N DO 5000 BY 1 STEP 54 0 ;
ROW spine_33 asap7sc7p5t 0 31050 FS DO 5000 BY 1 STEP 54 0 ;
ROW spine_34 asap7sc7p5t 0 31320 N DO 5000 BY 1 STEP 54 0 ;
ROW spine_35 asap7sc7p5t 0 31590 FS DO 5000 BY 1 STEP 54 0 ;
ROW spine_36 asap7sc7p5t 0 31860 N DO 5000 BY 1 STEP 54 0 ;
COMPONENTS 90 ;
    - u_partition_0 hsr_partition + FIXED ( 0 33210 ) N ;
    - u_partition_1 hsr_partition + FIXED ( 70000 33210 ) N ;
    - u_partition_2 hsr_partition + FIXED ( 140000 33210 ) N ;
    - u_partition_3 hsr_partition + FIXED ( 210000 33210 ) N ;
    - u_partition_4 hsr_partition + FIXED ( 0 0 ) FS ;
    - u_partition_5 hsr_partition + FIXED ( 70000 0 ) FS ;
    - u_partition_6 hsr_partition + FIXED ( 140000 0 ) FS ;
    - u_partition_7 hsr_partition + FIXED ( 210000 0 ) FS ;
    - scan_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 65000 23760 ) N ;
    - scan_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 65000 24030 ) N ;
    - scan_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 65000 24300 ) N ;
    - scan_flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 65000 24570 ) N ;
    - scan_flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 135000 24840 ) N ;
    - scan_flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 135000 25110 ) N ;
    - scan_flop_6 SDFHx1_ASAP7_75t_R + PLACED ( 135000 25380 ) N ;
    - scan_flop_7 SDFHx1_ASAP7_75t_R + PLACED ( 135000 25650 ) N ;
    - scan_flop_8 SDFHx1_ASAP7_75t_R + PLACED ( 205000 23760 ) N ;
    - scan_flop_9 SDFHx1_ASAP7_75t_R + PLACED ( 205000 24030 ) N ;
    - scan_flop_10 SDFHx1_ASAP7_75t_R + PLACED ( 205000 24300 ) N ;
    - scan_flop_11 SDFHx1_ASAP7_75t_R + PLACED ( 205000 24570 ) N ;
    - scan_flop_12 SDFHx1_ASAP7_75t_R + PLACED ( 205000 24840 ) N ;
    - scan_flop_13 SDFHx1_ASAP7_75t_R + PLACED ( 205000 25110 ) N ;
    - scan_flop_14 SDFHx1_ASAP7_75t_R + PLACED ( 205000 25380 ) N ;
    - scan_flop_15 SDFHx1_ASAP7_75t_R + PLACED ( 205000 25650 ) N ;
    - scan_flop_16 SDFHx1_ASAP7_75t_R + PLACED ( 65000 23760 ) N ;
    - scan_flop_17 SDFHx1_ASAP7_75t_R + PLACED ( 65000 24030 ) N ;
    - scan_flop_18 SDFHx1_ASAP7_75t_R + PLACED ( 65000 24300 ) N ;
    - scan_flop_19 SDFHx1_ASAP7_75t_R + PLACED ( 65000 24570 ) N ;
    - scan_flop_20 SDFHx1_ASAP7_75t_R + PLACED ( 135000 24840 ) N ;
    - scan_flop_21 SDFHx1_ASAP7_75t_R + PLACED ( 135000 25110 ) N ;
    - scan_flop_22 SDFHx1_ASAP7_75t_R + PLACED ( 135000 25380 ) N ;
    - scan_flop_23 SDFHx1_ASAP7_75t_R + PLACED ( 135000 25650 ) N ;
    - scan_flop_24 SDFHx1_ASAP7_75t_R + PLACED ( 205000 23760 ) N ;
    - scan_flop_25 SDFHx1_ASAP7_75t_R + PLACED ( 205000 24030 ) N ;
    - scan_flop_26 SDFHx1_ASAP7_75t_R + PLACED ( 205000 24300 ) N ;
    - scan_flop_27 SDFHx1_ASAP7_75t_R + PLACED ( 205000 24570 ) N ;
    - scan_flop_28 SDFHx1_ASAP7_75t_R + PLACED ( 205000 24840 ) N ;
    - scan_flop_29 SDFHx1_ASAP7_75t_R + PLACED ( 205000 25110 ) N ;
    - scan_flop_30 SDFHx1_ASAP7_75t_R + PLACED ( 205000 25380 ) N ;
    - scan_flop_31 SDFHx1_ASAP7_75t_R + PLACED ( 205000 25650 ) N ;
    - spare_00_inv_0 INVx2_ASAP7_75t_R + PLACED ( 100000 26460 ) N ;
    - spare_00_inv_1 INVx2_ASAP7_75t_R + PLACED ( 100270 26460 ) N ;
    - spare_00_inv_2 INVx2_ASAP7_75t_R + PLACED ( 100540 26460 ) N ;
    - spare_00_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 100810 26460 ) N ;
    - spare_00_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 101188 26460 ) N ;
    - spare_00_nand2_2 NAND2x1_ASAP7_75t_R + PLACED ( 101566 26460 ) N ;
    - spare_00_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 101944 26460 ) N ;
    - spare_00_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 102322 26460 ) N ;
    - spare_00_nor2_2 NOR2x1_ASAP7_75t_R + PLACED ( 102700 26460 ) N ;
    - spare_00_aoi21_0 AOI21x1_ASAP7_75t_R + PLACED ( 103078 26460 ) N ;
    - spare_00_aoi21_1 AOI21x1_ASAP7_75t_R + PLACED ( 103564 26460 ) N ;
    - spare_00_aoi22_0 AOI22x1_ASAP7_75t_R + PLACED ( 104050 26460 ) N ;
    - spare_00_oai21_0 OAI21x1_ASAP7_75t_R + PLACED ( 100000 26730 ) FS ;
    - spare_00_oai21_1 OAI21x1_ASAP7_75t_R + PLACED ( 100486 26730 ) FS ;
    - spare_00_oai22_0 OAI22x1_ASAP7_75t_R + PLACED ( 100972 26730 ) FS ;
    - spare_00_xor2_0 XOR2x1_ASAP7_75t_R + PLACED ( 101566 26730 ) FS ;
    - spare_00_xor2_1 XOR2x1_ASAP7_75t_R + PLACED ( 102268 26730 ) FS ;
    - spare_00_buf2_0 BUFx2_ASAP7_75t_R + PLACED ( 102970 26730 ) FS ;
    - spare_00_buf2_1 BUFx2_ASAP7_75t_R + PLACED ( 103294 26730 ) FS ;
    - spare_00_buf4_0 BUFx4_ASAP7_75t_R + PLACED ( 103618 26730 ) FS ;
    - spare_00_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 100000 27000 ) N ;
    - spare_00_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 101404 27000 ) N ;
    - spare_00_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 102808 27000 ) N ;
    - spare_00_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 103024 27000 ) N ;
    - spare_00_tie_2 TIELOx1_ASAP7_75t_R + PLACED ( 103240 27000 ) N ;
    - spare_01_inv_0 INVx2_ASAP7_75t_R + PLACED ( 170000 26460 ) N ;
    - spare_01_inv_1 INVx2_ASAP7_75t_R + PLACED ( 170270 26460 ) N ;
    - spare_01_inv_2 INVx2_ASAP7_75t_R + PLACED ( 170540 26460 ) N ;
    - spare_01_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 170810 26460 ) N ;
    - spare_01_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 171188 26460 ) N ;
    - spare_01_nand2_2 NAND2x1_ASAP7_75t_R + PLACED ( 171566 26460 ) N ;
    - spare_01_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 171944 26460 ) N ;
    - spare_01_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 172322 26460 ) N ;
    - spare_01_nor2_2 NOR2x1_ASAP7_75t_R + PLACED ( 172700 26460 ) N ;
    - spare_01_aoi21_0 AOI21x1_ASAP7_75t_R + PLACED ( 173078 26460 ) N ;
    - spare_01_aoi21_1 AOI21x1_ASAP7_75t_R + PLACED ( 173564 26460 ) N ;
    - spare_01_aoi22_0 AOI22x1_ASAP7_75t_R + PLACED ( 174050 26460 ) N ;
    - spare_01_oai21_0 OAI21x1_ASAP7_75t_R + PLACED ( 170000 26730 ) FS ;
    - spare_01_oai21_1 OAI21x1_ASAP7_75t_R + PLACED ( 170486 26730 ) FS ;
    - spare_01_oai22_0 OAI22x1_ASAP7_75t_R + PLACED ( 170972 26730 ) FS ;
    - spare_01_xor2_0 XOR2x1_ASAP7_75t_R + PLACED ( 171566 26730 ) FS ;
    - spare_01_xor2_1 XOR2x1_ASAP7_75t_R + PLACED ( 172268 26730 ) FS ;
    - spare_01_buf2_0 BUFx2_ASAP7_75t_R + PLACED ( 172970 26730 ) FS ;
    - spare_01_buf2_1 BUFx2_ASAP7_75t_R + PLACED ( 173294 26730 ) FS ;
    - spare_01_buf4_0 BUFx4_ASAP7_75t_R + PLACED ( 173618 26730 ) FS ;
    - spare_01_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 170000 27000 ) N ;
    - spare_01_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 171404 27000 ) N ;
    - spare_01_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 172808 27000 ) N ;
    - spare_01_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 173024 27000 ) N ;
    - spare_01_tie_2 TIELOx1_ASAP7_75t_R + PLACED ( 173240 27000 ) N ;
END COMPONENTS
PINS 65 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 63000 54270 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 65000 54270 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 63240 54270 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 65240 54270 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 63480 54270 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 65480 54270 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 63720 54270 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 65720 54270 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 133000 54270 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 135000 54270 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 133240 54270 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 135240 54270 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 133480 54270 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 135480 54270 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 133720 54270 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 135720 54270 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 203000 54270 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 205000 54270 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 203240 54270 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 205240 54270 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 203480 54270 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 205480 54270 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 203720 54270 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 205720 54270 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 203000 54270 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 205000 54270 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 203240 54270 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 205240 54270 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 203480 54270 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 205480 54270 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 203720 54270 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 205720 54270 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 63000 0 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 65000 0 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 63240 0 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 65240 0 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 63480 0 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 65480 0 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 63720 0 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 65720 0 ) N ;
    - scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 133000 0 ) N ;
    - scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 135000 0 ) N ;
    - scan_in[21] + NET scan_in[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 133240 0 ) N ;
    - scan_out[21] + NET scan_out[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 135240 0 ) N ;
    - scan_in[22] + NET scan_in[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 133480 0 ) N ;
    - scan_out[22] + NET scan_out[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 135480 0 ) N ;
    - scan_in[23] + NET scan_in[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 133720 0 ) N ;
    - scan_out[23] + NET scan_out[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 135720 0 ) N ;
    - scan_in[24] + NET scan_in[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 203000 0 ) N ;
    - scan_out[24] + NET scan_out[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 205000 0 ) N ;
    - scan_in[25] + NET scan_in[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 203240 0 ) N ;
    - scan_out[25] + NET scan_out[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 205240 0 ) N ;
    - scan_in[26] + NET scan_in[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 203480 0 ) N ;
    - scan_out[26] + NET scan_out[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 205480 0 ) N ;
    - scan_in[27] + NET scan_in[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 203720 0 ) N ;
    - scan_out[27] + NET scan_out[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 205720 0 ) N ;
    - scan_in[28] + NET scan_in[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 203000 0 ) N ;
    - scan_out[28] + NET scan_out[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 205000 0 ) N ;
    - scan_in[29] + NET scan_in[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 203240 0 ) N ;
    - scan_out[29] + NET scan_out[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 205240 0 ) N ;
    - scan_in[30] + NET scan_in[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 203480 0 ) N ;
    - scan_out[30] + NET scan_out[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 205480 0 ) N ;
    - scan_in[31] + NET scan_in[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 203720 0 ) N ;
    - scan_out[31] + NET scan_out[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 205720 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 135000 54270 ) N ;
END PINS
BLOCKAGES 8 ;
    - PLACEMENT + COMPONENT u_partition_0 RECT ( 0 32130 ) ( 61080 54270 ) ;
    - PLACEMENT + COMPONENT u_partition_1 RECT ( 68920 32130 ) ( 131080 54270 ) ;
    - PLACEMENT + COMPONENT u_partition_2 RECT ( 138920 32130 ) ( 201080 54270 ) ;
    - PLACEMENT + COMPONENT u_partition_3 RECT ( 208920 32130 ) ( 270000 54270 ) ;
    - PLACEMENT + COMPONENT u_partition_4 RECT ( 0 0 ) ( 61080 22140 ) ;
    - PLACEMENT + COMPONENT u_partition_5 RECT ( 68920 0 ) ( 131080 22140 ) ;
    - PLACEMENT + COMPONENT u_partition_6 RECT ( 138920 0 ) ( 201080 22140 ) ;
    - PLACEMENT + COMPONENT u_partition_7 RECT ( 208920 0 ) ( 270000 22140 ) ;
END BLOCKAGES
NETS 103 ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_flop_0 SI ) + USE SIGNAL ;
    - scan_q_0 ( scan_flop_0 QN ) ( u_partition_0 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_partition_0 scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( scan_flop_1 SI ) + USE SIGNAL ;
    - scan_q_1 ( scan_flop_1 QN ) ( u_partition_0 scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_partition_0 scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( scan_flop_2 SI ) + USE SIGNAL ;
    - scan_q_2 ( scan_flop_2 QN ) ( u_partition_0 scan_in[2] ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_partition_0 scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( scan_flop_3 SI ) + USE SIGNAL ;
    - scan_q_3 ( scan_flop_3 QN ) ( u_partition_0 scan_in[3] ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_partition_0 scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( scan_flop_4 SI ) + USE SIGNAL ;
    - scan_q_4 ( scan_flop_4 QN ) ( u_partition_1 scan_in[0] ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_partition_1 scan_out[0] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( scan_flop_5 SI ) + USE SIGNAL ;
    - scan_q_5 ( scan_flop_5 QN ) ( u_partition_1 scan_in[1] ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_partition_1 scan_out[1] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( scan_flop_6 SI ) + USE SIGNAL ;
    - scan_q_6 ( scan_flop_6 QN ) ( u_partition_1 scan_in[2] ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_partition_1 scan_out[2] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( scan_flop_7 SI ) + USE SIGNAL ;
    - scan_q_7 ( scan_flop_7 QN ) ( u_partition_1 scan_in[3] ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_partition_1 scan_out[3] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( scan_flop_8 SI ) + USE SIGNAL ;
    - scan_q_8 ( scan_flop_8 QN ) ( u_partition_2 scan_in[0] ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( u_partition_2 scan_out[0] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( scan_flop_9 SI ) + USE SIGNAL ;
    - scan_q_9 ( scan_flop_9 QN ) ( u_partition_2 scan_in[1] ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( u_partition_2 scan_out[1] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( scan_flop_10 SI ) + USE SIGNAL ;
    - scan_q_10 ( scan_flop_10 QN ) ( u_partition_2 scan_in[2] ) + USE SIGNAL ;
    - scan_out[10] ( PIN scan_out[10] ) ( u_partition_2 scan_out[2] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( scan_flop_11 SI ) + USE SIGNAL ;
    - scan_q_11 ( scan_flop_11 QN ) ( u_partition_2 scan_in[3] ) + USE SIGNAL ;
    - scan_out[11] ( PIN scan_out[11] ) ( u_partition_2 scan_out[3] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( scan_flop_12 SI ) + USE SIGNAL ;
    - scan_q_12 ( scan_flop_12 QN ) ( u_partition_3 scan_in[0] ) + USE SIGNAL ;
    - scan_out[12] ( PIN scan_out[12] ) ( u_partition_3 scan_out[0] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( scan_flop_13 SI ) + USE SIGNAL ;
    - scan_q_13 ( scan_flop_13 QN ) ( u_partition_3 scan_in[1] ) + USE SIGNAL ;
    - scan_out[13] ( PIN scan_out[13] ) ( u_partition_3 scan_out[1] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( scan_flop_14 SI ) + USE SIGNAL ;
    - scan_q_14 ( scan_flop_14 QN ) ( u_partition_3 scan_in[2] ) + USE SIGNAL ;
    - scan_out[14] ( PIN scan_out[14] ) ( u_partition_3 scan_out[2] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( scan_flop_15 SI ) + USE SIGNAL ;
    - scan_q_15 ( scan_flop_15 QN ) ( u_partition_3 scan_in[3] ) + USE SIGNAL ;
    - scan_out[15] ( PIN scan_out[15] ) ( u_partition_3 scan_out[3] ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( scan_flop_16 SI ) + USE SIGNAL ;
    - scan_q_16 ( scan_flop_16 QN ) ( u_partition_4 scan_in[0] ) + USE SIGNAL ;
    - scan_out[16] ( PIN scan_out[16] ) ( u_partition_4 scan_out[0] ) + USE SIGNAL ;
    - scan_in[17] ( PIN scan_in[17] ) ( scan_flop_17 SI ) + USE SIGNAL ;
    - scan_q_17 ( scan_flop_17 QN ) ( u_partition_4 scan_in[1] ) + USE SIGNAL ;
    - scan_out[17] ( PIN scan_out[17] ) ( u_partition_4 scan_out[1] ) + USE SIGNAL ;
    - scan_in[18] ( PIN scan_in[18] ) ( scan_flop_18 SI ) + USE SIGNAL ;
    - scan_q_18 ( scan_flop_18 QN ) ( u_partition_4 scan_in[2] ) + USE SIGNAL ;
    - scan_out[18] ( PIN scan_out[18] ) ( u_partition_4 scan_out[2] ) + USE SIGNAL ;
    - scan_in[19] ( PIN scan_in[19] ) ( scan_flop_19 SI ) + USE SIGNAL ;
    - scan_q_19 ( scan_flop_19 QN ) ( u_partition_4 scan_in[3] ) + USE SIGNAL ;
    - scan_out[19] ( PIN scan_out[19] ) ( u_partition_4 scan_out[3] ) + USE SIGNAL ;
    - scan_in[20] ( PIN scan_in[20] ) ( scan_flop_20 SI ) + USE SIGNAL ;
    - scan_q_20 ( scan_flop_20 QN ) ( u_partition_5 scan_in[0] ) + USE SIGNAL ;
    - scan_out[20] ( PIN scan_out[20] ) ( u_partition_5 scan_out[0] ) + USE SIGNAL ;
    - scan_in[21] ( PIN scan_in[21] ) ( scan_flop_21 SI ) + USE SIGNAL ;
    - scan_q_21 ( scan_flop_21 QN ) ( u_partition_5 scan_in[1] ) + USE SIGNAL ;
    - scan_out[21] ( PIN scan_out[21] ) ( u_partition_5 scan_out[1] ) + USE SIGNAL ;
    - scan_in[22] ( PIN scan_in[22] ) ( scan_flop_22 SI ) + USE SIGNAL ;
    - scan_q_22 ( scan_flop_22 QN ) ( u_partition_5 scan_in[2] ) + USE SIGNAL ;
    - scan_out[22] ( PIN scan_out[22] ) ( u_partition_5 scan_out[2] ) + USE SIGNAL ;
    - scan_in[23] ( PIN scan_in[23] ) ( scan_flop_23 SI ) + USE SIGNAL ;
    - scan_q_23 ( scan_flop_23 QN ) ( u_partition_5 scan_in[3] ) + USE SIGNAL ;
    - scan_out[23] ( PIN scan_out[23] ) ( u_partition_5 scan_out[3] ) + USE SIGNAL ;
    - scan_in[24] ( PIN scan_in[24] ) ( scan_flop_24 SI ) + USE SIGNAL ;
    - scan_q_24 ( scan_flop_24 QN ) ( u_partition_6 scan_in[0] ) + USE SIGNAL ;
    - scan_out[24] ( PIN scan_out[24] ) ( u_partition_6 scan_out[0] ) + USE SIGNAL ;
    - scan_in[25] ( PIN scan_in[25] ) ( scan_flop_25 SI ) + USE SIGNAL ;
    - scan_q_25 ( scan_flop_25 QN ) ( u_partition_6 scan_in[1] ) + USE SIGNAL ;
    - scan_out[25] ( PIN scan_out[25] ) ( u_partition_6 scan_out[1] ) + USE SIGNAL ;
    - scan_in[26] ( PIN scan_in[26] ) ( scan_flop_26 SI ) + USE SIGNAL ;
    - scan_q_26 ( scan_flop_26 QN ) ( u_partition_6 scan_in[2] ) + USE SIGNAL ;
    - scan_out[26] ( PIN scan_out[26] ) ( u_partition_6 scan_out[2] ) + USE SIGNAL ;
    - scan_in[27] ( PIN scan_in[27] ) ( scan_flop_27 SI ) + USE SIGNAL ;
    - scan_q_27 ( scan_flop_27 QN ) ( u_partition_6 scan_in[3] ) + USE SIGNAL ;
    - scan_out[27] ( PIN scan_out[27] ) ( u_partition_6 scan_out[3] ) + USE SIGNAL ;
    - scan_in[28] ( PIN scan_in[28] ) ( scan_flop_28 SI ) + USE SIGNAL ;
    - scan_q_28 ( scan_flop_28 QN ) ( u_partition_7 scan_in[0] ) + USE SIGNAL ;
    - scan_out[28] ( PIN scan_out[28] ) ( u_partition_7 scan_out[0] ) + USE SIGNAL ;
    - scan_in[29] ( PIN scan_in[29] ) ( scan_flop_29 SI ) + USE SIGNAL ;
    - scan_q_29 ( scan_flop_29 QN ) ( u_partition_7 scan_in[1] ) + USE SIGNAL ;
    - scan_out[29] ( PIN scan_out[29] ) ( u_partition_7 scan_out[1] ) + USE SIGNAL ;
    - scan_in[30] ( PIN scan_in[30] ) ( scan_flop_30 SI ) + USE SIGNAL ;
    - scan_q_30 ( scan_flop_30 QN ) ( u_partition_7 scan_in[2] ) + USE SIGNAL ;
    - scan_out[30] ( PIN scan_out[30] ) ( u_partition_7 scan_out[2] ) + USE SIGNAL ;
    - scan_in[31] ( PIN scan_in[31] ) ( scan_flop_31 SI ) + USE SIGNAL ;
    - scan_q_31 ( scan_flop_31 QN ) ( u_partition_7 scan_in[3] ) + USE SIGNAL ;
    - scan_out[31] ( PIN scan_out[31] ) ( u_partition_7 scan_out[3] ) + USE SIGNAL ;
    - spare_00_tie_0 ( spare_00_tie_0 L ) ( spare_00_inv_0 A ) ( spare_00_nand2_0 A ) ( spare_00_nand2_1 B ) ( spare_00_nor2_0 A ) ( spare_00_nor2_1 B ) ( spare_00_aoi21_0 A1 ) ( spare_00_aoi21_1 A1 ) ( spare_00_aoi22_0 A1 ) ( spare_00_aoi22_0 B2 ) ( spare_00_oai21_0 B ) ( spare_00_oai21_1 B ) ( spare_00_oai22_0 B1 ) ( spare_00_xor2_0 B ) ( spare_00_buf2_0 A ) ( spare_00_flop_0 D ) ( spare_00_flop_1 D ) + USE SIGNAL ;
    - spare_00_tie_1 ( spare_00_tie_1 L ) ( spare_00_inv_1 A ) ( spare_00_nand2_0 B ) ( spare_00_nand2_2 A ) ( spare_00_nor2_0 B ) ( spare_00_nor2_2 A ) ( spare_00_aoi21_0 A2 ) ( spare_00_aoi21_1 A2 ) ( spare_00_aoi22_0 A2 ) ( spare_00_oai21_0 A1 ) ( spare_00_oai21_1 A1 ) ( spare_00_oai22_0 A1 ) ( spare_00_oai22_0 B2 ) ( spare_00_xor2_1 A ) ( spare_00_buf2_1 A ) ( spare_00_flop_0 SE ) ( spare_00_flop_1 SE ) + USE SIGNAL ;
    - spare_00_tie_2 ( spare_00_tie_2 L ) ( spare_00_inv_2 A ) ( spare_00_nand2_1 A ) ( spare_00_nand2_2 B ) ( spare_00_nor2_1 A ) ( spare_00_nor2_2 B ) ( spare_00_aoi21_0 B ) ( spare_00_aoi21_1 B ) ( spare_00_aoi22_0 B1 ) ( spare_00_oai21_0 A2 ) ( spare_00_oai21_1 A2 ) ( spare_00_oai22_0 A2 ) ( spare_00_xor2_0 A ) ( spare_00_xor2_1 B ) ( spare_00_buf4_0 A ) ( spare_00_flop_0 SI ) ( spare_00_flop_1 SI ) + USE SIGNAL ;
    - spare_01_tie_0 ( spare_01_tie_0 L ) ( spare_01_inv_0 A ) ( spare_01_nand2_0 A ) ( spare_01_nand2_1 B ) ( spare_01_nor2_0 A ) ( spare_01_nor2_1 B ) ( spare_01_aoi21_0 A1 ) ( spare_01_aoi21_1 A1 ) ( spare_01_aoi22_0 A1 ) ( spare_01_aoi22_0 B2 ) ( spare_01_oai21_0 B ) ( spare_01_oai21_1 B ) ( spare_01_oai22_0 B1 ) ( spare_01_xor2_0 B ) ( spare_01_buf2_0 A ) ( spare_01_flop_0 D ) ( spare_01_flop_1 D ) + USE SIGNAL ;
    - spare_01_tie_1 ( spare_01_tie_1 L ) ( spare_01_inv_1 A ) ( spare_01_nand2_0 B ) ( spare_01_nand2_2 A ) ( spare_01_nor2_0 B ) ( spare_01_nor2_2 A ) ( spare_01_aoi21_0 A2 ) ( spare_01_aoi21_1 A2 ) ( spare_01_aoi22_0 A2 ) ( spare_01_oai21_0 A1 ) ( spare_01_oai21_1 A1 ) ( spare_01_oai22_0 A1 ) ( spare_01_oai22_0 B2 ) ( spare_01_xor2_1 A ) ( spare_01_buf2_1 A ) ( spare_01_flop_0 SE ) ( spare_01_flop_1 SE ) + USE SIGNAL ;
    - spare_01_tie_2 ( spare_01_tie_2 L ) ( spare_01_inv_2 A ) ( spare_01_nand2_1 A ) ( spare_01_nand2_2 B ) ( spare_01_nor2_1 A ) ( spare_01_nor2_2 B ) ( spare_01_aoi21_0 B ) ( spare_01_aoi21_1 B ) ( spare_01_aoi22_0 B1 ) ( spare_01_oai21_0 A2 ) ( spare_01_oai21_1 A2 ) ( spare_01_oai22_0 A2 ) ( spare_01_xor2_0 A ) ( spare_01_xor2_1 B ) ( spare_01_buf4_0 A ) ( spare_01_flop_0 SI ) ( spare_01_flop_1 SI ) + USE SIGNAL ;
    - clk ( PIN clk ) ( scan_flop_0 CLK ) ( scan_flop_1 CLK ) ( scan_flop_2 CLK ) ( scan_flop_3 CLK ) ( scan_flop_4 CLK ) ( scan_flop_5 CLK ) ( scan_flop_6 CLK ) ( scan_flop_7 CLK ) ( scan_flop_8 CLK ) ( scan_flop_9 CLK ) ( scan_flop_10 CLK ) ( scan_flop_11 CLK ) ( scan_flop_12 CLK ) ( scan_flop_13 CLK ) ( scan_flop_14 CLK ) ( scan_flop_15 CLK ) ( scan_flop_16 CLK ) ( scan_flop_17 CLK ) ( scan_flop_18 CLK ) ( scan_flop_19 CLK ) ( scan_flop_20 CLK ) ( scan_flop_21 CLK ) ( scan_flop_22 CLK ) ( scan_flop_23 CLK ) ( scan_flop_24 CLK ) ( scan_flop_25 CLK ) ( scan_flop_26 CLK ) ( scan_flop_27 CLK ) ( scan_flop_28 CLK ) ( scan_flop_29 CLK ) ( scan_flop_30 CLK ) ( scan_flop_31 CLK ) ( spare_00_flop_0 CLK ) ( spare_00_flop_1 CLK ) ( spare_01_flop_0 CLK ) ( spare_01_flop_1 CLK ) + USE CLOCK ;
END NETS
END DESIGN
