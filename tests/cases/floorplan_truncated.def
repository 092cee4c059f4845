VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chebec_rsu ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 1 ;
    - g_bank\[0\].u_bank.u_stack.u_macro fakeram7_64x256 + FIXED ( 31000 150000 ) N ;
END COMPONENTS
