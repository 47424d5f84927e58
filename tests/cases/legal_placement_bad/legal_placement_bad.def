VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN legal_placement_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 540 ) ;
ROW row_0 asap7sc7p5t 0 0 FS DO 100 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 0 270 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - legal INVx1_ASAP7_75t_R + PLACED ( 108 0 ) FS ;
    - first INVx1_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
    - second INVx1_ASAP7_75t_R + PLACED ( 1134 270 ) N ;
END COMPONENTS
END DESIGN
