VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hitbuf_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
TRACKS Y 12 DO 1041 STEP 48 LAYER M4 ;
TRACKS X 12 DO 1250 STEP 48 LAYER M5 ;
COMPONENTS 1 ;
    - u_cbuf.g_macro[1].u_regfile.u_macro fakeregfile_128x64 + FIXED ( 20000 13770 ) N ;
END COMPONENTS
END DESIGN
