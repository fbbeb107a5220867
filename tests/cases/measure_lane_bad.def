VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN measure_lane_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW row_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 1080 1350 FS DO 300 BY 1 STEP 54 0 ;
ROW row_2 asap7sc7p5t 1080 1620 N DO 300 BY 1 STEP 54 0 ;
ROW row_3 asap7sc7p5t 1080 1890 FS DO 300 BY 1 STEP 54 0 ;
ROW row_4 asap7sc7p5t 1080 2160 N DO 300 BY 1 STEP 54 0 ;
ROW row_5 asap7sc7p5t 1080 2430 FS DO 300 BY 1 STEP 54 0 ;
ROW row_6 asap7sc7p5t 1080 2700 N DO 300 BY 1 STEP 54 0 ;
ROW row_7 asap7sc7p5t 1080 2970 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
- rx_clk_buffer BUFx2_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
- word_reg SDFHx1_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
- half_reg SDFHx1_ASAP7_75t_SL + PLACED ( 3240 1620 ) N ;
- next_reg SDFHx1_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
- hold1 BUFx2_ASAP7_75t_SL + PLACED ( 8100 1080 ) N ;
- hold2 BUFx2_ASAP7_75t_SL + PLACED ( 8100 1620 ) N ;
- hold3 BUFx2_ASAP7_75t_SL + PLACED ( 8100 2160 ) N ;
- hold4 BUFx2_ASAP7_75t_SL + PLACED ( 8100 2700 ) N ;
END COMPONENTS
PINS 5 ;
- rx_clk + NET rx_clk + DIRECTION INPUT + USE CLOCK ;
- rx_hclk + NET rx_hclk + DIRECTION INPUT + USE CLOCK ;
- scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
- corr_data + NET corr_data + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 11 ;
- rx_clk ( PIN rx_clk ) ( rx_clk_buffer A ) + USE CLOCK ;
- rx_clk_tree ( rx_clk_buffer Y ) ( word_reg CLK ) + USE CLOCK ;
- rx_hclk ( PIN rx_hclk ) ( half_reg CLK ) ( next_reg CLK ) + USE CLOCK ;
- scan_en ( PIN scan_en ) ( word_reg SE ) ( half_reg SE ) ( next_reg SE ) ;
- scan_in ( PIN scan_in ) ( hold3 A ) ;
- scan_in_held ( hold3 Y ) ( word_reg SI ) ;
- word ( word_reg QN ) ( hold1 A ) ( half_reg SI ) ( next_reg SI ) ;
- word_held ( hold1 Y ) ( hold2 A ) ;
- word_crossed ( hold2 Y ) ( half_reg D ) ;
- half ( half_reg QN ) ( hold4 A ) ;
- half_held ( hold4 Y ) ( next_reg D ) ;
END NETS
END DESIGN
