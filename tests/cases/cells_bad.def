VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chebec_rsu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 30000 ) ;
ROW ROW_0 asap7sc7p5t 1026 1080 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 1026 1080 ) N ;
    - hold2 BUFx2_ASAP7_75t_L + PLACED ( 2106 1080 ) N ;
    - hold3 BUFx2_ASAP7_75t_L + PLACED ( 3186 1080 ) N ;
    - _10_ INVx1_ASAP7_75t_SL + PLACED ( 4266 1080 ) N ;
    - _11_ INVx1_ASAP7_75t_SL + PLACED ( 5346 1080 ) N ;
    - _12_ NAND2xp5_ASAP7_75t_SL + PLACED ( 6426 1080 ) N ;
    - _13_ NAND2xp5_ASAP7_75t_SL + PLACED ( 7506 1080 ) N ;
    - _14_ INVx1_ASAP7_75t_L + PLACED ( 8586 1080 ) N ;
    - _15_ INVx1_ASAP7_75t_L + PLACED ( 9666 1080 ) N ;
    - _16_ NAND2xp5_ASAP7_75t_L + PLACED ( 10746 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 11826 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 12906 1080 ) N ;
END COMPONENTS
END DESIGN
