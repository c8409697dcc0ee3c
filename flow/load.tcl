# Stage loading and saving

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read the kit's views
proc read_libraries {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::sram_lefs {
        read_lef $lef
    }
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

# Read constraints and wire values
proc read_timing {} {
    read_sdc $::design_sdc
    source $::layer_rc_script
    set_dont_use $::dont_use_cells
}

# Open a stage's database for timing
proc load_stage {name} {
    read_libraries
    read_db $::flow_dir/$name.odb
    read_timing
    set_routing_layers -signal $::signal_layer_bottom-$::signal_layer_top
}

# Write a stage's database and DEF
proc save_stage {name} {
    puts "save: $::flow_dir/$name.odb and $name.def"
    write_db $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
}

# Convert microns to database units
proc microns {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
