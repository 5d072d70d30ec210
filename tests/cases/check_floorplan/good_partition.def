VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hsr_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 90000 ) ;
ROW core_0 asap7sc7p5t 21600 540 N DO 1400 BY 1 STEP 54 0 ;
ROW core_1 asap7sc7p5t 21600 810 FS DO 1400 BY 1 STEP 54 0 ;
ROW core_2 asap7sc7p5t 21600 1080 N DO 1400 BY 1 STEP 54 0 ;
ROW core_3 asap7sc7p5t 21600 1350 FS DO 1400 BY 1 STEP 54 0 ;
ROW core_4 asap7sc7p5t 21600 1620 N DO 1400 BY 1 STEP 54 0 ;
ROW core_5 asap7sc7p5t 21600 1890 FS DO 1400 BY 1 STEP 54 0 ;
ROW core_6 asap7sc7p5t 21600 2160 N DO 1400 BY 1 STEP 54 0 ;
ROW core_7 asap7sc7p5t 21600 2430 FS DO 1400 BY 1 STEP 54 0 ;
ROW core_8 asap7sc7p5t 21600 2700 N DO 1400 BY 1 STEP 54 0 ;
ROW core_9 asap7sc7p5t 21600 2970 FS DO 1400 BY 1 STEP 54 0 ;
ROW core_10 asap7sc7p5t 21600 3240 N DO 1400 BY 1 STEP 54 0 ;
ROW core_11 asap7sc7p5t 21600 3510 FS DO 1400 BY 1 STEP 54 0 ;
ROW core_12 asap7sc7p5t 21600 3780 N DO 1400 BY 1 STEP 54 0 ;
ROW core_13 asap7sc7p5t 21600 4050 FS DO 1400 BY 1 STEP 54 0 ;
ROW core_14 asap7sc7p5t 21600 4320 N DO 1400 BY 1 STEP 54 0 ;
ROW core_15 asap7sc7p5t 21600 4590 FS DO 1400 BY 1 STEP 54 0 ;
ROW core_16 asap7sc7p5t 21600 4860 N DO 1400 BY 1 STEP 54 0 ;
ROW core_17 asap7sc7p5t 21600 5130 FS DO 1400 BY 1 STEP 54 0 ;
ROW core_18 asap7sc7p5t 21600 5400 N DO 1400 BY 1 STEP 54 0 ;
ROW core_19 asap7sc7p5t 21600 5670 FS DO 1400 BY 1 STEP 54 0 ;
ROW core_20 asap7sc7p5t 21600 5940 N DO 1400 BY 1 STEP 54 0 ;
ROW core_21 asap7sc7p5t 21600 6210 FS DO 1400 BY 1 STEP 54 0 ;
ROW core_22 asap7sc7p5t 21600 6480 N DO 1400 BY 1 STEP 54 0 ;
ROW core_23 asap7sc7p5t 21600 6750 FS DO 1400 BY 1 STEP 54 0 ;
ROW core_24 asap7sc7p5t 21600 7020 N DO 1400 BY 1 STEP 54 0 ;
ROW core_25 asap7sc7p5t 21600 7290 FS DO 1400 BY 1 STEP 54 0 ;
ROW core_26 asap7sc7p5t 21600 7560 N DO 1400 BY 1 STEP 54 0 ;
ROW core_27 asap7sc7p5t 21600 7830 FS DO 1400 BY 1 STEP 54 0 ;
ROW core_28 asap7sc7p5t 21600 8100 N DO 1400 BY 1 STEP 54 0 ;
ROW core_29 asap7sc7p5t 21600 8370 FS DO 1400 BY 1 STEP 54 0 ;
ROW core_30 asap7sc7p5t 21600 8640 N DO 1400 BY 1 STEP 54 0 ;
ROW core_31 asap7sc7p5t 21600 8910 FS DO 1400 BY 1 STEP 54 0 ;
ROW core_32 asap7sc7p5t 21600 9180 N DO 1400 BY 1 STEP 54 0 ;
ROW core_33 asap7sc7p5t 21600 9450 FS DO 1400 BY 1 STEP 54 0 ;
ROW core_34 asap7sc7p5t 21600 9720 N DO 1400 BY 1 STEP 54 0 ;
ROW core_35 asap7sc7p5t 21600 9990 FS DO 1400 BY 1 STEP 54 0 ;
ROW core_36 asap7sc7p5t 21600 10260 N DO 1400 BY 1 STEP 54 0 ;
ROW core_37 asap7sc7p5t 21600 10530 FS DO 1400 BY 1 STEP 54 0 ;
ROW core_38 asap7sc7p5t 21600 10800 N DO 1400 BY 1 STEP 54 0 ;
ROW core_39 asap7sc7p5t 21600 11070 FS DO 1400 BY 1 STEP 54 0 ;
COMPONENTS 39 ;
    - u_sram_west fakeram_256x128 + FIXED ( 0 3000 ) FN + HALO 2160 1080 2160 1080 ;
    - u_sram_east fakeram_256x128 + FIXED ( 103280 3000 ) N + HALO 2160 1080 2160 1080 ;
    - chain_0_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 40000 1080 ) N ;
    - chain_0_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 40000 1620 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 41000 2160 ) N ;
    - chain_1_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 42000 1080 ) N ;
    - chain_1_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 42000 1620 ) N ;
    - scan_out_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 43000 2160 ) N ;
    - chain_2_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 44000 1080 ) N ;
    - chain_2_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 44000 1620 ) N ;
    - scan_out_buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 45000 2160 ) N ;
    - chain_3_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 46000 1080 ) N ;
    - chain_3_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 46000 1620 ) N ;
    - scan_out_buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 47000 2160 ) N ;
    - spare_00_inv_0 INVx2_ASAP7_75t_R + PLACED ( 48000 2700 ) N ;
    - spare_00_inv_1 INVx2_ASAP7_75t_R + PLACED ( 48270 2700 ) N ;
    - spare_00_inv_2 INVx2_ASAP7_75t_R + PLACED ( 48540 2700 ) N ;
    - spare_00_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 48810 2700 ) N ;
    - spare_00_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 49188 2700 ) N ;
    - spare_00_nand2_2 NAND2x1_ASAP7_75t_R + PLACED ( 49566 2700 ) N ;
    - spare_00_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 49944 2700 ) N ;
    - spare_00_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 50322 2700 ) N ;
    - spare_00_nor2_2 NOR2x1_ASAP7_75t_R + PLACED ( 50700 2700 ) N ;
    - spare_00_aoi21_0 AOI21x1_ASAP7_75t_R + PLACED ( 51078 2700 ) N ;
    - spare_00_aoi21_1 AOI21x1_ASAP7_75t_R + PLACED ( 51564 2700 ) N ;
    - spare_00_aoi22_0 AOI22x1_ASAP7_75t_R + PLACED ( 52050 2700 ) N ;
    - spare_00_oai21_0 OAI21x1_ASAP7_75t_R + PLACED ( 48000 2970 ) FS ;
    - spare_00_oai21_1 OAI21x1_ASAP7_75t_R + PLACED ( 48486 2970 ) FS ;
    - spare_00_oai22_0 OAI22x1_ASAP7_75t_R + PLACED ( 48972 2970 ) FS ;
    - spare_00_xor2_0 XOR2x1_ASAP7_75t_R + PLACED ( 49566 2970 ) FS ;
    - spare_00_xor2_1 XOR2x1_ASAP7_75t_R + PLACED ( 50268 2970 ) FS ;
    - spare_00_buf2_0 BUFx2_ASAP7_75t_R + PLACED ( 50970 2970 ) FS ;
    - spare_00_buf2_1 BUFx2_ASAP7_75t_R + PLACED ( 51294 2970 ) FS ;
    - spare_00_buf4_0 BUFx4_ASAP7_75t_R + PLACED ( 51618 2970 ) FS ;
    - spare_00_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 48000 3240 ) N ;
    - spare_00_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 49404 3240 ) N ;
    - spare_00_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 50808 3240 ) N ;
    - spare_00_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 51024 3240 ) N ;
    - spare_00_tie_2 TIELOx1_ASAP7_75t_R + PLACED ( 51240 3240 ) N ;
END COMPONENTS
PINS 9 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 41000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 42000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 43000 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 44000 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 45000 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 46000 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 47000 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60000 0 ) N ;
END PINS
NETS 20 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_0_flop_0 SI ) + USE SIGNAL ;
    - chain_0_q0 ( chain_0_flop_0 QN ) ( chain_0_flop_1 SI ) + USE SIGNAL ;
    - chain_0_q1 ( chain_0_flop_1 QN ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_buffer_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain_1_flop_0 SI ) + USE SIGNAL ;
    - chain_1_q0 ( chain_1_flop_0 QN ) ( chain_1_flop_1 SI ) + USE SIGNAL ;
    - chain_1_q1 ( chain_1_flop_1 QN ) ( scan_out_buffer_1 A ) + USE SIGNAL ;
    - scan_out[1] ( scan_out_buffer_1 Y ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain_2_flop_0 SI ) + USE SIGNAL ;
    - chain_2_q0 ( chain_2_flop_0 QN ) ( chain_2_flop_1 SI ) + USE SIGNAL ;
    - chain_2_q1 ( chain_2_flop_1 QN ) ( scan_out_buffer_2 A ) + USE SIGNAL ;
    - scan_out[2] ( scan_out_buffer_2 Y ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain_3_flop_0 SI ) + USE SIGNAL ;
    - chain_3_q0 ( chain_3_flop_0 QN ) ( chain_3_flop_1 SI ) + USE SIGNAL ;
    - chain_3_q1 ( chain_3_flop_1 QN ) ( scan_out_buffer_3 A ) + USE SIGNAL ;
    - scan_out[3] ( scan_out_buffer_3 Y ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - spare_00_tie_0 ( spare_00_tie_0 L ) ( spare_00_inv_0 A ) ( spare_00_nand2_0 A ) ( spare_00_nand2_1 B ) ( spare_00_nor2_0 A ) ( spare_00_nor2_1 B ) ( spare_00_aoi21_0 A1 ) ( spare_00_aoi21_1 A1 ) ( spare_00_aoi22_0 A1 ) ( spare_00_aoi22_0 B2 ) ( spare_00_oai21_0 B ) ( spare_00_oai21_1 B ) ( spare_00_oai22_0 B1 ) ( spare_00_xor2_0 B ) ( spare_00_buf2_0 A ) ( spare_00_flop_0 D ) ( spare_00_flop_1 D ) + USE SIGNAL ;
    - spare_00_tie_1 ( spare_00_tie_1 L ) ( spare_00_inv_1 A ) ( spare_00_nand2_0 B ) ( spare_00_nand2_2 A ) ( spare_00_nor2_0 B ) ( spare_00_nor2_2 A ) ( spare_00_aoi21_0 A2 ) ( spare_00_aoi21_1 A2 ) ( spare_00_aoi22_0 A2 ) ( spare_00_oai21_0 A1 ) ( spare_00_oai21_1 A1 ) ( spare_00_oai22_0 A1 ) ( spare_00_oai22_0 B2 ) ( spare_00_xor2_1 A ) ( spare_00_buf2_1 A ) ( spare_00_flop_0 SE ) ( spare_00_flop_1 SE ) + USE SIGNAL ;
    - spare_00_tie_2 ( spare_00_tie_2 L ) ( spare_00_inv_2 A ) ( spare_00_nand2_1 A ) ( spare_00_nand2_2 B ) ( spare_00_nor2_1 A ) ( spare_00_nor2_2 B ) ( spare_00_aoi21_0 B ) ( spare_00_aoi21_1 B ) ( spare_00_aoi22_0 B1 ) ( spare_00_oai21_0 A2 ) ( spare_00_oai21_1 A2 ) ( spare_00_oai22_0 A2 ) ( spare_00_xor2_0 A ) ( spare_00_xor2_1 B ) ( spare_00_buf4_0 A ) ( spare_00_flop_0 SI ) ( spare_00_flop_1 SI ) + USE SIGNAL ;
    - clk ( PIN clk ) ( chain_0_flop_0 CLK ) ( chain_0_flop_1 CLK ) ( chain_1_flop_0 CLK ) ( chain_1_flop_1 CLK ) ( chain_2_flop_0 CLK ) ( chain_2_flop_1 CLK ) ( chain_3_flop_0 CLK ) ( chain_3_flop_1 CLK ) ( spare_00_flop_0 CLK ) ( spare_00_flop_1 CLK ) + USE CLOCK ;
END NETS
END DESIGN
