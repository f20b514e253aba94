VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 617760 ) ( 443232 617760 ) ( 443232 205200 ) ( 332424 205200 ) ( 332424 0 ) ;
COMPONENTS 2 ;
    - g_slice\[0\].u_slice cfr_slice + FIXED ( 6048 6480 ) N ;
    - g_slice\[1\].u_slice cfr_slice + FIXED ( 181224 6480 ) FN ;
END COMPONENTS
END DESIGN
