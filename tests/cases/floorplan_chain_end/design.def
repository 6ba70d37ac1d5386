VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wapiti_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1400000 1400000 ) ;
ROW ROW_0 CoreSite 300000 300000 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 300000 1096220 FS DO 1667 BY 1 STEP 480 0 ;
COMPONENTS 24 ;
    - u_core.u_cfg.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 350000 350000 ) N ;
    - u_pad_afex_data_0 sg13g2_IOPadIn + FIXED ( 140000 500000 ) E ;
    - u_pad_afex_data_1 sg13g2_IOPadIn + FIXED ( 140000 700000 ) E ;
    - u_pad_afey_data_0 sg13g2_IOPadIn + FIXED ( 500000 140000 ) N ;
    - u_pad_afey_data_1 sg13g2_IOPadIn + FIXED ( 700000 140000 ) N ;
    - u_core.u_stagger.g_select\[0\].u_mux.u_mux sg13g2_mux2_1 + PLACED ( 400000 600000 ) N ;
    - u_core.u_stagger.g_select\[1\].u_mux.u_mux sg13g2_mux2_1 + PLACED ( 400000 650000 ) N ;
    - u_core.u_track.u_gate.u_icg sg13g2_slgcp_1 + PLACED ( 600000 650000 ) N ;
    - u_core.u_sense.value\[0\] sg13g2_sdfrbpq_1 + PLACED ( 350000 600000 ) N ;
    - u_core.u_sense.value\[1\] sg13g2_sdfrbpq_1 + PLACED ( 380000 600000 ) N ;
    - u_core.u_sense.value\[2\] sg13g2_sdfrbpq_1 + PLACED ( 410000 600000 ) N ;
    - u_core.u_sense.value\[3\] sg13g2_sdfrbpq_1 + PLACED ( 440000 600000 ) N ;
    - u_core.u_vsync_sync.u_stage1 sg13g2_sdfrbpq_1 + PLACED ( 470000 600000 ) N ;
    - u_core.u_vsync_sync.u_stage2 sg13g2_sdfrbpq_1 + PLACED ( 500000 600000 ) N ;
    - u_core.u_track.state\[0\] sg13g2_sdfrbpq_1 + PLACED ( 350000 700000 ) N ;
    - u_core.u_track.state\[1\] sg13g2_sdfrbpq_1 + PLACED ( 380000 700000 ) N ;
    - u_core.u_track.state\[2\] sg13g2_sdfrbpq_1 + PLACED ( 410000 700000 ) N ;
    - u_core.u_track.state\[3\] sg13g2_sdfrbpq_1 + PLACED ( 440000 700000 ) N ;
    - u_core.u_track.state\[4\] sg13g2_sdfrbpq_1 + PLACED ( 470000 700000 ) N ;
    - u_core.u_track.state\[5\] sg13g2_sdfrbpq_1 + PLACED ( 500000 700000 ) N ;
    - u_core.u_scan_out_0 sg13g2_buf_1 + PLACED ( 700000 600000 ) N ;
    - u_core.u_scan_out_1 sg13g2_buf_1 + PLACED ( 700000 620000 ) N ;
    - u_core.u_scan_out_2 sg13g2_buf_1 + PLACED ( 700000 640000 ) N ;
    - u_core.u_scan_out_3 sg13g2_buf_1 + PLACED ( 700000 660000 ) N ;
END COMPONENTS
PINS 4 ;
    - afex_data\[0\] + NET afex_data\[0\] + DIRECTION INPUT + USE SIGNAL ;
    - afex_data\[1\] + NET afex_data\[1\] + DIRECTION INPUT + USE SIGNAL ;
    - afey_data\[0\] + NET afey_data\[0\] + DIRECTION INPUT + USE SIGNAL ;
    - afey_data\[1\] + NET afey_data\[1\] + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 23 ;
    - afex_data\[0\] ( PIN afex_data\[0\] ) ( u_pad_afex_data_0 pad ) + USE SIGNAL ;
    - afex_data\[1\] ( PIN afex_data\[1\] ) ( u_pad_afex_data_1 pad ) + USE SIGNAL ;
    - afey_data\[0\] ( PIN afey_data\[0\] ) ( u_pad_afey_data_0 pad ) + USE SIGNAL ;
    - afey_data\[1\] ( PIN afey_data\[1\] ) ( u_pad_afey_data_1 pad ) + USE SIGNAL ;
    - clk_group_0 ( u_core.u_stagger.g_select\[0\].u_mux.u_mux X ) ( u_core.u_sense.value\[0\] CLK ) ( u_core.u_sense.value\[1\] CLK ) ( u_core.u_sense.value\[2\] CLK ) ( u_core.u_sense.value\[3\] CLK ) ( u_core.u_vsync_sync.u_stage1 CLK ) ( u_core.u_vsync_sync.u_stage2 CLK ) + USE SIGNAL ;
    - clk_group_1 ( u_core.u_stagger.g_select\[1\].u_mux.u_mux X ) ( u_core.u_track.u_gate.u_icg CLK ) + USE SIGNAL ;
    - clk_track ( u_core.u_track.u_gate.u_icg GCLK ) ( u_core.u_track.state\[0\] CLK ) ( u_core.u_track.state\[1\] CLK ) ( u_core.u_track.state\[2\] CLK ) ( u_core.u_track.state\[3\] CLK ) ( u_core.u_track.state\[4\] CLK ) ( u_core.u_track.state\[5\] CLK ) + USE SIGNAL ;
    - scan_0 ( u_pad_afex_data_0 p2c ) ( u_core.u_sense.value\[0\] SCD ) + USE SIGNAL ;
    - scan_1 ( u_core.u_sense.value\[0\] Q ) ( u_core.u_sense.value\[1\] SCD ) + USE SIGNAL ;
    - scan_2 ( u_core.u_sense.value\[1\] Q ) ( u_core.u_sense.value\[2\] SCD ) + USE SIGNAL ;
    - scan_3 ( u_core.u_sense.value\[2\] Q ) ( u_core.u_vsync_sync.u_stage2 SCD ) + USE SIGNAL ;
    - scan_4 ( u_core.u_vsync_sync.u_stage2 Q ) ( u_core.u_scan_out_0 A ) + USE SIGNAL ;
    - scan_5 ( u_pad_afex_data_1 p2c ) ( u_core.u_sense.value\[3\] SCD ) + USE SIGNAL ;
    - scan_6 ( u_core.u_sense.value\[3\] Q ) ( u_core.u_vsync_sync.u_stage1 SCD ) + USE SIGNAL ;
    - scan_7 ( u_core.u_vsync_sync.u_stage1 Q ) ( u_core.u_scan_out_1 A ) ( u_core.u_vsync_sync.u_stage2 D ) + USE SIGNAL ;
    - scan_8 ( u_pad_afey_data_0 p2c ) ( u_core.u_track.state\[0\] SCD ) + USE SIGNAL ;
    - scan_9 ( u_core.u_track.state\[0\] Q ) ( u_core.u_track.state\[1\] SCD ) + USE SIGNAL ;
    - scan_10 ( u_core.u_track.state\[1\] Q ) ( u_core.u_track.state\[2\] SCD ) + USE SIGNAL ;
    - scan_11 ( u_core.u_track.state\[2\] Q ) ( u_core.u_scan_out_2 A ) + USE SIGNAL ;
    - scan_12 ( u_pad_afey_data_1 p2c ) ( u_core.u_track.state\[3\] SCD ) + USE SIGNAL ;
    - scan_13 ( u_core.u_track.state\[3\] Q ) ( u_core.u_track.state\[4\] SCD ) + USE SIGNAL ;
    - scan_14 ( u_core.u_track.state\[4\] Q ) ( u_core.u_track.state\[5\] SCD ) + USE SIGNAL ;
    - scan_15 ( u_core.u_track.state\[5\] Q ) ( u_core.u_scan_out_3 A ) + USE SIGNAL ;
END NETS
REGIONS 1 ;
    - lanes_01 ( 300000 900000 ) ( 1100000 1000000 ) + TYPE FENCE ;
END REGIONS
GROUPS 1 ;
    - lanes_01 + REGION lanes_01 ;
END GROUPS
END DESIGN
