# Scan stitching

source [file join [file dirname [info script]] load.tcl]
load_stage 4_global
source $flow_dir/scan_chains.tcl
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $scan_out_gate_cell]
set enable_net [[$block findBTerm $scan_enable_port] getNet]

# Find or make a port's net
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Drop what drives a scan output now
# The netlist ties each scan output low. The tie's buffer goes, and so does
# the tie cell once nothing else reads it.
proc free_output {block net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set inputs {}
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs {
            if {[llength [$input getBTerms]] > 0} continue
            set readers 0
            set drivers {}
            foreach other [$input getITerms] {
                if {[$other isOutputSignal]} {
                    lappend drivers [$other getInst]
                } else {
                    incr readers
                }
            }
            if {$readers == 0} {
                foreach tie $drivers {
                    odb::dbInst_destroy $tie
                }
                odb::dbNet_destroy $input
            }
        }
    }
}

# Stitch each chain from scan_in to scan_out
foreach {index flops} $scan_chains {
    set previous [port_net $block "scan_in\[$index\]"]
    set position 0
    foreach name $flops {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "scan_stitch: no flop $name"
        }
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${index}_$position"]
            $output connect $previous
        }
        incr position
    }

    # Gate scan_out with scan_en beside the last flop
    # The last flop may hold an unknown value in functional mode (no reset, or
    # loaded from an unwritten SRAM), so the port is held low outside shift.
    set out_net [port_net $block "scan_out\[$index\]"]
    free_output $block $out_net
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $enable_net
    [$gate findITerm X] connect $out_net
    lassign [$inst getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts "scan_stitch: chain $index, [llength $flops] flops, ends on $name"
}

# Report what the scan enable drives
puts "scan_stitch: $scan_enable_port drives [llength [$enable_net getITerms]] pins before buffering"

save_stage 5_stitch
