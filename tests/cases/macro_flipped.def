# Bad input for the floorplan check: the six SRAMs of a legal floorplan,
# with the correlation memory mirrored about the y axis (FN), which the
# floorplan forbids. Only the macro checks read it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rouen_che ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160000 1440180 ) ;
COMPONENTS 6 ;
    - u_ir_bank0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 1237500 ) N + HALO 10000 10000 10000 10000 ;
    - u_ir_bank1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 814560 1237500 ) N + HALO 10000 10000 10000 10000 ;
    - u_jd_port.u_corr_mem.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1619040 1237500 ) FN + HALO 10000 10000 10000 10000 ;
    - u_sample_mem.u_smp_bank0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 11340 ) FS + HALO 10000 10000 10000 10000 ;
    - u_sample_mem.u_smp_bank1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1365440 11340 ) FS + HALO 10000 10000 10000 10000 ;
    - u_jd_port.u_comb_mem.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1365440 612360 ) FS + HALO 10000 10000 10000 10000 ;
END COMPONENTS
END DESIGN
