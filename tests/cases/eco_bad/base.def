VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slice_conceal ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 20000 ) ;
COMPONENTS 13 ;
    - core.state_reg sg13g2_sdfrbpq_1 + PLACED ( 1000 1000 ) N ;
    - core.count_reg sg13g2_sdfrbpq_1 + PLACED ( 1000 4780 ) FS ;
    - _001_ sg13g2_nand2_1 + PLACED ( 20000 1000 ) N ;
    - _002_ sg13g2_nor2_1 + PLACED ( 22000 1000 ) N ;
    - _003_ sg13g2_a21oi_1 + PLACED ( 24000 1000 ) N ;
    - _004_ sg13g2_inv_1 + PLACED ( 26000 1000 ) N ;
    - rebuffer1 sg13g2_buf_2 + PLACED ( 28000 1000 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 40000 4780 ) FS ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 60000 4780 ) FS ;
    - load_slew1 sg13g2_buf_4 + PLACED ( 80000 1000 ) N ;
    - _005_ sg13g2_nand2_1 + PLACED ( 180000 1000 ) N ;
    - FILLER_0_1 sg13g2_fill_8 + PLACED ( 30000 1000 ) N ;
    - FILLER_0_2 sg13g2_fill_8 + PLACED ( 100000 1000 ) N ;
END COMPONENTS
END DESIGN
