# A net statement cut off inside its connections
VERSION 5.8 ;
DESIGN cell_classes_net_cut_short ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - _101_ NAND2x1_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
    - hold17 BUFx2_ASAP7_75t_R + PLACED ( 1296 270 ) N ;
    - hold18 BUFx2_ASAP7_75t_R + PLACED ( 1512 270 ) N ;
END COMPONENTS
NETS 2 ;
    - hold_out ( hold17 Y ) ( _101_
    - hold_chain ( hold18 Y ) ( _101_ B ) + USE SIGNAL ;
END NETS
END DESIGN
