# One buffer whose name no step of the flow gives
VERSION 5.8 ;
DESIGN cell_classes_unclassified ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
    - _101_ NAND2x1_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
    - hold17 BUFx2_ASAP7_75t_R + PLACED ( 1296 270 ) N ;
    - spare_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 1512 270 ) N ;
    - FILLER_0_5 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 864 270 ) N ;
END COMPONENTS
NETS 1 ;
    - hold_out ( hold17 Y ) ( _101_ A ) + USE SIGNAL ;
END NETS
END DESIGN
