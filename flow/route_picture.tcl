# Routed layout picture

source [file join [file dirname [info script]] settings.tcl]
set picture [file normalize [setting_from_env FLOW_PICTURE doc/images/calamine_pex_routed.png]]
file mkdir [file dirname $picture]

# Read the final DEF
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $flow_dir/final.def

# Mark the spare clusters of a version that has them
source [file join [file dirname [info script]] spare_marks.tcl]

# Draw macros, cells and signal wires
# save_image draws nothing from a plain -gui start here, so the drawing runs
# inside the viewer's start, as a command for it once it is up. Fill cells
# and supply nets are left out, since at this scale they cover the rows.
set draw [list \
    {gui::set_display_controls "*" visible false} \
    {gui::set_display_controls "Instances/*" visible true} \
    {gui::set_display_controls "Instances/Physical/*" visible false} \
    {gui::set_display_controls "Layers/*" visible true} \
    {gui::set_display_controls "Nets/*" visible true} \
    {gui::set_display_controls "Nets/Power" visible false} \
    {gui::set_display_controls "Nets/Ground" visible false} \
    {gui::set_display_controls "Shape Types/*" visible true} \
    {gui::set_display_controls "Misc/Scale bar" visible true} \
    {*}$spare_marks \
    gui::fit \
    [list save_image -resolution 3.5 $picture]]
gui::show [join $draw "; "] false
puts "picture: wrote $picture ([file size $picture] bytes)"
