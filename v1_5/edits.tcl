# Version 1.5 metal edits on the routed layout of version 1.4

# The two spare flops that carry error_echo and slot_short since 1.4 join
# the scan chains, as v1_5/scan_links.tsv gives, in the format of
# v1_4/edits.tcl: each line joins one pin to a net, given as {net NAME}
# (made when new) or {pin INSTANCE PIN} (the net on that pin before any
# edit).

# Unit whose function the used spares carry, for the checks that group
# cells by unit
set eco_unit u_input

set eco_connections {}
set links_file [open [file join [file dirname [info script]] scan_links.tsv]]
set links_header ""
foreach line [split [read $links_file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line "\t"]
    if {$links_header eq ""} {
        set links_header $fields
        continue
    }
    foreach name $links_header value $fields {
        set link($name) $value
    }
    set scan_net eco5_scan_[string map {spare_ "" _flop ""} $link(flop)]
    append eco_connections [list [list $link(flop) SCD [list pin $link(next) SCD]]] "\n"
    append eco_connections [list [list $link(delay) A [list pin $link(flop) Q]]] "\n"
    append eco_connections [list [list $link(delay) X [list net $scan_net]]] "\n"
    append eco_connections [list [list $link(next) SCD [list net $scan_net]]] "\n"
    append eco_connections [list [list $link(flop) SCE [list pin $link(enable_from) SCE]]] "\n"
}
close $links_file
if {$eco_connections eq ""} {
    error "eco: v1_5/scan_links.tsv names no link"
}
