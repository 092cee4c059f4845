VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chebec_rsu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 300000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3623 BY 1095 STEP 54 270 ;
COMPONENTS 25 ;
    - g_bank\[0\].u_bank.u_stack.u_macro fakeram7_64x256 + FIXED ( 39744 240000 ) N ;
    - g_bank\[0\].u_bank.u_ray.u_macro fakeram7_64x256 + FIXED ( 72994 240000 ) FN ;
    - g_bank\[0\].u_bank.u_state.u_macro fakeram7_64x256 + FIXED ( 131760 240000 ) N ;
    - g_bank\[1\].u_bank.u_stack.u_macro fakeram7_64x256 + FIXED ( 39744 165000 ) N ;
    - g_bank\[1\].u_bank.u_ray.u_macro fakeram7_64x256 + FIXED ( 72994 165000 ) FN ;
    - g_bank\[1\].u_bank.u_state.u_macro fakeram7_64x256 + FIXED ( 131760 165000 ) N ;
    - g_bank\[2\].u_bank.u_stack.u_macro fakeram7_64x256 + FIXED ( 39744 90000 ) N ;
    - g_bank\[2\].u_bank.u_ray.u_macro fakeram7_64x256 + FIXED ( 72994 90000 ) FN ;
    - g_bank\[2\].u_bank.u_state.u_macro fakeram7_64x256 + FIXED ( 131760 90000 ) N ;
    - g_bank\[3\].u_bank.u_stack.u_macro fakeram7_64x256 + FIXED ( 39744 15000 ) N ;
    - g_bank\[3\].u_bank.u_ray.u_macro fakeram7_64x256 + FIXED ( 72994 15000 ) FN ;
    - g_bank\[3\].u_bank.u_state.u_macro fakeram7_64x256 + FIXED ( 131760 15000 ) N ;
    - u_fetch_tracker.pending\[0\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L + PLACED ( 40176 140130 ) N ;
    - u_fetch_tracker.pending\[1\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L + PLACED ( 41580 140400 ) FS ;
    - u_fetch_tracker.epoch\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 39744 150120 ) N ;
    - u_fetch_tracker.epoch\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 38880 150390 ) FS ;
    - u_fetch_tracker.epoch\[2\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 20034 150120 ) N ;
    - u_fetch_tracker.epoch_high\[7\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 60102 159570 ) FS ;
    - u_fetch_tracker.epoch_high\[8\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 109998 135540 ) N ;
    - u_fetch_tracker.drop_pulse$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 47142 144990 ) N ;
    - u_fetch_tracker.u_tracker_gate.u_cell ICGx1_ASAP7_75t_L + PLACED ( 39744 151200 ) N ;
    - u_cmd.port_slot\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 44982 144990 ) N ;
    - u_cmd.port_valid$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 150012 290070 ) N ;
    - u_bank_select._1201_ BUFx2_ASAP7_75t_L + PLACED ( 110106 200070 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
END COMPONENTS
END DESIGN
