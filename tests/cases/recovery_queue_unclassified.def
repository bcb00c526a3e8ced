VERSION 5.8 ;
DESIGN splitter ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - bank[0].u_queue.entry_value[0][0]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1920 3780 ) N ;
    - _000001_ sg13g2_inv_1 + PLACED ( 960 3780 ) N ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 8640 3780 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet ( clkbuf_0_clk X ) ( bank[0].u_queue.entry_value[0][0]$_DFF_PP0_ CLK ) + USE CLOCK ;
    - d ( PIN d ) ( _000001_ A ) + USE SIGNAL ;
    - n1 ( _000001_ Y ) ( bank[0].u_queue.entry_value[0][0]$_DFF_PP0_ D ) + USE SIGNAL ;
    - q ( bank[0].u_queue.entry_value[0][0]$_DFF_PP0_ Q ) ( PIN q ) + USE SIGNAL ;
END NETS
END DESIGN
