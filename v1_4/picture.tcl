# Picture of the area that the metal change of version 1.4 touches

source [file join [file dirname [info script]] .. flow settings.tcl]
set picture [file normalize $::env(ECO_PICTURE)]
set picture_def $::env(ECO_PICTURE_DEF)
lassign $::env(ECO_PICTURE_BOX) x0 y0 x1 y1
file mkdir [file dirname $picture]

# Read the DEF
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $picture_def

# Draw cells and signal wires, the input unit in one colour and the spare
# clusters that the change uses in another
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
    {select -type Inst -name u_input.* -highlight 3} \
    {select -type Inst -name spare_input_01_* -highlight 1} \
    {select -type Inst -name spare_gap1_01_* -highlight 1} \
    [list gui::zoom_to $x0 $y0 $x1 $y1] \
    [list save_image -area [list $x0 $y0 $x1 $y1] -resolution 0.2 $picture]]
gui::show [join $draw "; "] false
puts "picture: wrote $picture ([file size $picture] bytes)"
