VERSION 5.8 ;
DESIGN splitter ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 0 ;
END COMPONENTS
NETS 1 ;
    - net35284 ( u_drain.ts_sum\[51\]$_DFF_PP0_ SCD ) ( spare_g082_nand4_1 D ) + USE SIGNAL
      + ROUTED Metal1 ( 4789440 1071840 ) RECT ( 80 -180 135 -105 ) 
      NEW Metal1 ( 4789440 1071840 ) RECT ( -145 -180 -80 -105 ) 
      NEW Metal3 ( 4789440 1071840 ) ( 4790880 * )
      NEW Metal2 ( 4790880 1071840 ) ( * 1086570 )
      NEW Metal1 ( 4789440 1071420 ) ( * 1071840 )
      NEW Metal3 ( 4789440 1074780 ) ( 4790880 * )
      NEW Metal2 ( 4790880 1074780 ) Via2_YX
      NEW Metal2 ( 4790880 1071840 ) Via2_YX
      NEW Metal2 ( 4789440 1071840 ) Via2_YX
      NEW Metal1 ( 4790880 1086570 ) Via1_YY
      NEW Metal1 ( 4789440 1071840 ) Via1_XY ;
END NETS
END DESIGN
