# Layout settings

# Design and kit
# The LEF views are the flow platform's where it has them, as sign-off reads
# the layout with those. Its technology LEF names the via rules differently
# from the kit's, so a DEF made with the kit's views can't be read there.
set design rouen_che
set thread_count 4
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set lef_files [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
set slow_libs [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $sram_masters {
    if {[file exists $platform_dir/lef/$master.lef]} {
        lappend lef_files $platform_dir/lef/$master.lef
    } else {
        lappend lef_files $kit_dir/sg13g2_sram/lef/$master.lef
    }
    lappend slow_libs $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
set rc_script $platform_dir/setRC.tcl

# Floorplan
set core_utilization 0.52
set die_aspect 1.5
set core_margin_x 10.08
set core_margin_y 11.34
set site CoreSite
set track_pitch_x 0.48
set track_pitch_y 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Scan twins
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Macros
set macro_gap 20.0
set macro_halo 10.0
set corner_blockage 30.0
set corner_density 30.0
set comb_mem_height 600.0
set macro_places {
    ir_bank0  *u_ir_bank0*  north
    ir_bank1  *u_ir_bank1*  north
    corr_mem  *u_corr_mem*  north
    smp_bank0 *u_smp_bank0* south_west
    smp_bank1 *u_smp_bank1* south_east
    comb_mem  *u_comb_mem*  east
}

# Pins
set south_pins {
    smp_valid smp_data[63:0] jd_matrix_ready jd_matrix_done jd_valid jd_ready
    jd_addr[10:0] jd_rvalid jd_rdata[63:0]
}
set south_pin_layer Metal2
set west_pin_layer Metal3
set south_pin_size {0.3 1.0}
set west_pin_size {1.0 0.3}
set west_pin_groups {
    register {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}
    strobe   {slot_strobe}
    timing   {tc_value* tc_valid}
    clocks   {clk_reg clk_core rst_core_n rst_reg_n}
    scan     {scan_en scan_mode scan_in* scan_out*}
}

# Power grid
# Metal5 straps sit mid-row, clear of the via stacks from the rails to
# TopMetal1. A strap over a rail cuts that rail off the grid.
set rail_width 0.44
set metal5_width 2.0
set metal5_pitch 75.6
set metal5_offset 20.79
set top_width 4.0
set top_pitch 75.6
set top_offset 30.0
set sram_strap_width 3.0
set sram_strap_spacing 4.5
set sram_strap_pitch 15.0
set sram_strap_offset 2.0

# Scan
set scan_chain_count 8
set scan_enable scan_en
set scan_clocks {clk_reg clk_core}
set lockup_cell sg13g2_dllrq_1
set tie_high_cell sg13g2_tiehi
set scan_out_buffer sg13g2_buf_1

# Placement and repair
set buffer_cells sg13g2_buf_*
set signal_layers Metal2-Metal5
set place_density 0.60
# Tie cells are shared by nearby pins up to the library's fanout limit of
# eight. In run 07, 784 tie-high cells serve eight loads each, nearly all
# flop resets, and 1,242 serve one pin: 2,123 cells of 15,400 um2, 1.7% of
# the cell area. That bound is kept, since fewer, wider tie nets would need
# routing across the rows and save under 1% of the area.
set tie_ports {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI}

# Corners
# Repair after the tree works on both corners at once. The SRAMs' fast
# views are characterized at -55 C, the cells' at -40 C.
set fast_libs [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
    lappend fast_libs $kit_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Clock tree
# The tree may spend half of the core skew budget of 0.6 ns, leaving the
# rest to routing and extraction. Hold repair keeps 0.12 ns in hand, and
# the layout constraints add 0.1 ns more at the SRAM clock pins, whose data
# inputs lose most hold to extraction at the fast corner.
set engine_gate u_engine_gate.u_cell
set engine_gate_distance 12.0
set clock_cluster_size 8
set clock_max_skew 0.3
set hold_margin 0.12

# Global routing
# Global routing leaves 45% of Metal2 and 35% of Metal3 to pin access. Larger
# reductions left it a track short at a few gcells, and detailed routing is
# fast enough without them. TopMetal1 carries the supply straps
# alone and TopMetal2 is left to the chip.
set route_layers Metal2-Metal5
set layer_adjustments {
    Metal2 0.45
    Metal3 0.35
    Metal4 0.15
    Metal5 0.15
}
set diode_cell sg13g2_antennanp
set antenna_margin 10

# Detailed routing and fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Extraction
# The slow corner reads the extracted capacitance 12% high and the fast
# corner 12% low, as sign-off does with these rules.
set extraction_rules $platform_dir/IHP_rcx_patterns.rules
set corner_capacitance {slow 1.12 fast 0.88}
