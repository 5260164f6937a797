VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slice_conceal ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 6 ;
    - core.state_reg sg13g2_sdfrbpq_1 + PLACED ( 1000 1000 ) N ;
    - _001_ sg13g2_nand2_1 + PLACED ( 20000 1000 ) N ;
    - rebuffer1 sg13g2_buf_2 + PLACED ( 22000 1000 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 1000 4780 ) FS ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 9000 4780 ) FS ;
    - FILLER_0_1 sg13g2_fill_8 + PLACED ( 30000 1000 ) N ;
END COMPONENTS
END DESIGN
