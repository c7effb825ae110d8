# A placement option that DEF does not have
VERSION 5.8 ;
DESIGN cell_classes_unparsed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - _101_ NAND2x1_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
    - hold17 BUFx2_ASAP7_75t_R + PLACED ( 1296 270 ) N + SPARE ;
    - FILLER_0_5 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 864 270 ) N ;
END COMPONENTS
NETS 1 ;
    - nand ( _101_ Y ) + USE SIGNAL ;
END NETS
END DESIGN
