# Scan flop replacement

source [file join [file dirname [info script]] load.tcl]
load_stage 1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    [$block findBTerm $scan_enable_port] connect $enable_net
}

# Collect the flops to replace
array set scan_master {}
foreach {plain scan} $scan_flop_map {
    set scan_master($plain) [$db findMaster $scan]
    if {$scan_master($plain) eq "NULL"} {
        error "scan_replace: no master $scan"
    }
}
set flops {}
foreach inst [$block getInsts] {
    if {[info exists scan_master([[$inst getMaster] getName])]} {
        lappend flops $inst
    }
}
puts "scan_replace: [llength $flops] flops to replace"

# Swap each flop for its scan twin
# The masters differ in their pins, so each flop is rebuilt under its own
# name with every net carried over, and SCE joins the scan enable.
set count 0
foreach inst $flops {
    set name [$inst getName]
    set master $scan_master([[$inst getMaster] getName])
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        set iterm [$scan findITerm $pin]
        if {$iterm eq "NULL"} {
            error "scan_replace: [$master getName] has no pin $pin for $name"
        }
        $iterm connect $net
    }
    [$scan findITerm SCE] connect $enable_net
    incr count
}
puts "scan_replace: replaced $count flops"

# Count flops left without scan
set left {}
foreach cell [all_registers -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock] && [$inst findITerm SCD] eq "NULL"} {
        lappend left [$inst getName]
    }
}
puts "scan_replace: [llength $left] edge-triggered cells without scan [lrange $left 0 9]"
report_design_area

save_stage 2_scan
