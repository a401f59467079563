VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN splice_case ;
UNITS DISTANCES MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 1054 1080 ) N ;
    - u_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - spare_0_0 NAND2x1_ASAP7_75t_R + PLACED ( 3000 2160 ) FS ;
END COMPONENTS
NETS 2 ;
    - held ( u_and Y ) ( u_reg D ) + USE SIGNAL
      + ROUTED M2 ( 1200 1200 ) ( 5100 * ) ;
    - moved ( u_reg QN ) ( u_and A ) + USE SIGNAL
      + ROUTED M3 ( 1100 1300 ) ( * 1900 )
      NEW M2 ( 1100 1900 ) ( 5200 * ) ;
END NETS
END DESIGN
