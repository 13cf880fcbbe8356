VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hitbuf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 199000 298500 ) ;
COMPONENTS 5 ;
    - u_bank0 hitbuf_bank + FIXED ( 11664 236710 ) N ;
    - u_bank1 hitbuf_bank + FIXED ( 11664 178840 ) N ;
    - u_anyhit hitbuf_anyhit + FIXED ( 125020 130080 ) N ;
    - u_bank2 hitbuf_bank + FIXED ( 11664 70790 ) FS ;
    - u_bank3 hitbuf_bank + FIXED ( 11664 11500 ) FS ;
END COMPONENTS
END DESIGN
