VERSION 5.8 ;
DESIGN chebec_rsu ;
UNITS DISTANCE MICRONS 1000 ;
END DESIGN
