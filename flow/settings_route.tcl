# Calamine-PEX settings from clock tree to GDS

# Corners
# Timing repair after the tree sees both corners, each with the SRAMs' own
# views.
set fast_libs [list \
    $kit_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit_dir/lib/${stage_sram}_fast_1p32V_m55C.lib \
    $kit_dir/lib/${input_sram}_fast_1p32V_m55C.lib]
set extraction_rules $kit_dir/rcx_patterns.rules
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Clock trunk
# The trunk is a binary tree along the middle of the core, so that every tap
# sits at the same wire length from the root. Each tap drives one slice of
# the core, 1/16 of its width. Trunk nets route on Metal4 and Metal5.
set clock_port clk
set apb_clock_port apb_pclk
set clock_tap_count 16
set trunk_buffer_cell sg13g2_buf_16
set trunk_segment_max 1000.0
set trunk_clearance 4.0
set trunk_layers Metal4-Metal5

# Leaf trees
# The kit's fanout limit of 8 binds clock nets too.
set clock_buffer_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_cluster_diameter 60.0
set clock_max_skew 0.15
set split_buffer_cell sg13g2_buf_8

# Branches and balance
# Clock gates hang on branches from the root and SRAM clock pins from trunk
# level 3, through hubs of at most 8 branches, since a gate and its own tree
# take as long as the trunk. Each tap, gate branch and SRAM branch is then
# padded with buffers ahead of its first cell until the registers behind it
# meet the latest group. An SRAM's read takes 5.5 ns of the 6.45 ns period
# and its address and data inputs have a negative setup time, so its clock
# is aimed 0.2 ns early, below the 0.3 ns allowed.
set gate_feed_level root
set gate_feed_by_size {}
set sram_feed_level 3
set hub_buffer_cell sg13g2_buf_16
set branch_buffer_cell sg13g2_buf_8
set pad_buffer_cell sg13g2_buf_2
set pad_delay 0.11
set balance_rounds 6
set sram_clock_early 0.2
set sram_clock_early_limit 0.3

# Timing repair after the tree
set cts_setup_margin 0.05
set cts_hold_margin 0.1
set cts_max_utilization 85

# Global routing
# Crowding Metal2 slows detailed routing most, so it and Metal3 keep more
# room free than the upper layers.
set track_pitch_x 0.48
set track_pitch_y 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set layer_adjustments {Metal2 0.45 Metal3 0.35 Metal4 0.15 Metal5 0.15}
set global_route_iterations 50
set route_setup_margin 0.0

# Hold on the routes
# Extraction reads about 0.08 ns less hold at the SRAM inputs than the
# estimate from the global routes, so the repair there keeps 0.18 ns to
# leave the SRAMs about 0.1 ns.
set route_hold_margin 0.18

# Antennas
set antenna_diode_cell sg13g2_antennanp
set antenna_ratio_margin 10

# Detailed routing
set route_seed 1
set route_end_iteration 64

# Fill
# Decap cells break rule M1.b next to some cells, so the rows get plain fill.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Metal fill
# Metal1 to Metal5 need 35% of the die each (Mn.j) and TopMetal1 25%
# (TM1.c). Metal2 has the least room, in short gaps between wires, so
# Metal1 to Metal3 take fill at the kit's minimum spacing of 0.42 um
# (MnFil.b, MnFil.c), while Metal4, Metal5 and TopMetal1 keep the platform's
# spacing from their wires. TopMetal2 gets no fill, since the chip routes
# over the block between the supply straps.
# Layer, shapes as length and width, spacing to fill and to wires, in um
set fill_layers {
    Metal1     {{5.0 2.0} {5.0 1.0} {2.0 1.0} {1.0 1.0}}  0.42  0.42
    Metal2     {{5.0 2.0} {5.0 1.0} {2.0 1.0} {1.0 1.0}}  0.42  0.42
    Metal3     {{5.0 2.0} {5.0 1.0} {2.0 1.0} {1.0 1.0}}  0.42  0.42
    Metal4     {{5.0 2.0} {5.0 1.0} {2.0 1.0} {1.0 1.0}}  0.42  1.0
    Metal5     {{5.0 2.0} {5.0 1.0} {2.0 1.0} {1.0 1.0}}  0.42  1.0
    TopMetal1  {{10.0 5.0}}                                3.0   4.9
}

# Open a stage at both corners
proc load_routing_stage {name} {
    define_corners slow fast
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::sram_lefs {
        read_lef $lef
    }
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
    read_db $::flow_dir/$name.odb
    read_sdc $::design_sdc
    source $::layer_rc_script
    set_dont_use $::dont_use_cells
    unset_dont_use $::delay_cells
    set_routing_layers -signal $::signal_layer_bottom-$::signal_layer_top -clock $::trunk_layers
}

# Print the worst setup and hold slack of each corner
proc report_corner_slacks {stage} {
    foreach corner {slow fast} {
        set line "$stage: corner $corner"
        foreach {side label} {max setup min hold} {
            set worst ""
            foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            append line [format " %s %.3f ns" $label $worst]
        }
        puts $line
    }
    report_tns -max
    report_tns -min
}

# Buffer the input ports that repair left on logic
# Timing repair can take a port's buffer away and hang some of its loads on
# the port itself, where sign-off wants a buffer first. Those loads get a
# buffer of their own just inside the port.
set port_buffer_cell sg13g2_buf_1
proc buffer_bare_ports {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set inset [microns [expr {2 * $::row_height}]]
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set bare {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {![regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
                lappend bare [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
        }
        if {[llength $bare] == 0} continue
        set box [$bterm getBBox]
        set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, ([$box xMin] + [$box xMax]) / 2))}]
        set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, ([$box yMin] + [$box yMax]) / 2))}]
        insert_buffer -buffer_cell $::port_buffer_cell -load_pins [get_pins $bare] \
            -location [list [expr {double($x) / [microns 1]}] [expr {double($y) / [microns 1]}]] \
            -buffer_name port_buffer -net_name port_buffer
        puts "buffer_bare_ports: [$bterm getName] drove [llength $bare] pins of logic, now behind a buffer"
        incr count
    }
    return $count
}

# Settings of a later version
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
