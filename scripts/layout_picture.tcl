# Layout picture

source [file join [file dirname [file normalize [info script]]] read_layout.tcl]

set def_file [setting PICTURE_DEF build/flow/xcor_final.def]
set png_file [setting PICTURE_PNG doc/images/layout.png]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set platform [setting PLATFORM_DIR $flow_home/platforms/asap7]
set size_limit 300000

if {![file readable $def_file]} {
    puts "layout_picture: FAIL, no layout $def_file"
    exit 1
}

# Read the technology, the cells, the macro and the layout
puts "layout_picture: reading $def_file"
read_layout $platform $def_file

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Pair the macros of each table in each row
set by_row {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {u_(psn|rkey|exch)_mem\d+[./]u_sram[./]u_macro$} [$inst getName] -> table]} {
        puts "layout_picture: FAIL, macro [$inst getName] belongs to no table"
        exit 1
    }
    set box [$inst getBBox]
    set north [expr {[$box yMin] > ([$die yMin] + [$die yMax]) / 2}]
    dict lappend by_row [list $table $north] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
set labels {}
dict for {key boxes} $by_row {
    lassign $key table north
    set boxes [lsort -integer -index 0 $boxes]
    if {[llength $boxes] % 2} {
        puts "layout_picture: FAIL, $table has an odd number of macros in the [expr {$north ? {north} : {south}}] row"
        exit 1
    }
    foreach {first second} $boxes {
        set x [expr {([lindex $first 0] + [lindex $second 1]) / 2.0 / $units}]
        set y [expr {([lindex $first 2] + [lindex $first 3]) / 2.0 / $units}]
        lappend labels [list [dict get {psn PSN rkey R_Key exch exchange} $table] $x $y]
    }
}
if {[llength $labels] != 8} {
    puts "layout_picture: FAIL, [llength $labels] macro pairs, where 8 are expected"
    exit 1
}

# Label the ingress, the record builder and the registers at the centre of their cells
foreach {unit title} {u_ingress ingress u_record record u_regs registers} {
    set count 0
    set x 0.0
    set y 0.0
    foreach inst [$block getInsts] {
        if {![string match "$unit.*" [$inst getName]]} continue
        lassign [$inst getLocation] left bottom
        set x [expr {$x + $left}]
        set y [expr {$y + $bottom}]
        incr count
    }
    if {!$count} {
        puts "layout_picture: FAIL, no cell of $unit"
        exit 1
    }
    lappend labels [list $title [expr {$x / $count / $units}] [expr {$y / $count / $units}]]
}
puts "layout_picture: [llength $labels] labels"

# Find the cells that an ECO rewired, and join each to the loads of its output, since a cell alone is too small to see
set mark_cells [setting PICTURE_MARK_CELLS ""]
set mark_lines {}
foreach name $mark_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "layout_picture: FAIL, no cell $name to mark"
        exit 1
    }
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set box [$inst getBBox]
        set driver [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set box [[$iterm getInst] getBBox]
            set load [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
            if {abs([lindex $load 0] - [lindex $driver 0]) + abs([lindex $load 1] - [lindex $driver 1]) > 2.0} {
                lappend mark_lines [concat $driver $load]
            }
        }
    }
}
if {[llength $mark_cells]} {
    puts "layout_picture: marking [llength $mark_cells] cells, with [llength $mark_lines] lines to their far loads"
}

# Draw the cells without routing, flops and macros coloured by unit
# The renderer needs the window of the graphical interface, so the drawing runs inside it.
close [file tempfile ppm_file layout_picture.ppm]
file mkdir [file dirname $png_file]

proc draw {} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::fit
    select -name "u_ingress*" -type Inst -highlight 3
    select -name "u_psn*" -type Inst -highlight 0
    select -name "u_rkey*" -type Inst -highlight 1
    select -name "u_exch*" -type Inst -highlight 2
    select -name "u_record*" -type Inst -highlight 4
    select -name "u_regs*" -type Inst -highlight 5
    foreach line $::mark_lines {
        gui::add_ruler {*}$line "" "" true
    }
    foreach name $::mark_cells {
        set box [[[ord::get_db_block] findInst $name] getBBox]
        set units [[ord::get_db_block] getDbUnitsPerMicron]
        gui::add_label [expr {[$box xMin] / double($units)}] [expr {[$box yMax] / double($units) + 1.5}] "ECO" center white 14
    }
    foreach label $::labels {
        lassign $label text x y
        gui::add_label $x $y $text center white 16
    }
    save_image -width 1200 $::ppm_file
}
file delete $ppm_file
gui::show draw false
if {![file exists $ppm_file]} {
    puts "layout_picture: FAIL, the picture was not drawn"
    exit 1
}

# Write an indexed PNG with six levels for each colour
# The renderer's own PNG of 40,000 cells runs near 900 KB, while the indexed one stays near 150 KB.
set handle [open $ppm_file rb]
set data [read $handle]
close $handle
file delete $ppm_file
if {![regexp {^P6\s+(\d+)\s+(\d+)\s+255\s} $data header width height]} {
    puts "layout_picture: FAIL, the drawing is not a PPM image"
    exit 1
}
set palette ""
for {set red 0} {$red < 6} {incr red} {
    for {set green 0} {$green < 6} {incr green} {
        for {set blue 0} {$blue < 6} {incr blue} {
            append palette [binary format cu3 [list [expr {$red * 51}] [expr {$green * 51}] [expr {$blue * 51}]]]
        }
    }
}
set level {}
for {set value 0} {$value < 256} {incr value} {
    lappend level [expr {($value * 5 + 127) / 255}]
}
set raw ""
set offset [string length $header]
for {set row 0} {$row < $height} {incr row} {
    binary scan $data @[expr {$offset + 3 * $width * $row}]cu[expr {3 * $width}] values
    set indices {}
    foreach {red green blue} $values {
        lappend indices [expr {[lindex $level $red] * 36 + [lindex $level $green] * 6 + [lindex $level $blue]}]
    }
    append raw \x00 [binary format cu* $indices]
}

proc chunk {type body} {
    binary format Ia4a*I [string length $body] $type $body [zlib crc32 $type$body]
}

set handle [open $png_file wb]
puts -nonewline $handle "\x89PNG\r\n\x1a\n"
puts -nonewline $handle [chunk IHDR [binary format IIccccc $width $height 8 3 0 0 0]]
puts -nonewline $handle [chunk PLTE $palette]
puts -nonewline $handle [chunk IDAT [zlib compress $raw 9]]
puts -nonewline $handle [chunk IEND ""]
close $handle

set size [file size $png_file]
puts "layout_picture: wrote $png_file, $width x $height pixels, [expr {$size / 1000}] KB"
if {$size > $size_limit} {
    puts "layout_picture: FAIL, the picture is over [expr {$size_limit / 1000}] KB"
    exit 1
}
puts "layout_picture: PASS"
