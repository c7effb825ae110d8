# Supply nets alone, with no NETS section
VERSION 5.8 ;
DESIGN cell_classes_no_nets ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - _101_ NAND2x1_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
    - hold17 BUFx2_ASAP7_75t_R + PLACED ( 1296 270 ) N ;
    - FILLER_0_5 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 864 270 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 270 ) ( 20000 270 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 0 ) ( 20000 0 ) ;
END SPECIALNETS
END DESIGN
