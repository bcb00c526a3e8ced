VERSION 5.8 ;
DESIGN splitter ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 6 ;
    - u_drain.ts_last$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1920 3780 ) N ;
    - _000001_ sg13g2_inv_1 + PLACED ( 960 3780 ) N ;
    - _000002_ sg13g2_tiehi + PLACED ( 480 3780 ) N ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 5760 3780 ) N ;
    - spare_buffer_1 sg13g2_buf_1 + PLACED ( 8640 3780 ) N ;
    - FILLER_0_1 sg13g2_fill_2 + SOURCE DIST + PLACED ( 9600 3780 ) N ;
END COMPONENTS
END DESIGN
