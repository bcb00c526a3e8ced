VERSION 5.8 ;
DESIGN splitter ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 0 ;
END COMPONENTS
NETS 1 ;
    - net35284 ( u_drain.ts_sum\[39\]$_DFF_PP0_ Q ) ( u_drain.ts_sum\[51\]$_DFF_PP0_ SCD ) ( output39870 A ) ( spare_g082_nand4_1 D ) + USE SIGNAL
      + ROUTED Metal2 ( 4778035 1074780 ) RECT ( -100 45 100 565 ) 
      NEW Metal5 ( 4789440 1017240 ) ( 4796640 * )
      NEW Metal5 ( 4796640 887460 ) ( 4952640 * )
      NEW Metal4 ( 4952640 887040 ) ( * 887460 )
      NEW Metal4 ( 4796640 887460 ) ( * 1017240 )
      NEW Metal4 ( 4789440 1017240 ) ( * 1074780 )
      NEW Metal3 ( 4778035 1074780 ) ( 4789440 * )
      NEW Metal3 ( 4952640 887040 ) ( 4953120 * )
      NEW Metal2 ( 4953120 886620 ) ( * 887040 )
      NEW Metal2 ( 4789440 1071420 ) ( * 1074780 )
      NEW Metal4 ( 4796640 1017240 ) Via4_YX
      NEW Metal4 ( 4789440 1017240 ) Via4_YX
      NEW Metal4 ( 4952640 887460 ) Via4_YX
      NEW Metal4 ( 4796640 887460 ) Via4_YX
      NEW Metal3 ( 4789440 1074780 ) Via3_XY
      NEW Metal3 ( 4952640 887040 ) Via3_XY
      NEW Metal2 ( 4789440 1074780 ) Via2_YX
      NEW Metal2 ( 4778035 1074780 ) Via2_YX
      NEW Metal2 ( 4953120 887040 ) Via2_YX
      NEW Metal1 ( 4778035 1074780 ) Via1_YY
      NEW Metal1 ( 4789440 1071420 ) Via1_YY
      NEW Metal1 ( 4953120 886620 ) Via1_XY ;
END NETS
END DESIGN
