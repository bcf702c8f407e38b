VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pae_quad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 57600 45360 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 15120 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 4800 18900 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 4800 22680 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 4800 26460 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 4800 30240 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 4800 34020 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 4800 37800 FS DO 100 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
- u_first sg13g2_nand2_1 + PLACED ( 4800 3780 ) N ;
- u_second sg13g2_nand2_1 + PLACED ( 9600 3780 ) N ;
- u_third sg13g2_inv_1 + PLACED ( 14400 3780 ) N ;
- u_fourth sg13g2_inv_1 + PLACED ( 19200 3780 ) N ;
- hold1 sg13g2_dlygate4sd3_1 + PLACED ( 4800 7560 ) FS ;
- hold2 sg13g2_dlygate4sd3_1 + PLACED ( 14400 7560 ) FS ;
- hold3 sg13g2_dlygate4sd3_1 + PLACED ( 24000 7560 ) FS ;
END COMPONENTS
END DESIGN
