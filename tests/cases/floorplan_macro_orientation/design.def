VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wapiti_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1400000 1400000 ) ;
ROW ROW_0 CoreSite 300000 300000 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 300000 1096220 FS DO 1667 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_core.u_cfg.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 350000 350000 ) N ;
    - u_core.g_lane[0].u_acc.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 350000 600000 ) S ;
    - u_pad_clk sg13g2_IOPadIn + FIXED ( 660000 1080000 ) S ;
    - u_pad_vdd_east sg13g2_IOPadVdd + FIXED ( 1080000 660000 ) W ;
    - u_pad_vss_south_0 sg13g2_IOPadVss + FIXED ( 660000 140000 ) N ;
    - u_pad_afex_clk sg13g2_IOPadIn + FIXED ( 140000 660000 ) E ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - afex_clk + NET afex_clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( u_pad_clk pad ) + USE SIGNAL ;
    - afex_clk ( PIN afex_clk ) ( u_pad_afex_clk pad ) + USE SIGNAL ;
END NETS
REGIONS 1 ;
    - lanes_01 ( 300000 900000 ) ( 1100000 1000000 ) + TYPE FENCE ;
END REGIONS
GROUPS 1 ;
    - lanes_01 + REGION lanes_01 ;
END GROUPS
END DESIGN
