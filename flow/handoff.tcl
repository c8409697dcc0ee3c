# Hand-off views of the routed block

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings_route.tcl]
set handoff_dir [setting_from_env HANDOFF_DIR build/handoff]
set view [setting_from_env HANDOFF_VIEW abstract]
set typ_libs [list \
    $kit_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_dir/lib/${stage_sram}_typ_1p20V_25C.lib \
    $kit_dir/lib/${input_sram}_typ_1p20V_25C.lib]
set corner_libs [dict create slow $slow_libs typ $typ_libs fast $fast_libs]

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
        # Read the routed DEF on the kit's LEFs
        # The extraction runs in OpenROAD, as sign-off's does, because the
        # router's own extraction finds up to a third more capacitance on the
        # same wires. The DEF also keeps the LEF's cut resistances, where the
        # router's database holds the flow's estimate, a tenth of them.
        read_lef $tech_lef
        read_lef $cell_lef
        foreach lef $sram_lefs {
            read_lef $lef
        }
        read_def $flow_dir/final.def

        # Extract with the rules' nominal model
        set rules [open $extraction_rules r]
        set models [regexp -all -line {^DensityModel } [read $rules]]
        close $rules
        puts "handoff: $models extraction model(s) in $extraction_rules"
        define_process_corner -ext_model_index 0 nominal
        extract_parasitics -ext_model_file $extraction_rules
        set nominal $handoff_dir/work/${design_top}_nominal.spef
        write_spef $nominal

        # Write a copy for each corner with its capacitance scale
        # Sign-off times the slow corner with maximum and the fast corner with
        # minimum capacitance, 12% either side of nominal, and the rules hold
        # one model, so each copy scales the unit.
        set scales [dict create slow 1.12 typ 1.00 fast 0.88]
        dict for {corner scale} $scales {
            set source [open $nominal r]
            set target [open $handoff_dir/${design_top}_$corner.spef w]
            set found 0
            while {[gets $source line] >= 0} {
                if {!$found && [regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
                    set line "*C_UNIT $scale PF"
                    set found 1
                }
                puts $target $line
            }
            close $source
            close $target
            if {!$found} {
                error "handoff: $nominal has no C_UNIT of 1 PF to scale"
            }
            puts "handoff: wrote $handoff_dir/${design_top}_$corner.spef with C_UNIT $scale PF"
        }
    }

    timing {
        set corner [setting_from_env HANDOFF_CORNER slow]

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
        read_spef $handoff_dir/${design_top}_$corner.spef
        report_checks -path_delay max -group_path_count 1 -digits 3 -format end
        report_checks -path_delay min -group_path_count 1 -digits 3 -format end

        # Write the model
        set model $handoff_dir/${design_top}_$corner.lib
        write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $model
        puts "handoff: wrote $model"
    }

    references {
        set mode [setting_from_env HANDOFF_MODE func]
        set source_sdc [setting_from_env HANDOFF_SOURCE_SDC constraints/${design_top}_$mode.sdc]
        set references [setting_from_env HANDOFF_REFERENCES $handoff_dir/work/${design_top}_${mode}_references.txt]

        # Read the layout from its DEF at every corner
        # The clock references are resolved in OpenROAD, as sign-off resolves
        # them, and OpenROAD can't read the router's database.
        read_lef $tech_lef
        read_lef $cell_lef
        foreach lef $sram_lefs {
            read_lef $lef
        }
        define_corners {*}[dict keys $corner_libs]
        dict for {corner libs} $corner_libs {
            foreach lib $libs {
                read_liberty -corner $corner $lib
            }
        }
        read_def $flow_dir/final.def

        # Read each corner's wires by name
        proc read_wires {} {
            foreach corner [dict keys $::corner_libs] {
                read_spef -corner $corner $::handoff_dir/${::design_top}_$corner.spef
            }
        }
        read_wires

        # Read the constraints as sign-off does, in its mode, with the tree built
        # The helper measures arrivals with the loads of the constraints in
        # place, and a load set after the wires is timed only once they are
        # read again.
        set ::env(SIGNOFF_MODE) $mode
        set clock_tree_built 1
        read_sdc $source_sdc
        read_wires

        # Find the helper's answer for each clock
        set file [open $source_sdc r]
        set calls [regexp -all -inline -line {^\s*set\s+(\S+)\s+\[at_mean_arrival\s+(\S+)\]} [read $file]]
        close $file
        set out [open $references w]
        foreach {line name clock} $calls {
            set words [set ::$name]
            set at [lsearch -exact $words -reference_pin]
            if {$at < 0} {
                error "handoff: $name holds '$words', with no reference pin"
            }
            set pin [lindex $words $at+1]
            puts $out "reference $name $clock [get_full_name $pin]"
            foreach corner [dict keys $corner_libs] {
                set mean [mean_clock_arrival $clock $corner]
                with_output_to_variable report [list report_arrival -scene $corner -digits 6 $pin]
                if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report -> early late]} {
                    error "handoff: no rising arrival of $clock at [get_full_name $pin] at $corner"
                }
                puts $out [format "arrival %s %s %.6f %.6f %.6f" $clock $corner $early $late $mean]
            }
            puts "handoff: $clock counts from [get_full_name $pin]"
        }
        close $out
        if {![llength $calls]} {
            puts "handoff: $source_sdc asks for no clock reference"
        }
        puts "handoff: wrote $references"
    }

    default {
        error "handoff: no view $view"
    }
}
