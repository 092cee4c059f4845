VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chebec_rsu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 220000 ) ;
ROW ROW_0 asap7sc7p5t 1026 1080 N DO 3600 BY 803 STEP 54 270 ;
COMPONENTS 34 ;
    - g_bank\[0\].u_bank.u_stack.u_macro fakeram7_64x256 + FIXED ( 31000 150000 ) N ;
    - g_bank\[0\].u_bank.u_ray.u_macro fakeram7_64x256 + FIXED ( 64250 150000 ) FN ;
    - g_bank\[0\].u_bank.u_state.u_macro fakeram7_64x256 + FIXED ( 119500 150000 ) N ;
    - g_bank\[1\].u_bank.u_stack.u_macro fakeram7_64x256 + FIXED ( 31000 100000 ) N ;
    - g_bank\[1\].u_bank.u_ray.u_macro fakeram7_64x256 + FIXED ( 64250 100000 ) FN ;
    - g_bank\[1\].u_bank.u_state.u_macro fakeram7_64x256 + FIXED ( 119500 100000 ) N ;
    - g_bank\[2\].u_bank.u_stack.u_macro fakeram7_64x256 + FIXED ( 31000 50000 ) N ;
    - g_bank\[2\].u_bank.u_ray.u_macro fakeram7_64x256 + FIXED ( 64250 50000 ) N ;
    - g_bank\[2\].u_bank.u_state.u_macro fakeram7_64x256 + FIXED ( 119500 50000 ) N ;
    - g_bank\[3\].u_bank.u_stack.u_macro fakeram7_64x256 + FIXED ( 31000 2000 ) N ;
    - g_bank\[3\].u_bank.u_ray.u_macro fakeram7_64x256 + FIXED ( 64250 2000 ) FN ;
    - g_bank\[3\].u_bank.u_state.u_macro fakeram7_64x256 + FIXED ( 119500 2000 ) N ;
    - stray_buffer BUFx2_ASAP7_75t_L + PLACED ( 29500 160110 ) N ;
    - chain_0_q SDFHx1_ASAP7_75t_L + PLACED ( 160000 2160 ) N ;
    - chain_1_q SDFHx1_ASAP7_75t_L + PLACED ( 160000 3240 ) N ;
    - chain_2_q SDFHx1_ASAP7_75t_L + PLACED ( 160000 4320 ) N ;
    - chain_3_q SDFHx1_ASAP7_75t_L + PLACED ( 160000 5400 ) N ;
    - chain_4_q SDFHx1_ASAP7_75t_L + PLACED ( 160000 6480 ) N ;
    - chain_5_q SDFHx1_ASAP7_75t_L + PLACED ( 160000 7560 ) N ;
    - chain_6_q SDFHx1_ASAP7_75t_L + PLACED ( 160000 8640 ) N ;
    - chain_7_q SDFHx1_ASAP7_75t_L + PLACED ( 160000 9720 ) N ;
    - chain_8_q SDFHx1_ASAP7_75t_L + PLACED ( 160000 10800 ) N ;
    - chain_9_q SDFHx1_ASAP7_75t_L + PLACED ( 160000 11880 ) N ;
    - chain_10_q SDFHx1_ASAP7_75t_L + PLACED ( 160000 12960 ) N ;
    - chain_11_q SDFHx1_ASAP7_75t_L + PLACED ( 160000 14040 ) N ;
    - chain_12_q SDFHx1_ASAP7_75t_L + PLACED ( 160000 15120 ) N ;
    - chain_13_q SDFHx1_ASAP7_75t_L + PLACED ( 160000 16200 ) N ;
    - chain_14_q SDFHx1_ASAP7_75t_L + PLACED ( 160000 17280 ) N ;
    - chain_15_q SDFHx1_ASAP7_75t_L + PLACED ( 160000 18360 ) N ;
    - chain_16_q SDFHx1_ASAP7_75t_L + PLACED ( 160000 19440 ) N ;
    - chain_17_q SDFHx1_ASAP7_75t_L + PLACED ( 160000 20520 ) N ;
    - chain_18_q SDFHx1_ASAP7_75t_L + PLACED ( 160000 21600 ) N ;
    - u_apb_regs.u_ctrl_request_sync.meta$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 160000 22680 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 1026 1080 ) N ;
END COMPONENTS
PINS 49 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 10000 220000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 40000 220000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 11000 220000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 41000 220000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 12000 220000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 42000 220000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 13000 220000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 43000 220000 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 14000 220000 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 44000 220000 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 15000 220000 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 45000 220000 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 16000 220000 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 46000 220000 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 17000 220000 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 47000 220000 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 18000 220000 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 48000 220000 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 19000 220000 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 49000 220000 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 20000 220000 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 50000 220000 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 21000 220000 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 51000 220000 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 22000 220000 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 52000 220000 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 23000 220000 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 53000 220000 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 24000 220000 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 54000 220000 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 25000 220000 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 55000 220000 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 26000 220000 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 56000 220000 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 27000 220000 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 57000 220000 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 28000 220000 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 58000 220000 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 29000 220000 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 59000 220000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 80000 220000 ) N ;
    - apb_pclk + NET apb_pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 81000 220000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 -12 ) ( 50 12 )
        + FIXED ( 82000 220000 ) N ;
    - trv_b0_word_valid + NET trv_b0_word_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -50 -12 ) ( 50 12 )
        + FIXED ( 0 180000 ) N ;
    - trv_b1_word_valid + NET trv_b1_word_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -50 -12 ) ( 50 12 )
        + FIXED ( 0 120000 ) N ;
    - trv_fetch_issue_valid + NET trv_fetch_issue_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -50 -12 ) ( 50 12 )
        + FIXED ( 0 190000 ) N ;
    - trv_b2_word_valid + NET trv_b2_word_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -50 -12 ) ( 50 12 )
        + FIXED ( 200000 70000 ) N ;
    - trv_b3_word_valid + NET trv_b3_word_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -50 -12 ) ( 50 12 )
        + FIXED ( 0 20000 ) N ;
    - mem_req_valid + NET mem_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -50 -12 ) ( 50 12 )
        + FIXED ( 200000 100000 ) N ;
END PINS
BLOCKAGES 11 ;
    - PLACEMENT RECT ( 28000 150000 ) ( 31000 196800 ) ;
    - PLACEMENT RECT ( 97500 150000 ) ( 100500 196800 ) ;
    - PLACEMENT RECT ( 116500 150000 ) ( 119500 196800 ) ;
    - PLACEMENT RECT ( 28000 100000 ) ( 31000 146800 ) ;
    - PLACEMENT RECT ( 97500 100000 ) ( 100500 146800 ) ;
    - PLACEMENT RECT ( 28000 50000 ) ( 31000 96800 ) ;
    - PLACEMENT RECT ( 97500 50000 ) ( 100500 96800 ) ;
    - PLACEMENT RECT ( 116500 50000 ) ( 119500 96800 ) ;
    - PLACEMENT RECT ( 28000 2000 ) ( 31000 48800 ) ;
    - PLACEMENT RECT ( 97500 2000 ) ( 100500 48800 ) ;
    - PLACEMENT RECT ( 116500 2000 ) ( 119500 48800 ) ;
END BLOCKAGES
NETS 43 ;
    - si_0 ( PIN scan_in[0] ) ( chain_0_q SI ) + USE SIGNAL ;
    - so_0 ( chain_0_q QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - si_1 ( PIN scan_in[1] ) ( chain_1_q SI ) + USE SIGNAL ;
    - so_1 ( chain_1_q QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - si_2 ( PIN scan_in[2] ) ( chain_2_q SI ) + USE SIGNAL ;
    - so_2 ( chain_2_q QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - so_3 ( chain_3_q QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - si_4 ( PIN scan_in[4] ) ( chain_4_q SI ) + USE SIGNAL ;
    - so_4 ( chain_4_q QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - si_5 ( PIN scan_in[5] ) ( chain_5_q SI ) + USE SIGNAL ;
    - so_5 ( chain_5_q QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - si_6 ( PIN scan_in[6] ) ( chain_6_q SI ) + USE SIGNAL ;
    - so_6 ( chain_6_q QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - si_7 ( PIN scan_in[7] ) ( chain_7_q SI ) + USE SIGNAL ;
    - so_7 ( chain_7_q QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - si_8 ( PIN scan_in[8] ) ( chain_8_q SI ) + USE SIGNAL ;
    - so_8 ( chain_8_q QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - si_9 ( PIN scan_in[9] ) ( chain_9_q SI ) + USE SIGNAL ;
    - so_9 ( chain_9_q QN ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - si_10 ( PIN scan_in[10] ) ( chain_10_q SI ) + USE SIGNAL ;
    - so_10 ( chain_10_q QN ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - si_11 ( PIN scan_in[11] ) ( chain_11_q SI ) + USE SIGNAL ;
    - so_11 ( chain_11_q QN ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - si_12 ( PIN scan_in[12] ) ( chain_12_q SI ) + USE SIGNAL ;
    - so_12 ( chain_12_q QN ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - si_13 ( PIN scan_in[13] ) ( chain_13_q SI ) + USE SIGNAL ;
    - so_13 ( chain_13_q QN ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - si_14 ( PIN scan_in[14] ) ( chain_14_q SI ) + USE SIGNAL ;
    - so_14 ( chain_14_q QN ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - si_15 ( PIN scan_in[15] ) ( chain_15_q SI ) + USE SIGNAL ;
    - so_15 ( chain_15_q QN ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - si_16 ( PIN scan_in[16] ) ( chain_16_q SI ) + USE SIGNAL ;
    - so_16 ( chain_16_q QN ) ( PIN scan_out[16] ) + USE SIGNAL ;
    - si_17 ( PIN scan_in[17] ) ( chain_17_q SI ) + USE SIGNAL ;
    - so_17 ( chain_17_q QN ) ( PIN scan_out[17] ) + USE SIGNAL ;
    - si_18 ( PIN scan_in[18] ) ( chain_18_q SI ) + USE SIGNAL ;
    - so_18 ( chain_18_q QN ) ( PIN scan_out[18] ) + USE SIGNAL ;
    - si_19 ( PIN scan_in[19] ) ( u_apb_regs.u_ctrl_request_sync.meta$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - so_19 ( u_apb_regs.u_ctrl_request_sync.meta$_SDFF_PP0_ QN ) ( PIN scan_out[19] ) + USE SIGNAL ;
    - clk ( PIN clk ) ( chain_0_q CLK ) ( chain_1_q CLK ) ( chain_2_q CLK ) ( chain_3_q CLK ) ( chain_4_q CLK ) ( chain_6_q CLK ) ( chain_7_q CLK ) ( chain_8_q CLK ) ( chain_9_q CLK ) ( chain_10_q CLK ) ( chain_11_q CLK ) ( chain_12_q CLK ) ( chain_13_q CLK ) ( chain_14_q CLK ) ( chain_15_q CLK ) ( chain_16_q CLK ) ( chain_17_q CLK ) ( chain_18_q CLK ) + USE CLOCK ;
    - apb_pclk ( PIN apb_pclk ) ( chain_5_q CLK ) ( u_apb_regs.u_ctrl_request_sync.meta$_SDFF_PP0_ CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( chain_0_q SE ) ( chain_1_q SE ) ( chain_2_q SE ) ( chain_3_q SE ) ( chain_4_q SE ) ( chain_5_q SE ) ( chain_6_q SE ) ( chain_7_q SE ) ( chain_8_q SE ) ( chain_9_q SE ) ( chain_10_q SE ) ( chain_11_q SE ) ( chain_12_q SE ) ( chain_13_q SE ) ( chain_14_q SE ) ( chain_15_q SE ) ( chain_16_q SE ) ( chain_17_q SE ) ( chain_18_q SE ) ( u_apb_regs.u_ctrl_request_sync.meta$_SDFF_PP0_ SE ) + USE SIGNAL ;
    - crossing ( chain_0_q QN ) ( u_apb_regs.u_ctrl_request_sync.meta$_SDFF_PP0_ D ) + USE SIGNAL ;
END NETS
END DESIGN
