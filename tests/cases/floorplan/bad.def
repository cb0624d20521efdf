VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vyatka_dfu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 276210 221400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 5075 BY 1 STEP 54 0 ;
ROW ROW_500 asap7sc7p5t 1080 121500 FS DO 5075 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_correction_store.gen_bank\[0\].u_sram.u_macro fakeram_256x64 + FIRM ( 1080 1080 ) E ;
    - stray_inverter INVx1_ASAP7_75t_R + PLACED ( 200000 180000 ) N ;
    - u_depth_slice.tdata\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 100000 50000 ) N ;
END COMPONENTS
PINS 2 ;
    - flood_tvalid + NET flood_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 50000 221330 ) N ;
    - reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -70 -12 ) ( 70 12 )
        + PLACED ( 276140 200000 ) W ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 230000 1080 ) ( 230000 220320 ) ;
END SPECIALNETS
NETS 2 ;
    - flood_tvalid ( PIN flood_tvalid ) ;
    - reg_ack ( PIN reg_ack ) ;
END NETS
END DESIGN
