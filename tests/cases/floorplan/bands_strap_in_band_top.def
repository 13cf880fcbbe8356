VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hitbuf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 199000 298500 ) ;
SPECIALNETS 1 ;
    - VDD + ROUTED M7 544 ( 33000 540 ) ( 33000 297960 ) + USE POWER ;
END SPECIALNETS
END DESIGN
