# Placed layout picture

source [file join [file dirname [info script]] settings.tcl]
set picture [file normalize [setting_from_env FLOW_PICTURE doc/images/calamine_pex_placed.png]]
file mkdir [file dirname $picture]

# Read the placed DEF
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $flow_dir/placed.def

# Mark the spare clusters of a version that has them
source [file join [file dirname [info script]] spare_marks.tcl]

# Draw cells, macros and blockages without the grid
# save_image draws nothing from a plain -gui start here, so the drawing runs
# inside gui::show, as a command for the viewer once it is up.
set draw [list \
    {gui::set_display_controls "*" visible false} \
    {gui::set_display_controls "Instances/*" visible true} \
    {gui::set_display_controls "Layers/Metal4" visible true} \
    {gui::set_display_controls "Misc/Instances/Blockages" visible true} \
    {gui::set_display_controls "Blockages/*" visible true} \
    {gui::set_display_controls "Misc/Scale bar" visible true} \
    {*}$spare_marks \
    gui::fit \
    [list save_image -resolution 3.5 $picture]]
gui::show [join $draw "; "] false
puts "picture: wrote $picture ([file size $picture] bytes)"
