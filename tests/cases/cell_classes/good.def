# Cells of every class, one statement on two lines, and nets that reach hold
# buffers of every end pin kind and setup buffers of every driver kind
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_classes_good ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 49 ;
    - _101_ NAND2x1_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
    - _102_ XOR2x2_ASAP7_75t_L + PLACED ( 1296 270 ) N ;
    - _103__ao22 AO22x2_ASAP7_75t_R + PLACED ( 1512 270 ) N ;
    - _105_ FAx1_ASAP7_75t_R + PLACED ( 1728 270 ) N ;
    - u_decoder.fix_value\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 540 ) FS ;
    - u_sync.sync_stage0$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 540 ) FS ;
    - u_reset_sync.sync_stage1$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 4320 540 ) FS ;
    - scan_lockup_0 DLLx1_ASAP7_75t_R + PLACED ( 5400 540 ) FS ;
    - g_lane\[0\].u_rx.u_align.data_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6480 540 ) FS ;
    - g_lane\[0\].u_writer.u_data_gate.u_icg ICGx5_ASAP7_75t_R + PLACED ( 1080 810 ) N ;
    - clkbuf_leaf_3__clk BUFx12f_ASAP7_75t_R + PLACED ( 2160 810 ) N ;
    - clk_core_trunk_1 BUFx16f_ASAP7_75t_R + PLACED ( 3240 810 ) N ;
    - tck_partition_head BUFx16f_ASAP7_75t_R + PLACED ( 4320 810 ) N ;
    - sram_delay_2 BUFx4_ASAP7_75t_R + PLACED ( 5400 810 ) N ;
    - hold17 BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
    - hold18 BUFx2_ASAP7_75t_R + PLACED ( 1296 1080 ) FS ;
    - hold19 BUFx2_ASAP7_75t_R + PLACED ( 1512 1080 ) FS ;
    - hold20 HB1xp67_ASAP7_75t_R + PLACED ( 1728 1080 ) FS ;
    - hold21 BUFx2_ASAP7_75t_R + PLACED ( 1944 1080 ) FS ;
    - hold22 BUFx2_ASAP7_75t_L + PLACED ( 1080 1350 ) N ;
    - hold23 BUFx2_ASAP7_75t_R + PLACED ( 1296 1350 ) N ;
    - hold24 BUFx2_ASAP7_75t_R + PLACED ( 1512 1350 ) N ;
    - rebuffer5 BUFx4_ASAP7_75t_R + PLACED ( 2160 1080 ) FS ;
    - rebuffer6 INVx2_ASAP7_75t_R + PLACED ( 2376 1080 ) FS ;
    - split7 BUFx2_ASAP7_75t_R + PLACED ( 2592 1080 ) FS ;
    - rebuffer8 BUFx2_ASAP7_75t_R + PLACED ( 2808 1080 ) FS ;
    - rebuffer9 BUFx4_ASAP7_75t_R + PLACED ( 3024 1080 ) FS ;
    - rebuffer10 BUFx4_ASAP7_75t_R + PLACED ( 2160 1350 ) N ;
    - split11 BUFx2_ASAP7_75t_R + PLACED ( 2376 1350 ) N ;
    - rebuffer12 BUFx2_ASAP7_75t_R + PLACED ( 2592 1350 ) N ;
    - rebuffer13 BUFx2_ASAP7_75t_R + PLACED ( 2808 1350 ) N ;
    - rebuffer14 BUFx2_ASAP7_75t_R + PLACED ( 3024 1350 ) N ;
    - split15 BUFx2_ASAP7_75t_R + PLACED ( 3240 1350 ) N ;
    - remap3 XNOR2x2_ASAP7_75t_R + PLACED ( 3240 1080 ) FS ;
    - max_length2 BUFx4_ASAP7_75t_R + PLACED ( 4320 1080 ) FS ;
    - load_slew4 BUFx2_ASAP7_75t_R + PLACED ( 4536 1080 ) FS ;
    - wire9 BUFx2_ASAP7_75t_R
      + PLACED ( 4752 1080 ) FS ;
    - input3 BUFx2_ASAP7_75t_R + PLACED ( 0 1350 ) N ;
    - output7 BUFx2_ASAP7_75t_R + PLACED ( 39784 1350 ) N ;
    - _104_ TIEHIx1_ASAP7_75t_R + PLACED ( 1080 1620 ) FS ;
    - g_lane\[0\].u_deskew_ram.u_ram_77 TIELOx1_ASAP7_75t_R + PLACED ( 1296 1620 ) FS ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540 270 ) N ;
    - PHY_EDGE_ROW_0_Left_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 270 ) N ;
    - FILLER_0_5 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 864 270 ) N ;
    - FILLER_0_9 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 972 270 ) N ;
    - FILLER_0_11 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1026 270 ) N ;
    - DECAP_1 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 6480 270 ) N ;
    - g_lane\[0\].u_deskew_ram.u_ram fakeregfile_32x46 + FIXED ( 10000 10000 ) N ;
    - u_lanes_0 fecrx_lanes + FIXED ( 10000 20000 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -240 -20000 ) ( 240 20000 )
        + LAYER M9 ( -1360 -20000 ) ( -880 20000 )
        + FIXED ( 20000 20000 ) N ;
    - cfg_in_data[0] + NET cfg_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1000 39958 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 2000 39958 ) N ;
    - rx_rst_n_3 + NET rx_rst_n_3 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 3000 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 4000 39958 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 5000 39958 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 270 ) ( 40000 270 )
      NEW M1 72 + SHAPE FOLLOWPIN ( 0 810 ) ( 40000 810 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 0 ) ( 40000 0 ) ;
END SPECIALNETS
NETS 20 ;
    - clk_core ( clk_core_trunk_1 Y ) ( clkbuf_leaf_3__clk A )
      ( sram_delay_2 A ) + USE CLOCK
      + NONDEFAULTRULE half
      + ROUTED M5 ( 3240 810 ) ( 2160 * ) VIA45
      NEW M4 ( 2160 810 ) ( * 1080 )
      NEW M2 ( 5400 810 ) RECT ( -9 8 9 20 ) ;
    - hold_chain ( hold17 Y ) ( hold18 A ) + USE SIGNAL
      + ROUTED M2 ( 1080 1080 ) ( 1296 * ) ;
    - hold_chain_end ( hold18 Y ) ( u_decoder.fix_value\[3\]$_DFF_P_ SI ) + USE SIGNAL ;
    - hold_lockup ( hold19 Y ) ( scan_lockup_0 D ) + USE SIGNAL ;
    - hold_partition ( hold20 Y ) ( u_lanes_0 scan_in ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( hold21 Y ) + USE SIGNAL ;
    - hold_capture ( hold22 Y ) ( g_lane\[0\].u_rx.u_align.data_q\[3\]$_DFF_P_ D ) + USE SIGNAL ;
    - hold_other ( hold23 Y ) ( u_sync.sync_stage0$_DFF_P_ D ) ( _102_ A + SYNTHESIZED ) + USE SIGNAL ;
    - hold_mixed ( hold24 Y ) ( g_lane\[0\].u_rx.u_align.data_q\[3\]$_DFF_P_ SI )
      ( u_reset_sync.sync_stage1$_DFF_PN0_ D ) + USE SIGNAL
      + ROUTED M2 ( 1512 1350 ) ( 6480 * ) ;
    - fix_value ( u_decoder.fix_value\[3\]$_DFF_P_ QN ) ( rebuffer5 A ) ( _101_ A ) + USE SIGNAL ;
    - fix_value_buffered ( rebuffer5 Y ) ( rebuffer6 A ) + USE SIGNAL ;
    - sum ( _105_ SN ) ( split7 A ) + USE SIGNAL ;
    - cfg_in_data[0] ( PIN cfg_in_data[0] ) ( rebuffer8 A ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( rebuffer9 A ) ( u_decoder.fix_value\[3\]$_DFF_P_ SE ) + USE SIGNAL ;
    - core_rst_n ( PIN core_rst_n ) ( rebuffer10 A ) + USE SIGNAL ;
    - rx_rst_n_3 ( PIN rx_rst_n_3 ) ( split11 A ) + USE SIGNAL ;
    - read_data ( g_lane\[0\].u_deskew_ram.u_ram rdata_out[0] ) ( rebuffer12 A ) + USE SIGNAL ;
    - gated_clock ( g_lane\[0\].u_writer.u_data_gate.u_icg GCLK ) ( rebuffer13 A ) + USE CLOCK ;
    - nand ( _101_ Y ) ( rebuffer14 A ) ( g_lane\[0\].u_deskew_ram.u_ram wdata_in[0] ) + USE SIGNAL ;
    - lane_up_0 ( u_lanes_0 lane_up_0 ) ( split15 A ) ( _102_ B ) + USE SIGNAL ;
END NETS
END DESIGN
