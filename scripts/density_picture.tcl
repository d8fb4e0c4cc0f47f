# Placement density picture

source [file join [file dirname [file normalize [info script]]] read_layout.tcl]

set def_file [setting PICTURE_DEF build/flow/xcor_final.def]
set png_file [setting DENSITY_PNG doc/images/density.png]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set platform [setting PLATFORM_DIR $flow_home/platforms/asap7]
set size_limit 300000

if {![file readable $def_file]} {
    puts "density_picture: FAIL, no layout $def_file"
    exit 1
}

# Read the technology, the cells, the macro and the layout
puts "density_picture: reading $def_file"
read_layout $platform $def_file

set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isPlaced]} { incr placed }
}
if {!$placed} {
    puts "density_picture: FAIL, no placed cell in $def_file"
    exit 1
}
puts "density_picture: $placed placed cells"

# Draw the placement density over the macro outlines
# Bins of 2.5 um hold about nine rows, fine enough to show the channels between the macros.
# Fill and tap cells stay out of the map, since fill would show every bin full.
file mkdir [file dirname $png_file]
file delete $png_file

proc draw {} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::fit
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement Filler 0
    gui::set_heatmap Placement Taps 0
    gui::set_heatmap Placement ShowLegend 1
    gui::set_heatmap Placement GridX 2.5
    gui::set_heatmap Placement GridY 2.5
    gui::set_heatmap Placement rebuild
    save_image -width 1200 $::png_file
}
gui::show draw false
if {![file exists $png_file]} {
    puts "density_picture: FAIL, the picture was not drawn"
    exit 1
}

set size [file size $png_file]
puts "density_picture: wrote $png_file, [expr {$size / 1000}] KB"
if {$size > $size_limit} {
    puts "density_picture: FAIL, the picture is over [expr {$size_limit / 1000}] KB"
    exit 1
}
puts "density_picture: PASS"
