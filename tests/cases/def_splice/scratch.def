VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN splice_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NETS 2 ;
    - n1 ( drv Y ) + USE SIGNAL ;
    - eco_tap_0 ( u_regs.mask_q\[3\]$_DFF_P_ D ) ( spare_0 A ) + USE SIGNAL
      + ROUTED Metal3 ( 1000 5000 ) ( 6000 * )
      NEW Metal2 ( 1000 5000 ) Via2_XY
      NEW Metal2 ( 6000 5000 ) Via2_XY ;
END NETS
END DESIGN
