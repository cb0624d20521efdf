VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vyatka_dfu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 48000 ) ;
VIAS 1 ;
    - via8_9_grid + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 39 39 20  + ROWCOL 2 2  ;
END VIAS
COMPONENTS 13 ;
    - u_correction_store.u_macro fakeram_256x64 + FIXED ( 2000 2000 ) N ;
    - u_spot_sampler.u_macro fakeram_256x64 + FIXED ( 36000 2000 ) FN ;
    - u_spot_table.u_macro fakeram_256x64
      + FIXED ( 19000 6000 ) S ;
    - g_cluster\[0\].u_solver_cluster.state\[0\] SDFHx1_ASAP7_75t_SL + PLACED ( 20000 2160 ) N ;
    - g_cluster\[0\].u_solver_cluster.u_inv INVx1_ASAP7_75t_SL + PLACED ( 21350 2160 ) N ;
    - g_cluster\[0\].u_solver_cluster.u_nand NAND2x1_ASAP7_75t_SL + PLACED ( 21512 2160 ) N ;
    - g_cluster\[1\].u_solver_cluster.state\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 20000 5400 ) FS ;
    - g_cluster\[1\].u_solver_cluster.u_inv INVx1_ASAP7_75t_R + PLACED ( 21000 1890 ) FS ;
    - g_cluster\[1\].u_solver_cluster.u_nand NAND2x1_ASAP7_75t_R + PLACED ( 34000 20000 ) FS ;
    - u_reg_port.u_buf BUFx2_ASAP7_75t_L + PLACED ( 30000 20250 ) N ;
    - u_reg_port.u_inv INVx1_ASAP7_75t_SL + PLACED ( 30270 20250 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 19892 2160 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 21836 2160 ) N ;
END COMPONENTS
PINS 8 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 20000 ) N ;
    - flood_tvalid + NET flood_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 30000 ) N ;
    - depth_tvalid + NET depth_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10000 47958 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 26000 ) N ;
    - reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 40000 ) N ;
    - reg_irq + NET reg_irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 35802 40000 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL ;
END PINS
SPECIALNETS 3 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 2160 ) ( 58920 2160 )
      NEW M8 1600 + SHAPE STRIPE ( 1080 10000 ) ( 34000 10000 )
      NEW M9 1600 + SHAPE STRIPE ( 10000 1080 ) ( 10000 46000 )
      NEW M8 0 + SHAPE STRIPE ( 10000 10000 ) via8_9_grid ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 2430 ) ( 58920 2430 )
      NEW M9 1600 + SHAPE STRIPE ( 20000 1080 ) ( 20000 46000 ) ;
    - spare_strap ( * spare_strap ) + USE SIGNAL
      + ROUTED M8 1600 + SHAPE STRIPE ( 1080 30000 ) ( 34000 30000 ) ;
END SPECIALNETS
NETS 3 ;
    - core_clk ( PIN core_clk ) ( g_cluster\[0\].u_solver_cluster.state\[0\] CLK )
      ( g_cluster\[1\].u_solver_cluster.state\[0\] CLK ) + USE CLOCK
      + ROUTED M4 ( 42 20000 ) ( 20500 * )
      NEW M4 ( 20500 20000 ) VIA45
      NEW M6 ( 20500 20000 ) VIA67
      NEW M7 ( 20500 20000 ) VIA78
      NEW M8 ( 20500 20000 ) ( * 2300 ) ;
    - flood_tvalid ( PIN flood_tvalid ) ( u_reg_port.u_buf A ) + USE SIGNAL
      + ROUTED M2 ( 100 30000 ) ( 30100 * )
      NEW M2 ( 30100 30000 ) VIA2X
      NEW M3 ( 30100 30000 ) ( * 20385 ) ;
    - reg_ack ( PIN reg_ack ) ( u_reg_port.u_inv Y ) + USE SIGNAL
      + ROUTED M9 ( 30400 10000 ) ( 59958 * ) ;
END NETS
END DESIGN
