# A hold buffer whose output net is not in NETS
VERSION 5.8 ;
DESIGN cell_classes_hold_no_net ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - _101_ NAND2x1_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
    - hold17 BUFx2_ASAP7_75t_R + PLACED ( 1296 270 ) N ;
    - hold18 BUFx2_ASAP7_75t_R + PLACED ( 1512 270 ) N ;
END COMPONENTS
NETS 2 ;
    - nand ( _101_ Y ) ( hold18 A ) + USE SIGNAL ;
    - hold_out ( hold17 Y ) ( _101_ A ) + USE SIGNAL ;
END NETS
END DESIGN
