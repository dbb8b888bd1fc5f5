VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fma_slot ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 50000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 160 BY 1 STEP 54 0 ;
TRACKS X 116 DO 134 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 134 STEP 80 LAYER Pad ;
TRACKS X 116 DO 134 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 134 STEP 80 LAYER M9 ;
TRACKS X 116 DO 134 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 134 STEP 80 LAYER M8 ;
TRACKS X 16 DO 169 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 169 STEP 64 LAYER M7 ;
TRACKS X 60 DO 224 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 169 STEP 64 LAYER M6 ;
TRACKS X 12 DO 225 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 225 STEP 48 LAYER M5 ;
TRACKS X 45 DO 299 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 225 STEP 48 LAYER M4 ;
TRACKS X 9 DO 300 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 300 STEP 36 LAYER M3 ;
TRACKS X 9 DO 300 STEP 36 LAYER M2 ;
TRACKS X 9 DO 300 STEP 36 LAYER M2 ;
TRACKS X 9 DO 300 STEP 36 LAYER M2 ;
TRACKS X 9 DO 300 STEP 36 LAYER M2 ;
TRACKS X 9 DO 300 STEP 36 LAYER M2 ;
TRACKS X 9 DO 300 STEP 36 LAYER M2 ;
TRACKS X 9 DO 300 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 40 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 40 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 40 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 40 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 40 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 40 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 39 STEP 270 LAYER M2 ;
TRACKS X 9 DO 300 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 300 STEP 36 LAYER M1 ;
VIAS 5 ;
    - via1_2_8640_18_1_240_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 240  ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( 27 -9 ) ( 45 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -45 -9 ) ( -27 9 ) ;
    - VIA34_1_2_58_52 + RECT M3 ( -40 -17 ) ( 40 17 ) + RECT M4 ( -46 -12 ) ( 46 12 ) + RECT V3 ( 17 -12 ) ( 35 12 ) + RECT V3 ( -35 -12 ) ( -17 12 ) ;
    - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( 17 -12 ) ( 41 12 ) + RECT V4 ( -41 -12 ) ( -17 12 ) ;
    - via5_6_120_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 77 ;
    - PHY_EDGE_ROW_0_Left_32 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - PHY_EDGE_ROW_0_Right_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 9612 1080 ) FN ;
    - PHY_EDGE_ROW_10_Left_42 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 3780 ) N ;
    - PHY_EDGE_ROW_10_Right_10 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 9612 3780 ) FN ;
    - PHY_EDGE_ROW_11_Left_43 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 4050 ) FS ;
    - PHY_EDGE_ROW_11_Right_11 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 9612 4050 ) S ;
    - PHY_EDGE_ROW_12_Left_44 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 4320 ) N ;
    - PHY_EDGE_ROW_12_Right_12 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 9612 4320 ) FN ;
    - PHY_EDGE_ROW_13_Left_45 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 4590 ) FS ;
    - PHY_EDGE_ROW_13_Right_13 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 9612 4590 ) S ;
    - PHY_EDGE_ROW_14_Left_46 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 4860 ) N ;
    - PHY_EDGE_ROW_14_Right_14 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 9612 4860 ) FN ;
    - PHY_EDGE_ROW_15_Left_47 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 5130 ) FS ;
    - PHY_EDGE_ROW_15_Right_15 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 9612 5130 ) S ;
    - PHY_EDGE_ROW_16_Left_48 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 5400 ) N ;
    - PHY_EDGE_ROW_16_Right_16 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 9612 5400 ) FN ;
    - PHY_EDGE_ROW_17_Left_49 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 5670 ) FS ;
    - PHY_EDGE_ROW_17_Right_17 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 9612 5670 ) S ;
    - PHY_EDGE_ROW_18_Left_50 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 5940 ) N ;
    - PHY_EDGE_ROW_18_Right_18 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 9612 5940 ) FN ;
    - PHY_EDGE_ROW_19_Left_51 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 6210 ) FS ;
    - PHY_EDGE_ROW_19_Right_19 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 9612 6210 ) S ;
    - PHY_EDGE_ROW_1_Left_33 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1350 ) FS ;
    - PHY_EDGE_ROW_1_Right_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 9612 1350 ) S ;
    - PHY_EDGE_ROW_20_Left_52 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 6480 ) N ;
    - PHY_EDGE_ROW_20_Right_20 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 9612 6480 ) FN ;
    - PHY_EDGE_ROW_21_Left_53 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 6750 ) FS ;
    - PHY_EDGE_ROW_21_Right_21 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 9612 6750 ) S ;
    - PHY_EDGE_ROW_22_Left_54 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 7020 ) N ;
    - PHY_EDGE_ROW_22_Right_22 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 9612 7020 ) FN ;
    - PHY_EDGE_ROW_23_Left_55 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 7290 ) FS ;
    - PHY_EDGE_ROW_23_Right_23 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 9612 7290 ) S ;
    - PHY_EDGE_ROW_24_Left_56 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 7560 ) N ;
    - PHY_EDGE_ROW_24_Right_24 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 9612 7560 ) FN ;
    - PHY_EDGE_ROW_25_Left_57 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 7830 ) FS ;
    - PHY_EDGE_ROW_25_Right_25 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 9612 7830 ) S ;
    - PHY_EDGE_ROW_26_Left_58 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 8100 ) N ;
    - PHY_EDGE_ROW_26_Right_26 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 9612 8100 ) FN ;
    - PHY_EDGE_ROW_27_Left_59 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 8370 ) FS ;
    - PHY_EDGE_ROW_27_Right_27 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 9612 8370 ) S ;
    - PHY_EDGE_ROW_28_Left_60 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 8640 ) N ;
    - PHY_EDGE_ROW_28_Right_28 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 9612 8640 ) FN ;
    - PHY_EDGE_ROW_29_Left_61 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 8910 ) FS ;
    - PHY_EDGE_ROW_29_Right_29 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 9612 8910 ) S ;
    - PHY_EDGE_ROW_2_Left_34 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1620 ) N ;
    - PHY_EDGE_ROW_2_Right_2 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 9612 1620 ) FN ;
    - PHY_EDGE_ROW_30_Left_62 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 9180 ) N ;
    - PHY_EDGE_ROW_30_Right_30 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 9612 9180 ) FN ;
    - PHY_EDGE_ROW_31_Left_63 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 9450 ) FS ;
    - PHY_EDGE_ROW_31_Right_31 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 9612 9450 ) S ;
    - PHY_EDGE_ROW_3_Left_35 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1890 ) FS ;
    - PHY_EDGE_ROW_3_Right_3 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 9612 1890 ) S ;
    - PHY_EDGE_ROW_4_Left_36 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 2160 ) N ;
    - PHY_EDGE_ROW_4_Right_4 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 9612 2160 ) FN ;
    - PHY_EDGE_ROW_5_Left_37 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 2430 ) FS ;
    - PHY_EDGE_ROW_5_Right_5 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 9612 2430 ) S ;
    - PHY_EDGE_ROW_6_Left_38 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 2700 ) N ;
    - PHY_EDGE_ROW_6_Right_6 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 9612 2700 ) FN ;
    - PHY_EDGE_ROW_7_Left_39 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 2970 ) FS ;
    - PHY_EDGE_ROW_7_Right_7 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 9612 2970 ) S ;
    - PHY_EDGE_ROW_8_Left_40 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 3240 ) N ;
    - PHY_EDGE_ROW_8_Right_8 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 9612 3240 ) FN ;
    - PHY_EDGE_ROW_9_Left_41 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 3510 ) FS ;
    - PHY_EDGE_ROW_9_Right_9 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 9612 3510 ) S ;
    - r0 SDFHx1_ASAP7_75t_L + PLACED ( 2052 1080 ) N ;
    - r1 SDFHx1_ASAP7_75t_L + PLACED ( 5184 1350 ) FS ;
    - r2 SDFHx1_ASAP7_75t_L + PLACED ( 2214 1620 ) N ;
    - r3 SDFHx1_ASAP7_75t_L + PLACED ( 3240 1890 ) FS ;
    - r4 SDFHx1_ASAP7_75t_L + PLACED ( 3834 1350 ) FS ;
    - r5 SDFHx1_ASAP7_75t_L + PLACED ( 4806 1620 ) N ;
    - u0 INVx1_ASAP7_75t_L + PLACED ( 6426 1080 ) N ;
    - u1 INVx1_ASAP7_75t_L + PLACED ( 6264 1080 ) N ;
    - u2 BUFx2_ASAP7_75t_L + PLACED ( 6750 1080 ) N ;
    - u3 BUFx2_ASAP7_75t_L + PLACED ( 5724 1080 ) N ;
    - u4 BUFx2_ASAP7_75t_L + PLACED ( 4212 1080 ) N ;
    - u5 BUFx2_ASAP7_75t_L + PLACED ( 5994 1080 ) N ;
    - u6 TIELOx1_ASAP7_75t_L + PLACED ( 6588 1080 ) N ;
END COMPONENTS
PINS 18 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -4320 -144 ) ( 4320 144 )
        + LAYER M6 ( -4320 -5544 ) ( 4320 -5256 )
        + FIXED ( 5400 7377 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -4320 -144 ) ( 4320 144 )
        + LAYER M6 ( -4320 -5544 ) ( 4320 -5256 )
        + FIXED ( 5400 6993 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1980 42 ) N ;
    - cy_in + NET cy_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 2988 ) N ;
    - cy_out + NET cy_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 7740 42 ) N ;
    - op_a[0] + NET op_a[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1500 42 ) N ;
    - op_a[1] + NET op_a[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 8976 35 ) N ;
    - res_value[0] + NET res_value[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6780 42 ) N ;
    - res_value[1] + NET res_value[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 7260 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2460 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2940 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3420 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3900 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4380 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4860 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5340 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5820 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6300 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 7377 ) ( 9720 7377 )
      NEW M6 288 + SHAPE STRIPE ( 1080 1977 ) ( 9720 1977 )
      NEW M5 120 + SHAPE STRIPE ( 6972 1327 ) ( 6972 9473 )
      NEW M5 120 + SHAPE STRIPE ( 1572 1327 ) ( 1572 9473 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 9450 ) ( 9720 9450 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 8910 ) ( 9720 8910 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 8370 ) ( 9720 8370 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 7830 ) ( 9720 7830 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 7290 ) ( 9720 7290 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 6750 ) ( 9720 6750 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 6210 ) ( 9720 6210 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 5670 ) ( 9720 5670 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 5130 ) ( 9720 5130 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 4590 ) ( 9720 4590 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 4050 ) ( 9720 4050 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 3510 ) ( 9720 3510 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 2970 ) ( 9720 2970 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 2430 ) ( 9720 2430 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1890 ) ( 9720 1890 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 9720 1350 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 9450 ) ( 9720 9450 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 8910 ) ( 9720 8910 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 8370 ) ( 9720 8370 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 7830 ) ( 9720 7830 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 7290 ) ( 9720 7290 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 6750 ) ( 9720 6750 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 6210 ) ( 9720 6210 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 5670 ) ( 9720 5670 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 5130 ) ( 9720 5130 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 4590 ) ( 9720 4590 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 4050 ) ( 9720 4050 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 3510 ) ( 9720 3510 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 2970 ) ( 9720 2970 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 2430 ) ( 9720 2430 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1890 ) ( 9720 1890 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 9720 1350 )
      NEW M5 0 + SHAPE STRIPE ( 6972 7377 ) via5_6_120_288_1_2_58_322
      NEW M5 0 + SHAPE STRIPE ( 6972 1977 ) via5_6_120_288_1_2_58_322
      NEW M5 0 + SHAPE STRIPE ( 1572 7377 ) via5_6_120_288_1_2_58_322
      NEW M5 0 + SHAPE STRIPE ( 1572 1977 ) via5_6_120_288_1_2_58_322
      NEW M4 0 + SHAPE STRIPE ( 6972 9450 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6927 9450 ) ( 7017 9450 )
      NEW M3 0 + SHAPE STRIPE ( 6972 9450 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6972 9450 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6972 8910 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6927 8910 ) ( 7017 8910 )
      NEW M3 0 + SHAPE STRIPE ( 6972 8910 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6972 8910 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6972 8370 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6927 8370 ) ( 7017 8370 )
      NEW M3 0 + SHAPE STRIPE ( 6972 8370 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6972 8370 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6972 7830 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6927 7830 ) ( 7017 7830 )
      NEW M3 0 + SHAPE STRIPE ( 6972 7830 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6972 7830 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6972 7290 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6927 7290 ) ( 7017 7290 )
      NEW M3 0 + SHAPE STRIPE ( 6972 7290 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6972 7290 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6972 6750 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6927 6750 ) ( 7017 6750 )
      NEW M3 0 + SHAPE STRIPE ( 6972 6750 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6972 6750 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6972 6210 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6927 6210 ) ( 7017 6210 )
      NEW M3 0 + SHAPE STRIPE ( 6972 6210 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6972 6210 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6972 5670 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6927 5670 ) ( 7017 5670 )
      NEW M3 0 + SHAPE STRIPE ( 6972 5670 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6972 5670 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6972 5130 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6927 5130 ) ( 7017 5130 )
      NEW M3 0 + SHAPE STRIPE ( 6972 5130 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6972 5130 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6972 4590 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6927 4590 ) ( 7017 4590 )
      NEW M3 0 + SHAPE STRIPE ( 6972 4590 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6972 4590 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6972 4050 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6927 4050 ) ( 7017 4050 )
      NEW M3 0 + SHAPE STRIPE ( 6972 4050 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6972 4050 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6972 3510 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6927 3510 ) ( 7017 3510 )
      NEW M3 0 + SHAPE STRIPE ( 6972 3510 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6972 3510 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6972 2970 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6927 2970 ) ( 7017 2970 )
      NEW M3 0 + SHAPE STRIPE ( 6972 2970 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6972 2970 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6972 2430 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6927 2430 ) ( 7017 2430 )
      NEW M3 0 + SHAPE STRIPE ( 6972 2430 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6972 2430 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6972 1890 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6927 1890 ) ( 7017 1890 )
      NEW M3 0 + SHAPE STRIPE ( 6972 1890 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6972 1890 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6972 1350 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6927 1350 ) ( 7017 1350 )
      NEW M3 0 + SHAPE STRIPE ( 6972 1350 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6972 1350 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1572 9450 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1527 9450 ) ( 1617 9450 )
      NEW M3 0 + SHAPE STRIPE ( 1572 9450 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1572 9450 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1572 8910 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1527 8910 ) ( 1617 8910 )
      NEW M3 0 + SHAPE STRIPE ( 1572 8910 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1572 8910 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1572 8370 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1527 8370 ) ( 1617 8370 )
      NEW M3 0 + SHAPE STRIPE ( 1572 8370 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1572 8370 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1572 7830 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1527 7830 ) ( 1617 7830 )
      NEW M3 0 + SHAPE STRIPE ( 1572 7830 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1572 7830 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1572 7290 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1527 7290 ) ( 1617 7290 )
      NEW M3 0 + SHAPE STRIPE ( 1572 7290 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1572 7290 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1572 6750 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1527 6750 ) ( 1617 6750 )
      NEW M3 0 + SHAPE STRIPE ( 1572 6750 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1572 6750 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1572 6210 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1527 6210 ) ( 1617 6210 )
      NEW M3 0 + SHAPE STRIPE ( 1572 6210 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1572 6210 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1572 5670 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1527 5670 ) ( 1617 5670 )
      NEW M3 0 + SHAPE STRIPE ( 1572 5670 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1572 5670 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1572 5130 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1527 5130 ) ( 1617 5130 )
      NEW M3 0 + SHAPE STRIPE ( 1572 5130 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1572 5130 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1572 4590 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1527 4590 ) ( 1617 4590 )
      NEW M3 0 + SHAPE STRIPE ( 1572 4590 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1572 4590 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1572 4050 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1527 4050 ) ( 1617 4050 )
      NEW M3 0 + SHAPE STRIPE ( 1572 4050 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1572 4050 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1572 3510 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1527 3510 ) ( 1617 3510 )
      NEW M3 0 + SHAPE STRIPE ( 1572 3510 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1572 3510 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1572 2970 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1527 2970 ) ( 1617 2970 )
      NEW M3 0 + SHAPE STRIPE ( 1572 2970 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1572 2970 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1572 2430 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1527 2430 ) ( 1617 2430 )
      NEW M3 0 + SHAPE STRIPE ( 1572 2430 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1572 2430 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1572 1890 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1527 1890 ) ( 1617 1890 )
      NEW M3 0 + SHAPE STRIPE ( 1572 1890 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1572 1890 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1572 1350 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1527 1350 ) ( 1617 1350 )
      NEW M3 0 + SHAPE STRIPE ( 1572 1350 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1572 1350 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 5400 9450 ) via1_2_8640_18_1_240_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 5400 8910 ) via1_2_8640_18_1_240_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 5400 8370 ) via1_2_8640_18_1_240_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 5400 7830 ) via1_2_8640_18_1_240_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 5400 7290 ) via1_2_8640_18_1_240_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 5400 6750 ) via1_2_8640_18_1_240_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 5400 6210 ) via1_2_8640_18_1_240_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 5400 5670 ) via1_2_8640_18_1_240_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 5400 5130 ) via1_2_8640_18_1_240_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 5400 4590 ) via1_2_8640_18_1_240_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 5400 4050 ) via1_2_8640_18_1_240_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 5400 3510 ) via1_2_8640_18_1_240_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 5400 2970 ) via1_2_8640_18_1_240_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 5400 2430 ) via1_2_8640_18_1_240_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 5400 1890 ) via1_2_8640_18_1_240_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 5400 1350 ) via1_2_8640_18_1_240_36_36 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 6993 ) ( 9720 6993 )
      NEW M6 288 + SHAPE STRIPE ( 1080 1593 ) ( 9720 1593 )
      NEW M5 120 + SHAPE STRIPE ( 6780 1057 ) ( 6780 9743 )
      NEW M5 120 + SHAPE STRIPE ( 1380 1057 ) ( 1380 9743 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 9720 ) ( 9720 9720 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 9180 ) ( 9720 9180 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 8640 ) ( 9720 8640 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 8100 ) ( 9720 8100 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 7560 ) ( 9720 7560 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 7020 ) ( 9720 7020 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 6480 ) ( 9720 6480 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 5940 ) ( 9720 5940 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 5400 ) ( 9720 5400 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 4860 ) ( 9720 4860 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 4320 ) ( 9720 4320 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 3780 ) ( 9720 3780 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 3240 ) ( 9720 3240 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 2700 ) ( 9720 2700 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 2160 ) ( 9720 2160 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1620 ) ( 9720 1620 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 9720 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 9720 ) ( 9720 9720 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 9180 ) ( 9720 9180 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 8640 ) ( 9720 8640 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 8100 ) ( 9720 8100 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 7560 ) ( 9720 7560 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 7020 ) ( 9720 7020 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 6480 ) ( 9720 6480 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 5940 ) ( 9720 5940 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 5400 ) ( 9720 5400 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 4860 ) ( 9720 4860 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 4320 ) ( 9720 4320 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 3780 ) ( 9720 3780 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 3240 ) ( 9720 3240 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 2700 ) ( 9720 2700 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 2160 ) ( 9720 2160 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1620 ) ( 9720 1620 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 9720 1080 )
      NEW M5 0 + SHAPE STRIPE ( 6780 6993 ) via5_6_120_288_1_2_58_322
      NEW M5 0 + SHAPE STRIPE ( 6780 1593 ) via5_6_120_288_1_2_58_322
      NEW M5 0 + SHAPE STRIPE ( 1380 6993 ) via5_6_120_288_1_2_58_322
      NEW M5 0 + SHAPE STRIPE ( 1380 1593 ) via5_6_120_288_1_2_58_322
      NEW M4 0 + SHAPE STRIPE ( 6780 9720 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6735 9720 ) ( 6825 9720 )
      NEW M3 0 + SHAPE STRIPE ( 6780 9720 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6780 9720 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6780 9180 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6735 9180 ) ( 6825 9180 )
      NEW M3 0 + SHAPE STRIPE ( 6780 9180 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6780 9180 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6780 8640 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6735 8640 ) ( 6825 8640 )
      NEW M3 0 + SHAPE STRIPE ( 6780 8640 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6780 8640 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6780 8100 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6735 8100 ) ( 6825 8100 )
      NEW M3 0 + SHAPE STRIPE ( 6780 8100 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6780 8100 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6780 7560 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6735 7560 ) ( 6825 7560 )
      NEW M3 0 + SHAPE STRIPE ( 6780 7560 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6780 7560 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6780 7020 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6735 7020 ) ( 6825 7020 )
      NEW M3 0 + SHAPE STRIPE ( 6780 7020 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6780 7020 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6780 6480 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6735 6480 ) ( 6825 6480 )
      NEW M3 0 + SHAPE STRIPE ( 6780 6480 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6780 6480 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6780 5940 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6735 5940 ) ( 6825 5940 )
      NEW M3 0 + SHAPE STRIPE ( 6780 5940 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6780 5940 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6780 5400 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6735 5400 ) ( 6825 5400 )
      NEW M3 0 + SHAPE STRIPE ( 6780 5400 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6780 5400 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6780 4860 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6735 4860 ) ( 6825 4860 )
      NEW M3 0 + SHAPE STRIPE ( 6780 4860 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6780 4860 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6780 4320 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6735 4320 ) ( 6825 4320 )
      NEW M3 0 + SHAPE STRIPE ( 6780 4320 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6780 4320 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6780 3780 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6735 3780 ) ( 6825 3780 )
      NEW M3 0 + SHAPE STRIPE ( 6780 3780 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6780 3780 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6780 3240 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6735 3240 ) ( 6825 3240 )
      NEW M3 0 + SHAPE STRIPE ( 6780 3240 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6780 3240 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6780 2700 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6735 2700 ) ( 6825 2700 )
      NEW M3 0 + SHAPE STRIPE ( 6780 2700 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6780 2700 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6780 2160 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6735 2160 ) ( 6825 2160 )
      NEW M3 0 + SHAPE STRIPE ( 6780 2160 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6780 2160 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6780 1620 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6735 1620 ) ( 6825 1620 )
      NEW M3 0 + SHAPE STRIPE ( 6780 1620 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6780 1620 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6780 1080 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6735 1080 ) ( 6825 1080 )
      NEW M3 0 + SHAPE STRIPE ( 6780 1080 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6780 1080 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1380 9720 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1335 9720 ) ( 1425 9720 )
      NEW M3 0 + SHAPE STRIPE ( 1380 9720 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1380 9720 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1380 9180 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1335 9180 ) ( 1425 9180 )
      NEW M3 0 + SHAPE STRIPE ( 1380 9180 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1380 9180 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1380 8640 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1335 8640 ) ( 1425 8640 )
      NEW M3 0 + SHAPE STRIPE ( 1380 8640 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1380 8640 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1380 8100 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1335 8100 ) ( 1425 8100 )
      NEW M3 0 + SHAPE STRIPE ( 1380 8100 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1380 8100 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1380 7560 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1335 7560 ) ( 1425 7560 )
      NEW M3 0 + SHAPE STRIPE ( 1380 7560 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1380 7560 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1380 7020 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1335 7020 ) ( 1425 7020 )
      NEW M3 0 + SHAPE STRIPE ( 1380 7020 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1380 7020 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1380 6480 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1335 6480 ) ( 1425 6480 )
      NEW M3 0 + SHAPE STRIPE ( 1380 6480 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1380 6480 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1380 5940 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1335 5940 ) ( 1425 5940 )
      NEW M3 0 + SHAPE STRIPE ( 1380 5940 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1380 5940 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1380 5400 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1335 5400 ) ( 1425 5400 )
      NEW M3 0 + SHAPE STRIPE ( 1380 5400 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1380 5400 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1380 4860 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1335 4860 ) ( 1425 4860 )
      NEW M3 0 + SHAPE STRIPE ( 1380 4860 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1380 4860 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1380 4320 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1335 4320 ) ( 1425 4320 )
      NEW M3 0 + SHAPE STRIPE ( 1380 4320 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1380 4320 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1380 3780 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1335 3780 ) ( 1425 3780 )
      NEW M3 0 + SHAPE STRIPE ( 1380 3780 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1380 3780 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1380 3240 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1335 3240 ) ( 1425 3240 )
      NEW M3 0 + SHAPE STRIPE ( 1380 3240 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1380 3240 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1380 2700 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1335 2700 ) ( 1425 2700 )
      NEW M3 0 + SHAPE STRIPE ( 1380 2700 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1380 2700 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1380 2160 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1335 2160 ) ( 1425 2160 )
      NEW M3 0 + SHAPE STRIPE ( 1380 2160 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1380 2160 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1380 1620 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1335 1620 ) ( 1425 1620 )
      NEW M3 0 + SHAPE STRIPE ( 1380 1620 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1380 1620 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1380 1080 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1335 1080 ) ( 1425 1080 )
      NEW M3 0 + SHAPE STRIPE ( 1380 1080 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1380 1080 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 5400 9720 ) via1_2_8640_18_1_240_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 5400 9180 ) via1_2_8640_18_1_240_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 5400 8640 ) via1_2_8640_18_1_240_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 5400 8100 ) via1_2_8640_18_1_240_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 5400 7560 ) via1_2_8640_18_1_240_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 5400 7020 ) via1_2_8640_18_1_240_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 5400 6480 ) via1_2_8640_18_1_240_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 5400 5940 ) via1_2_8640_18_1_240_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 5400 5400 ) via1_2_8640_18_1_240_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 5400 4860 ) via1_2_8640_18_1_240_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 5400 4320 ) via1_2_8640_18_1_240_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 5400 3780 ) via1_2_8640_18_1_240_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 5400 3240 ) via1_2_8640_18_1_240_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 5400 2700 ) via1_2_8640_18_1_240_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 5400 2160 ) via1_2_8640_18_1_240_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 5400 1620 ) via1_2_8640_18_1_240_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 5400 1080 ) via1_2_8640_18_1_240_36_36 ;
END SPECIALNETS
NETS 22 ;
    - clk ( PIN clk ) ( r5 CLK ) ( r4 CLK ) ( r3 CLK ) ( r2 CLK ) ( r1 CLK ) ( r0 CLK ) + USE SIGNAL ;
    - cy_in ( PIN cy_in ) ( r2 D ) + USE SIGNAL ;
    - cy_out ( PIN cy_out ) ( u2 Y ) + USE SIGNAL ;
    - n0 ( u1 A ) ( r1 SI ) ( r0 QN ) + USE SIGNAL ;
    - n1 ( u3 A ) ( u0 A ) ( r1 QN ) + USE SIGNAL ;
    - n2 ( u4 A ) ( r3 D ) ( r2 QN ) + USE SIGNAL ;
    - n3 ( r4 D ) ( r3 QN ) + USE SIGNAL ;
    - n4 ( u2 A ) ( r5 SI ) ( r5 D ) ( r4 QN ) + USE SIGNAL ;
    - n5 ( u5 A ) ( r5 QN ) + USE SIGNAL ;
    - op_a[0] ( PIN op_a[0] ) ( r0 D ) + USE SIGNAL ;
    - op_a[1] ( PIN op_a[1] ) ( r1 D ) + USE SIGNAL ;
    - res_value[0] ( PIN res_value[0] ) ( u0 Y ) + USE SIGNAL ;
    - res_value[1] ( PIN res_value[1] ) ( u1 Y ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( r5 SE ) ( r4 SE ) ( r3 SE ) ( r2 SE ) ( r1 SE ) ( r0 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( r0 SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( r2 SI ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( r3 SI ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( r4 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u3 Y ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u4 Y ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u5 Y ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u6 L ) + USE SIGNAL ;
END NETS
END DESIGN
