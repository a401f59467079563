VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN merge_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 60000 ) ;
COMPONENTS 2 ;
    - buffer BUFx2_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - memory fakeram_256x64 + PLACED ( 20000 0 ) N ;
END COMPONENTS
END DESIGN
