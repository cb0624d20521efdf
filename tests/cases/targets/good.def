VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vyatka_dfu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 48000 ) ;
VIAS 1 ;
    - via8_9_grid + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 39 39 20  + ROWCOL 2 2  ;
END VIAS
COMPONENTS 11 ;
    - u_correction_store.u_macro fakeram_256x64 + FIXED ( 2000 2000 ) N ;
    - g_cluster\[0\].u_solver_cluster.state\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 20000 2160 ) N ;
    - g_cluster\[0\].u_solver_cluster.u_inv INVx1_ASAP7_75t_R + PLACED ( 21350 2160 ) N ;
    - g_cluster\[0\].u_solver_cluster.u_nand NAND2x1_ASAP7_75t_R + PLACED ( 21512 2160 ) N ;
    - g_cluster\[1\].u_solver_cluster.state\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 20000 5400 ) FS ;
    - g_cluster\[1\].u_solver_cluster.u_inv INVx1_ASAP7_75t_R + PLACED ( 21350 5400 ) FS ;
    - g_cluster\[1\].u_solver_cluster.u_nand NAND2x1_ASAP7_75t_R + PLACED ( 21512 5400 ) FS ;
    - u_reg_port.u_buf BUFx2_ASAP7_75t_L + PLACED ( 30000 20250 ) N ;
    - u_reg_port.u_inv INVx1_ASAP7_75t_SL + PLACED ( 30270 20250 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 19892 2160 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 21836 2160 ) N ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 20000 ) N ;
    - flood_tvalid + NET flood_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 30000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 24000 ) N ;
    - depth_tvalid + NET depth_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10000 42 ) N ;
    - reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 10000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 2160 ) ( 58920 2160 )
      NEW M8 1600 + SHAPE STRIPE ( 1080 10000 ) ( 34000 10000 )
      NEW M9 1600 + SHAPE STRIPE ( 10000 1080 ) ( 10000 46000 )
      NEW M8 0 + SHAPE STRIPE ( 10000 10000 ) via8_9_grid ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 2430 ) ( 58920 2430 )
      NEW M8 1600 + SHAPE STRIPE ( 1080 20000 ) ( 34000 20000 )
      NEW M9 1600 + SHAPE STRIPE ( 20000 1080 ) ( 20000 46000 )
      NEW M8 0 + SHAPE STRIPE ( 20000 20000 ) VIA89 ;
END SPECIALNETS
NETS 3 ;
    - core_clk ( PIN core_clk ) ( g_cluster\[0\].u_solver_cluster.state\[0\] CLK )
      ( g_cluster\[1\].u_solver_cluster.state\[0\] CLK ) + USE CLOCK
      + ROUTED M4 ( 42 20000 ) ( 20500 * )
      NEW M4 ( 20500 20000 ) VIA45
      NEW M6 ( 20500 20000 ) VIA67
      NEW M7 ( 20500 20000 ) ( * 2300 )
      NEW M2 ( 20500 2300 ) RECT ( 5 -9 23 9 ) ;
    - flood_tvalid ( PIN flood_tvalid ) ( u_reg_port.u_buf A ) + USE SIGNAL
      + ROUTED M2 ( 100 30000 ) ( 30100 * )
      NEW M2 ( 30100 30000 ) VIA23
      NEW M3 ( 30100 30000 ) ( * 20385 )
      NEW M1 ( 30100 20385 ) VIA12 ;
    - reg_ack ( PIN reg_ack ) ( u_reg_port.u_inv Y ) + USE SIGNAL
      + ROUTED M4 ( 30400 10000 ) ( 59958 * ) ;
END NETS
END DESIGN
