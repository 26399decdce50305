VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN util_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3240 1620 ) ;

ROW ROW_0 asap7sc7p5t 540 540 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 40 BY 1 STEP 54 0 ;

COMPONENTS 7 ;
  - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 540 540 ) FS ;
  - ff_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 594 540 ) FS ;
  - ff_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 810 ) N ;
  - inv_0 INVx1_ASAP7_75t_R + PLACED ( 1674 540 ) FS ;
  - inv_1 INVx1_ASAP7_75t_R + PLACED ( 1836 540 ) FS ;
  - inv_2 INVx1_ASAP7_75t_R + PLACED ( 1620 810 ) N ;
  - inv_3 INVx1_ASAP7_75t_R + PLACED ( 1782 810 ) N ;
END COMPONENTS

END DESIGN
