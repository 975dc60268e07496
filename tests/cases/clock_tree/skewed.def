VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skewed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 83 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 83 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 N DO 83 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 22680 FS DO 83 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 26460 N DO 83 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 30240 FS DO 83 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 34020 N DO 83 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 37800 FS DO 83 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 41580 N DO 83 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 45360 FS DO 83 BY 1 STEP 480 0 ;
TRACKS X 420 DO 142 STEP 420 LAYER Metal1 ;
TRACKS Y 420 DO 142 STEP 420 LAYER Metal1 ;
TRACKS X 480 DO 124 STEP 480 LAYER Metal2 ;
TRACKS Y 480 DO 124 STEP 480 LAYER Metal2 ;
TRACKS X 420 DO 142 STEP 420 LAYER Metal3 ;
TRACKS Y 420 DO 142 STEP 420 LAYER Metal3 ;
TRACKS X 480 DO 124 STEP 480 LAYER Metal4 ;
TRACKS Y 480 DO 124 STEP 480 LAYER Metal4 ;
TRACKS X 420 DO 142 STEP 420 LAYER Metal5 ;
TRACKS Y 420 DO 142 STEP 420 LAYER Metal5 ;
TRACKS X 1640 DO 18 STEP 3280 LAYER TopMetal1 ;
TRACKS Y 1640 DO 18 STEP 3280 LAYER TopMetal1 ;
TRACKS X 2000 DO 15 STEP 4000 LAYER TopMetal2 ;
TRACKS Y 2000 DO 15 STEP 4000 LAYER TopMetal2 ;
COMPONENTS 9 ;
    - delay_1 sg13g2_buf_1 + PLACED ( 31200 26460 ) N ;
    - delay_2 sg13g2_buf_1 + PLACED ( 29280 26460 ) N ;
    - delay_3 sg13g2_buf_1 + PLACED ( 25920 26460 ) N ;
    - delay_4 sg13g2_buf_1 + PLACED ( 22080 30240 ) FS ;
    - delay_5 sg13g2_buf_1 + PLACED ( 23040 26460 ) N ;
    - extra sg13g2_dfrbpq_1 + PLACED ( 36960 30240 ) FS ;
    - first sg13g2_dfrbpq_1 + PLACED ( 10080 26460 ) N ;
    - last sg13g2_dfrbpq_1 + PLACED ( 33120 26460 ) N ;
    - middle sg13g2_dfrbpq_1 + PLACED ( 24000 30240 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 59640 29820 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 29820 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 59640 30660 ) N ;
END PINS
NETS 12 ;
    - c1 ( delay_2 A ) ( delay_1 X ) + USE SIGNAL ;
    - c2 ( delay_3 A ) ( delay_2 X ) + USE SIGNAL ;
    - c3 ( delay_4 A ) ( delay_3 X ) + USE SIGNAL ;
    - c4 ( delay_5 A ) ( delay_4 X ) + USE SIGNAL ;
    - c5 ( first CLK ) ( delay_5 X ) + USE SIGNAL ;
    - clk ( PIN clk ) ( middle CLK ) ( last CLK ) ( extra CLK ) ( delay_1 A ) + USE SIGNAL ;
    - din ( PIN din ) ( first D ) + USE SIGNAL ;
    - dout ( PIN dout ) ( extra Q ) + USE SIGNAL ;
    - one_ ( middle RESET_B ) ( last RESET_B ) ( first RESET_B ) ( extra RESET_B ) + USE POWER ;
    - q0 ( middle D ) ( first Q ) + USE SIGNAL ;
    - q1 ( middle Q ) ( last D ) + USE SIGNAL ;
    - q2 ( last Q ) ( extra D ) + USE SIGNAL ;
END NETS
END DESIGN
