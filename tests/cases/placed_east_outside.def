# Deliberately wrong placed DEF for scripts/check_placed.py: a FIFO cell of the east region lies outside it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acs_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2070720 1294020 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 4272 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 1277640 FS DO 4272 BY 1 STEP 480 0 ;
REGIONS 1 ;
- east ( 1860720 340000 ) ( 2060640 960000 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 9 ;
- u_fifo/_100_ sg13g2_nand2_1 + PLACED ( 1000000 100000 ) N ;
- u_band0.u_integrator/g_bank\[0\].u_sram/u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1186080 1217060 ) N ;
- u_band0.u_integrator/g_bank\[1\].u_sram/u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1186080 963900 ) FS ;
- u_band1.u_integrator/g_bank\[0\].u_sram/u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1186080 899540 ) N ;
- u_band1.u_integrator/g_bank\[1\].u_sram/u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1186080 646380 ) FS ;
- u_band2.u_integrator/g_bank\[0\].u_sram/u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1186080 582020 ) N ;
- u_band2.u_integrator/g_bank\[1\].u_sram/u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1186080 328860 ) FS ;
- u_band3.u_integrator/g_bank\[0\].u_sram/u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1186080 264500 ) N ;
- u_band3.u_integrator/g_bank\[1\].u_sram/u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1186080 11340 ) FS ;
END COMPONENTS
PINS 8 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -300 -300 ) ( 300 300 ) + PLACED ( 2070420 647010 ) N ;
- link_clk + NET link_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -300 -300 ) ( 300 300 ) + PLACED ( 2070420 643010 ) N ;
- west_valid + NET west_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -300 -300 ) ( 300 300 ) + PLACED ( 300 640000 ) N ;
- east_spec_valid + NET east_spec_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -300 -300 ) ( 300 300 ) + PLACED ( 2070420 660000 ) N ;
- core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -300 -300 ) ( 300 300 ) + PLACED ( 1083260 1293720 ) N ;
- link_rst_n + NET link_rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -300 -300 ) ( 300 300 ) + PLACED ( 1085180 1293720 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -300 -300 ) ( 300 300 ) + PLACED ( 1087100 1293720 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -300 -300 ) ( 300 300 ) + PLACED ( 1089020 1293720 ) N ;
END PINS
NETS 8 ;
- core_clk ( PIN core_clk ) ;
- link_clk ( PIN link_clk ) ;
- west_valid ( PIN west_valid ) ;
- east_spec_valid ( PIN east_spec_valid ) ;
- core_rst_n ( PIN core_rst_n ) ;
- link_rst_n ( PIN link_rst_n ) ;
- test_mode ( PIN test_mode ) ;
- scan_en ( PIN scan_en ) ;
END NETS
GROUPS 1 ;
- east u_fifo/_100_ + REGION east ;
END GROUPS
END DESIGN
