VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tical_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 763344 230040 ) ;
COMPONENTS 8 ;
    - u_lane_0 tical_lane + FIXED ( 8016 6240 ) N ;
    - u_lane_1 tical_lane + FIXED ( 102432 6240 ) N ;
    - u_lane_2 tical_lane + FIXED ( 196848 6240 ) N ;
    - u_lane_3 tical_lane + FIXED ( 291264 6240 ) N ;
    - u_lane_4 tical_lane + FIXED ( 385680 6240 ) N ;
    - u_lane_5 tical_lane + FIXED ( 480096 6240 ) N ;
    - u_lane_6 tical_lane + FIXED ( 574512 6240 ) N ;
    - u_lane_7 tical_lane + FIXED ( 668982 6240 ) N ;
END COMPONENTS
END DESIGN
