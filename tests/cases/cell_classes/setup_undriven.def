# A setup buffer on a net that nothing drives
VERSION 5.8 ;
DESIGN cell_classes_setup_undriven ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - _101_ NAND2x1_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
    - rebuffer5 BUFx4_ASAP7_75t_R + PLACED ( 1296 270 ) N ;
    - rebuffer6 INVx2_ASAP7_75t_R + PLACED ( 1512 270 ) N ;
END COMPONENTS
NETS 2 ;
    - undriven ( _101_ A ) ( rebuffer5 A ) + USE SIGNAL ;
    - buffered ( rebuffer5 Y ) ( rebuffer6 A ) + USE SIGNAL ;
END NETS
END DESIGN
