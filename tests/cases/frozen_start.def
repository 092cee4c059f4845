VERSION 5.8 ;
DESIGN chebec_rsu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 215514 321840 ) ;
VIAS 1 ;
    - M6M7_grid + VIARULE M6M7_rule + CUTSIZE 80 80 ;
END VIAS
COMPONENTS 13 ;
    - g_bank\[0\].u_bank.u_stack.u_macro fakeram7_64x256 + FIXED ( 38448 257040 ) N ;
    - g_bank\[0\].u_bank.u_ray.u_macro fakeram7_64x256 + FIXED ( 71698 257040 ) N ;
    - g_bank\[0\].u_bank.u_state.u_macro fakeram7_64x256 + FIXED ( 131760 257040 ) N ;
    - g_bank\[1\].u_bank.u_stack.u_macro fakeram7_64x256 + FIXED ( 38448 177624 ) N ;
    - g_bank\[1\].u_bank.u_ray.u_macro fakeram7_64x256 + FIXED ( 71698 177624 ) N ;
    - g_bank\[1\].u_bank.u_state.u_macro fakeram7_64x256 + FIXED ( 131760 177624 ) N ;
    - g_bank\[2\].u_bank.u_stack.u_macro fakeram7_64x256 + FIXED ( 38448 98208 ) N ;
    - g_bank\[2\].u_bank.u_ray.u_macro fakeram7_64x256 + FIXED ( 71698 98208 ) N ;
    - g_bank\[2\].u_bank.u_state.u_macro fakeram7_64x256 + FIXED ( 131760 98208 ) N ;
    - g_bank\[3\].u_bank.u_stack.u_macro fakeram7_64x256 + FIXED ( 38448 18792 ) N ;
    - g_bank\[3\].u_bank.u_ray.u_macro fakeram7_64x256 + FIXED ( 71698 18792 ) N ;
    - g_bank\[3\].u_bank.u_state.u_macro fakeram7_64x256 + FIXED ( 131760 18792 ) N ;
    - hold1 HB1xp67_ASAP7_75t_L + PLACED ( 5000 5000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 10800 2160 ) ( 10800 319680 )
      NEW M7 544 + SHAPE STRIPE ( 32400 2160 ) ( 32400 319680 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 21600 2160 ) ( 21600 319680 ) ;
END SPECIALNETS
END DESIGN
