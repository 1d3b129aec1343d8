VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN splice_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NETS 1 ;
    - n1 ( drv Y ) ( u_regs.mask_q\[3\]$_DFF_P_ D ) ( spare_0 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( * 9000 )
      NEW Metal1 ( 1000 1000 ) Via1_XY ;
END NETS
END DESIGN
