VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN splitter ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 40000 ) ;
COMPONENTS 29 ;
    - bank\[0\].u_bank.u_ram.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 100000 3780 ) N ;
    - cell0 sg13g2_buf_1 + PLACED ( 0 3780 ) N ;
    - cell1 sg13g2_buf_1 + PLACED ( 1920 3780 ) N ;
    - cell2 sg13g2_buf_1 + PLACED ( 3840 3780 ) N ;
    - cell3 sg13g2_buf_1 + PLACED ( 5760 3780 ) N ;
    - cell4 sg13g2_buf_1 + PLACED ( 7680 3780 ) N ;
    - cell5 sg13g2_buf_2 + PLACED ( 9600 3780 ) N ;
    - cell6 sg13g2_buf_1 + PLACED ( 11520 3780 ) N ;
    - cell7 sg13g2_buf_1 + PLACED ( 13440 3780 ) FN ;
    - cell8 sg13g2_buf_1 + PLACED ( 15360 3780 ) N ;
    - cell9 sg13g2_buf_1 + PLACED ( 17280 3780 ) N ;
    - cell10 sg13g2_buf_1 + PLACED ( 19200 3780 ) N ;
    - cell11 sg13g2_buf_1 + PLACED ( 21120 3780 ) N ;
    - cell12 sg13g2_buf_1 + PLACED ( 23040 3780 ) N ;
    - cell13 sg13g2_buf_1 + PLACED ( 24960 3780 ) N ;
    - cell14 sg13g2_buf_1 + PLACED ( 26880 3780 ) N ;
    - cell15 sg13g2_buf_1 + PLACED ( 28800 3780 ) N ;
    - cell16 sg13g2_buf_1 + PLACED ( 30720 3780 ) N ;
    - cell17 sg13g2_buf_1 + PLACED ( 32640 3780 ) N ;
    - cell18 sg13g2_buf_1 + PLACED ( 34560 3780 ) N ;
    - cell19 sg13g2_buf_1 + PLACED ( 36480 3780 ) N ;
    - cell20 sg13g2_buf_1 + PLACED ( 38400 3780 ) N ;
    - cell21 sg13g2_buf_1 + PLACED ( 40320 3780 ) N ;
    - cell22 sg13g2_buf_1 + PLACED ( 42240 3780 ) N ;
    - cell23 sg13g2_buf_1 + PLACED ( 44160 3780 ) N ;
    - cell24 sg13g2_buf_1 + PLACED ( 46080 3780 ) N ;
    - FILLER_0_0 sg13g2_fill_8 + PLACED ( 48000 3780 ) N ;
    - FILLER_0_1 sg13g2_fill_2 + PLACED ( 70000 3780 ) N ;
    - FILLER_0_2 sg13g2_fill_1 + PLACED ( 52800 3780 ) N ;
END COMPONENTS
END DESIGN
