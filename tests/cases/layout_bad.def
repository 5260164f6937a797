VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slice_conceal ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4084320 1031940 ) ;
ROW ROW_0 CoreSite 20160 200340 N DO 8000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20160 204120 N DO 8000 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 20160 207900 N DO 8000 BY 1 STEP 480 0 ;
COMPONENTS 15 ;
    - store.u_bank0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 9600 833040 ) N ;
    - store.u_bank1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 804480 833040 ) N ;
    - store.u_bank2.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 2495520 833040 ) N ;
    - store.u_bank3.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 3289920 833040 ) N ;
    - store.u_bank4.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 9600 7560 ) FS ;
    - store.u_bank5.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 804480 7560 ) N ;
    - store.u_bank6.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 2600000 7560 ) FS ;
    - store.u_bank7.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 3289920 7560 ) FS ;
    - map.g_map[0].u_map.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 3231360 565970 ) N ;
    - map.g_map[1].u_map.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 3658080 565970 ) N ;
    - map.g_map[2].u_map.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 3231360 347190 ) FS ;
    - map.g_map[3].u_map.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 3658080 347190 ) FS ;
    - port.held_address[0]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 40320 200340 ) N ;
    - port.request_sync.meta$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 60000 200340 ) N ;
    - scan_out_0_buffer sg13g2_buf_1 + PLACED ( 80160 200340 ) N ;
END COMPONENTS
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -2000 -820 ) ( 2000 820 )
        + FIXED ( 22000 1031120 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2000000 1031580 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -360 ) ( 100 360 )
        + PLACED ( 360 500000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -360 ) ( 100 360 )
        + PLACED ( 360 510000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -360 ) ( 100 360 )
        + PLACED ( 360 520000 ) N ;
    - mf_valid + NET mf_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 300000 1031580 ) N ;
    - rel_valid + NET rel_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -360 ) ( 100 360 )
        + PLACED ( 360 600000 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( port.held_address\[0\]$_DFFE_PP_ CLK ) ( port.request_sync.meta$_DFF_PN0_ CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( port.held_address\[0\]$_DFFE_PP_ SCE ) ( port.request_sync.meta$_DFF_PN0_ SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( port.held_address\[0\]$_DFFE_PP_ SCD ) + USE SIGNAL ;
    - held ( port.held_address\[0\]$_DFFE_PP_ Q ) ( port.request_sync.meta$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - meta ( port.request_sync.meta$_DFF_PN0_ Q ) ( scan_out_0_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_0_buffer X ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
