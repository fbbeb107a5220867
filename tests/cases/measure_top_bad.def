VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN measure_top_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 90000 40000 ) ;
ROW row_0 asap7sc7p5t 1080 1080 N DO 1600 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 1080 1350 FS DO 1600 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- part_0 fakeram7_128x64 + FIXED ( 5000 4000 ) N ;
- part_1 fakeram7_128x64 + FIXED ( 29720 4000 ) N ;
- part_2 fakeram7_128x64 + FIXED ( 54440 4000 ) N ;
- south_buffer BUFx2_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
- west_buffer BUFx2_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
END COMPONENTS
END DESIGN
