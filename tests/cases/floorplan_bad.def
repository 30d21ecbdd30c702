VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stu_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8640 8640 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 120 BY 1 STEP 54 0 ;
TRACKS X 116 DO 107 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 107 STEP 80 LAYER Pad ;
TRACKS X 116 DO 107 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 107 STEP 80 LAYER M9 ;
TRACKS X 116 DO 107 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 107 STEP 80 LAYER M8 ;
TRACKS X 16 DO 135 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 135 STEP 64 LAYER M7 ;
TRACKS X 60 DO 179 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 135 STEP 64 LAYER M6 ;
TRACKS X 12 DO 180 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 180 STEP 48 LAYER M5 ;
TRACKS X 45 DO 239 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 180 STEP 48 LAYER M4 ;
TRACKS X 9 DO 240 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 240 STEP 36 LAYER M3 ;
TRACKS X 9 DO 240 STEP 36 LAYER M2 ;
TRACKS X 9 DO 240 STEP 36 LAYER M2 ;
TRACKS X 9 DO 240 STEP 36 LAYER M2 ;
TRACKS X 9 DO 240 STEP 36 LAYER M2 ;
TRACKS X 9 DO 240 STEP 36 LAYER M2 ;
TRACKS X 9 DO 240 STEP 36 LAYER M2 ;
TRACKS X 9 DO 240 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 32 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 32 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 32 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 32 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 32 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 32 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 31 STEP 270 LAYER M2 ;
TRACKS X 9 DO 240 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 240 STEP 36 LAYER M1 ;
COMPONENTS 11 ;
    - b1 BUFx2_ASAP7_75t_L + PLACED ( 1296 1620 ) FN ;
    - b2 BUFx2_ASAP7_75t_L + PLACED ( 3186 2700 ) FN ;
    - b3 BUFx2_ASAP7_75t_L + PLACED ( 1782 2430 ) S ;
    - i1 INVx1_ASAP7_75t_L + PLACED ( 3078 1620 ) FN ;
    - r1 SDFHx1_ASAP7_75t_L + PLACED ( 4536 1890 ) FS ;
    - r2 SDFHx1_ASAP7_75t_L + PLACED ( 4806 1620 ) FN ;
    - r3 DFFHQNx1_ASAP7_75t_L + PLACED ( 3726 1620 ) FN ;
    - r4 SDFHx1_ASAP7_75t_L + PLACED ( 1080 4320 ) N ;
    - r5 SDFHx1_ASAP7_75t_L + PLACED ( 2052 2430 ) S ;
    - r6 SDFHx1_ASAP7_75t_L + PLACED ( 3402 2430 ) S ;
    - t1 TIELOx1_ASAP7_75t_L + PLACED ( 1080 2430 ) S ;
END COMPONENTS
PINS 13 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 4044 ) N ;
    - clk2 + NET clk2 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 4524 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 4332 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 2988 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 4236 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 3948 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 4620 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 4908 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 780 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 3180 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5004 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5292 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 2508 ) N ;
END PINS
NETS 19 ;
    - clk ( PIN clk ) ( r6 CLK ) ( r5 CLK ) ( r3 CLK ) ( r2 CLK ) ( r1 CLK ) + USE SIGNAL ;
    - clk2 ( PIN clk2 ) ( r4 CLK ) + USE SIGNAL ;
    - d ( PIN d ) ( r6 D ) ( r4 D ) ( r1 D ) + USE SIGNAL ;
    - n1 ( r2 SI ) ( r2 D ) ( r1 QN ) + USE SIGNAL ;
    - n2 ( r3 D ) ( r2 QN ) ( b1 A ) + USE SIGNAL ;
    - n3 ( r3 QN ) ( i1 A ) + USE SIGNAL ;
    - n4 ( r6 SI ) ( r5 D ) ( r4 QN ) + USE SIGNAL ;
    - n5 ( r5 QN ) ( b3 A ) + USE SIGNAL ;
    - n6 ( r6 QN ) ( b2 A ) + USE SIGNAL ;
    - q ( PIN q ) ( i1 Y ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( r6 SE ) ( r5 SE ) ( r4 SE ) ( r2 SE ) ( r1 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( r1 SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( r4 SI ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( r5 SI ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( b1 Y ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( b2 Y ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( b3 Y ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( t1 L ) + USE SIGNAL ;
END NETS
END DESIGN
