# Calamine-PEX layout settings

proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Design
set design_top calamine_pex
set design_netlist [setting_from_env FLOW_NETLIST build/synth/calamine_pex.v]
set design_sdc [setting_from_env FLOW_SDC constraints/calamine_pex_func.sdc]
set flow_dir [setting_from_env FLOW_DIR build/flow]

# Kit views
# Sign-off reads the layout with the flow platform's copy of the kit's views,
# whose technology LEF names the top via rules differently, so the layout
# is built on the same files.
set kit_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $kit_dir/lef/sg13g2_tech.lef
set cell_lef $kit_dir/lef/sg13g2_stdcell.lef
set stage_sram RM_IHPSG13_1P_256x48_c2_bm_bist
set input_sram RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_lefs [list $kit_dir/lef/$stage_sram.lef $kit_dir/lef/$input_sram.lef]
set slow_libs [list \
    $kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_dir/lib/${stage_sram}_slow_1p08V_125C.lib \
    $kit_dir/lib/${input_sram}_slow_1p08V_125C.lib]
set layer_rc_script $kit_dir/setRC.tcl
set site CoreSite
set site_width 0.48
set row_height 3.78
set track_pitch_y 0.42

# Every run
# Repair must not add clock gates, latches or delay cells, nor flops that
# have no scan twin.
set thread_count [setting_from_env FLOW_THREADS 8]
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dfrbp_2
    sg13g2_fill_* sg13g2_decap_* sg13g2_dl* sg13g2_sdfbbp_1}
set tie_cells {sg13g2_tielo sg13g2_tiehi}
set signal_layer_bottom Metal2
set signal_layer_top Metal5

# Floorplan
set core_utilization 0.62
set utilization_tolerance 0.005
set aspect_ratio 2.5
set aspect_ratio_min 2.3
set aspect_ratio_max 2.8
set stage_count 5
set stage_column_min 150.0
set sram_margin_rows 4
set stage_channel 20.0
set input_column 100.0
set input_gap 40.0
set die_margin_x 9.60
set die_margin_y 11.34

# Outline fixed at RTL freeze, core width and height in um
set frozen_core {2811.84 1122.66}
set macro_halo 3.0

# Pins
# The side pins lie behind the outer SRAMs, which block Metal1 to Metal4.
set pin_layer_west Metal5
set pin_layer_east Metal5
set pin_layer_north Metal4
set pin_pitch_north 1.92
set pin_pitch_test 1.44
set pin_clearance 10.0
set scan_slice_margin 25.0

# Power grid
set rail_width 0.44
set mesh_width 2.2
set mesh_pitch 75.6
set mesh_offset 13.6
# The TopMetal2 straps are the block's supply pins and the only shapes on
# that layer, which the chip routes over between them. At 12 um they cover
# 31% of the die, above the kit's 25% minimum (TM2.c), and leave 25.8 um
# between neighbouring straps.
set topmetal2_width 12.0
# Every Metal5 strap lies midway between two rails, clear of the rail vias,
# so the offset is half a row plus whole rows and VDD lies nine rows above VSS.
set metal5_width 2.2
set metal5_offset 32.13
set metal5_spacing 31.82
set sram_strap_width 2.2
set sram_strap_pitch 12.0
set sram_strap_offset 5.0
# A Metal5 track is free where no supply metal lies within half a wire and
# the wide-metal spacing (0.1 + 0.24 um) of it, and each SRAM must keep
# twice as many free tracks as nets that cross it.
set metal5_clearance 0.34
set sram_track_headroom 2.0

# Scan
set scan_flop_map {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set scan_out_gate_cell sg13g2_and2_1
set scan_chains_clk 15
set scan_chains_apb 1
set scan_clock_main clk
set scan_clock_apb apb_pclk
set scan_clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set scan_first_stage_pattern {_sync\.stage_1(\$|$)}

# Global placement
set place_density 0.62
set place_seed 1

# Repair at placement
set repair_setup_margin 0.0
set repair_max_utilization 85
set slew_buffer_cell sg13g2_buf_2

# Settings of a later version
# A version laid out anew names a file of its own settings, read last.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
