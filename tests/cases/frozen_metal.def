VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frozen_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
VIAS 1 ;
    - via45_case + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( -12 -12 ) ( 12 12 ) ;
END VIAS
COMPONENTS 4 ;
    - u_ram fakeram_256x64 + FIXED ( 2000 2000 ) N ;
    - u_inv0 INVx2_ASAP7_75t_R + PLACED ( 29784 540 ) FS ;
    - u_spare0 BUFx2_ASAP7_75t_R + PLACED ( 31000 270 ) N ;
    - u_buf0 BUFx2_ASAP7_75t_R + PLACED ( 30216 270 ) N ;
END COMPONENTS
PINS 2 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 15000 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 40000 15000 ) S ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M4 288 + SHAPE STRIPE ( 20000 0 ) ( 20000 30000 )
      NEW M5 288 + SHAPE STRIPE ( 0 10000 ) ( 40000 10000 )
      NEW M4 0 + SHAPE STRIPE ( 20000 10000 ) via45_case ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M5 288 + SHAPE STRIPE ( 0 20000 ) ( 40000 20000 )
      NEW M4 288 + SHAPE STRIPE ( 25000 0 ) ( * 30000 )
      NEW M4 0 + SHAPE STRIPE ( 25000 20000 ) via45_case ;
END SPECIALNETS
NETS 4 ;
    - a ( PIN a ) ( u_inv0 A ) + USE SIGNAL ;
    - n1 ( u_inv0 Y ) ( u_spare0 A ) + USE SIGNAL
      + ROUTED M2 ( 29900 405 ) ( 31050 * ) ;
    - n2 ( u_spare0 Y ) ( u_buf0 A ) + USE SIGNAL
      + ROUTED M2 ( 31150 315 ) ( 30300 * ) ;
    - y ( PIN y ) ( u_buf0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
