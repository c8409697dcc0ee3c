# Calamine-PEX synthesis

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
puts "synth: $top into $out_dir"

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, macros last
read_liberty -dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2} \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Free the scan clock gate, which the library bars and the RTL places
unset_dont_use sg13g2_slgcp_1

# Read the technology and cell views for wire estimates
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# Keep registers as written
# Sign-off follows registers by name from the RTL, so none may be dropped,
# joined or stored inverted even where it is constant or equal to another
# from reset on.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n apb_presetn}

# Read the design
read_rtl -top $top {*}$::env(SYNTH_SOURCES)
link_design $top

# Keep every clock gate, an always-enabled one too
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Read the functional constraints, which source the port budget helper
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Leave room for layout
# Build against a late derate 5% above sign-off's, which gives placement
# and repair some slack to spend for a fraction of a percent of area.
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay 1.10

# Synthesize
synthesize -stages $out_dir/stages

# Report against the sign-off derates
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
report_results
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_wns -max > $out_dir/slack.rpt
report_tns -max >> $out_dir/slack.rpt
report_wns -min >> $out_dir/slack.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.rpt
report_estimate -path_count 20 > $out_dir/estimate.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/drv.rpt

# Write the netlist
write_netlist $out_dir/$top.v
puts "synth: wrote $out_dir/$top.v"
