VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lens_warper ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 506736 129600 ) ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
