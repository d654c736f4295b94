# Too dense: 84% of the core against the planned 52%, for check-utilisation-bad
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pd_analyzer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 44000 20000 ) ;
ROW ROW_0 CoreSite 2080 2000 N DO 83 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 2080 5780 FS DO 83 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 2080 9560 N DO 83 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 2080 13340 FS DO 83 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
    - u_chain/flop_0_reg sg13g2_sdfrbpq_1 + PLACED ( 2080 2000 ) N ;
    - u_chain/flop_1_reg sg13g2_sdfrbpq_1 + PLACED ( 18880 2000 ) N ;
    - FILLER_0 sg13g2_fill_8 + PLACED ( 35680 2000 ) N ;
    - u_chain/flop_2_reg sg13g2_sdfrbpq_1 + PLACED ( 2080 5780 ) FS ;
    - u_chain/flop_3_reg sg13g2_sdfrbpq_1 + PLACED ( 18880 5780 ) FS ;
    - FILLER_1 sg13g2_fill_8 + PLACED ( 35680 5780 ) FS ;
    - u_chain/flop_4_reg sg13g2_sdfrbpq_1 + PLACED ( 2080 9560 ) N ;
    - u_chain/flop_5_reg sg13g2_sdfrbpq_1 + PLACED ( 18880 9560 ) N ;
    - FILLER_2 sg13g2_fill_8 + PLACED ( 35680 9560 ) N ;
    - u_chain/flop_6_reg sg13g2_sdfrbpq_1 + PLACED ( 2080 13340 ) FS ;
    - u_chain/flop_7_reg sg13g2_sdfrbpq_1 + PLACED ( 18880 13340 ) FS ;
    - FILLER_3 sg13g2_fill_8 + PLACED ( 35680 13340 ) FS ;
END COMPONENTS
END DESIGN
