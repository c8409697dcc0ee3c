# Hand-off views of the routed block

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings_route.tcl]
set handoff_dir [setting_from_env HANDOFF_DIR build/handoff]
set view [setting_from_env HANDOFF_VIEW abstract]
set spef_file $handoff_dir/$design_top.spef

switch $view {
    abstract {
        read_libraries
        read_db $flow_dir/final.odb

        # Write the abstract with every used layer blocked over the die
        set raw_lef $handoff_dir/work/$design_top.raw.lef
        write_abstract_lef -bloat_occupied_layers $raw_lef

        # Take TopMetal2 out of the obstructions
        # The block's only TopMetal2 shapes are its supply straps, which are
        # pins, so a blockage there would only hide the pins from the top.
        set source [open $raw_lef r]
        set target [open $handoff_dir/$design_top.lef w]
        set in_obs 0
        set skip 0
        while {[gets $source line] >= 0} {
            set words [string map {";" " "} $line]
            if {[lindex $words 0] eq "OBS"} {
                set in_obs 1
            } elseif {$in_obs && [lindex $words 0] eq "END"} {
                set in_obs 0
                set skip 0
            } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
                set skip [expr {[lindex $words 1] eq "TopMetal2"}]
            }
            if {!$skip} {
                puts $target $line
            }
        }
        close $source
        close $target
        puts "handoff: wrote $handoff_dir/$design_top.lef"
    }

    parasitics {
        read_libraries
        read_db $flow_dir/final.odb

        # Extract with the rules' nominal model
        set rules [open $extraction_rules r]
        set models [regexp -all -line {^DensityModel } [read $rules]]
        close $rules
        puts "handoff: $models extraction model(s) in $extraction_rules"
        define_process_corner -ext_model_index 0 nominal
        extract_parasitics -ext_model_file $extraction_rules
        write_spef $spef_file
        puts "handoff: wrote $spef_file"
    }

    timing {
        set corner [setting_from_env HANDOFF_CORNER slow]
        set typ_libs [list \
            $kit_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
            $kit_dir/lib/${stage_sram}_typ_1p20V_25C.lib \
            $kit_dir/lib/${input_sram}_typ_1p20V_25C.lib]
        set corner_libs [dict create slow $slow_libs typ $typ_libs fast $fast_libs]

        # Read this corner's Liberty alone
        # With a second corner loaded the model mixes them, and the fast view
        # gets the slow clock-to-output, which hides hold misses at the top.
        read_lef $tech_lef
        read_lef $cell_lef
        foreach lef $sram_lefs {
            read_lef $lef
        }
        foreach lib [dict get $corner_libs $corner] {
            read_liberty $lib
        }
        read_db $flow_dir/final.odb

        # Time the routed block on its extracted wires
        # The constraints come without set_driving_cell, because the model
        # would count the clock port's driver into every arc.
        set clock_tree_built 1
        read_sdc [setting_from_env HANDOFF_SDC $handoff_dir/work/${design_top}_func_model.sdc]
        read_spef $spef_file
        report_checks -path_delay max -group_path_count 1 -digits 3 -format end
        report_checks -path_delay min -group_path_count 1 -digits 3 -format end

        # Write the model
        set model $handoff_dir/${design_top}_$corner.lib
        write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $model
        puts "handoff: wrote $model"
    }

    default {
        error "handoff: no view $view"
    }
}
