VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chebec_rsu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 30000 ) ;
ROW ROW_0 asap7sc7p5t 1026 1080 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - _10_ INVx1_ASAP7_75t_L + PLACED ( 1026 1080 ) N ;
    - u_cmd.busy$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 2106 1080 ) N ;
    - clockgate$_11 ICGx1_ASAP7_75t_L + PLACED ( 4266 1080 ) N ;
    - input1 BUFx3_ASAP7_75t_SL + PLACED ( 6426 1080 ) N ;
    - clkbuf_leaf_0_clk BUFx12_ASAP7_75t_L + PLACED ( 7506 1080 ) N ;
    - rebuffer2 INVx1_ASAP7_75t_L + PLACED ( 9666 1080 ) N ;
    - hold3 HB1xp67_ASAP7_75t_L + PLACED ( 10746 1080 ) N ;
    - hold4 NAND2xp5_ASAP7_75t_L + PLACED ( 11826 1080 ) N ;
    - gain5 BUFx2_ASAP7_75t_L + PLACED ( 12906 1080 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + PLACED ( 13986 1080 ) N ;
    - FILLER_0_1 DECAPx1_ASAP7_75t_L + PLACED ( 14526 1080 ) N ;
    - FILLER_0_2 FILLER_ASAP7_75t_L + PLACED ( 15066 1080 ) N ;
END COMPONENTS
END DESIGN
