VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sdc_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100800 15120 ) ;
ROW ROW_0 CoreSite 0 0 N DO 210 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 210 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 210 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 FS DO 210 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
- root_buf sg13g2_buf_1 + PLACED ( 0 7560 ) N ;
- late_clock sg13g2_dlygate4sd3_1 + PLACED ( 4800 7560 ) N ;
- in_ff sg13g2_dfrbpq_1 + PLACED ( 0 0 ) N ;
- mid_ff sg13g2_dfrbpq_1 + PLACED ( 20160 0 ) N ;
- out_ff sg13g2_dfrbpq_1 + PLACED ( 40320 0 ) N ;
- out_buf sg13g2_buf_1 + PLACED ( 0 3780 ) FS ;
- spacer sg13g2_fill_2 + PLACED ( 0 11340 ) FS ;
END COMPONENTS
PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
- d_in + NET d_in + DIRECTION INPUT + USE SIGNAL ;
- q_out + NET q_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 9 ;
- clk ( PIN clk ) ( root_buf A ) ;
- clk_root ( root_buf X ) ( in_ff CLK ) ( mid_ff CLK ) ( late_clock A ) ;
- clk_late ( late_clock X ) ( out_ff CLK ) ;
- rst_n ( PIN rst_n ) ( in_ff RESET_B ) ( mid_ff RESET_B ) ( out_ff RESET_B ) ;
- d_in ( PIN d_in ) ( in_ff D ) ;
- first_word ( in_ff Q ) ( mid_ff D ) ;
- second_word ( mid_ff Q ) ( out_ff D ) ;
- third_word ( out_ff Q ) ( out_buf A ) ;
- q_out ( out_buf X ) ( PIN q_out ) ;
END NETS
END DESIGN
