VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chirripo_pae ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 3100000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 800 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
- u_quad0 pae_quad + FIXED ( 450000 10000 ) N ;
- u_quad1 pae_quad + FIXED ( 450000 765760 ) N ;
- u_quad2 pae_quad + FIXED ( 450000 1521520 ) N ;
- u_quad3 pae_quad + FIXED ( 450000 2277280 ) N ;
END COMPONENTS
END DESIGN
