# Routing congestion picture

source [file join [file dirname [file normalize [info script]]] read_layout.tcl]

set def_file [setting CONGESTION_DEF build/flow/orfs/results/asap7/xcor/base/5_1_grt.def]
set sdc_file [setting CONGESTION_SDC [file rootname $def_file].sdc]
set png_file [setting CONGESTION_PNG build/h_cong/congestion.png]
set config_files [setting FLOW_CONFIG flow/config.mk]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set platform [setting PLATFORM_DIR $flow_home/platforms/asap7]
set size_limit 300000

foreach path [concat [list $def_file $sdc_file] $config_files] {
    if {![file readable $path]} {
        puts "congestion_picture: FAIL, no file $path"
        exit 1
    }
}

# Read the routing settings of the flow
# Later files override earlier ones, as they do in the flow's include chain.
set settings {}
foreach config_file $config_files {
    set handle [open $config_file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^export\s+(MIN_ROUTING_LAYER|MAX_ROUTING_LAYER|MIN_CLK_ROUTING_LAYER|M6_ROUTING_ADJUSTMENT|M7_RESERVED_SHARE)\s*\??:?=\s*(\S+)\s*$} \
                $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $handle
}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER M6_ROUTING_ADJUSTMENT M7_RESERVED_SHARE} {
    if {![dict exists $settings $name]} {
        puts "congestion_picture: FAIL, $config_files set no $name"
        exit 1
    }
    set ::env($name) [dict get $settings $name]
}
puts "congestion_picture: signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER),\
    clocks from $::env(MIN_CLK_ROUTING_LAYER), M6 adjustment $::env(M6_ROUTING_ADJUSTMENT)"

# Read the technology, the cells, the macro and the layout
puts "congestion_picture: reading $def_file"
read_layout $platform $def_file

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set placed 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} { incr placed }
}
if {!$placed} {
    puts "congestion_picture: FAIL, no placed cell in $def_file"
    exit 1
}
puts "congestion_picture: $placed placed cells"

# Check the M7 reservation in the layout
# The tracks are blocked by obstructions written at the power grid stage, so a DEF without them
# would show M7 a third emptier than the flow saw it.
set m7 [[ord::get_db_tech] findLayer M7]
set core [$block getCoreArea]
set reserved 0
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} { incr reserved }
}
set half_width [expr {[$m7 getWidth] / 2}]
set tracks 0
foreach x [[$block findTrackGrid $m7] getGridX] {
    if {$x - $half_width >= [$core xMin] && $x + $half_width <= [$core xMax]} { incr tracks }
}
set share [expr {$tracks ? double($reserved) / $tracks : 0.0}]
puts [format "congestion_picture: M7: %d of %d tracks reserved (%.1f%%)" $reserved $tracks [expr {100.0 * $share}]]
if {$share < 0.99 * $::env(M7_RESERVED_SHARE)} {
    puts "congestion_picture: FAIL, the M7 reservation is missing from $def_file"
    exit 1
}

# Read the slow corner and the constraints, so that the router finds the clock nets
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_*.lib*]] {
    read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_sdc $sdc_file
source $platform/setRC.tcl

# Set up the global route as the flow does
source $platform/fastroute.tcl
set_global_routing_layer_adjustment M6 $::env(M6_ROUTING_ADJUSTMENT)

# Route, keeping the router's report
# The flow also runs pin access first. It takes minutes here against a second in the flow, and the
# router finds the pins without it.
puts "congestion_picture: global route"
utl::teeStringBegin
set failed [catch {global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose} message]
set log [utl::teeStringEnd]
if {$failed} {
    puts "congestion_picture: FAIL, the router stopped: $message"
    exit 1
}
if {![regexp -line {Found (\d+) clock nets} $log -> clock_nets] || !$clock_nets} {
    puts "congestion_picture: FAIL, the router found no clock net"
    exit 1
}
if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $log -> overflow]} {
    puts "congestion_picture: FAIL, the router gave no congestion report"
    exit 1
}
regexp -line {Total wirelength: (\d+) um} $log -> wirelength
puts "congestion_picture: router: $clock_nets clock nets, overflow $overflow, wirelength $wirelength um"

# Draw the routing congestion over the macro outlines
# The renderer needs the window of the graphical interface, so the drawing runs inside it.
close [file tempfile ppm_file congestion_picture.ppm]
close [file tempfile csv_file congestion_picture.csv]
file mkdir [file dirname $png_file]
file delete $png_file $ppm_file

proc draw {} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::fit
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing rebuild
    gui::dump_heatmap Routing $::csv_file
    save_image -width 1200 $::ppm_file
}
gui::show draw false

# Find the tightest gcell and the share above 100% in the map
set gcells 0
set full 0
set above 0
set tightest {0 0 0 0 -1}
set handle [open $csv_file]
foreach line [split [read $handle] \n] {
    set fields [split $line ,]
    if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 4]]} continue
    incr gcells
    if {[lindex $fields 4] >= 100.0} { incr full }
    if {[lindex $fields 4] > 100.0} { incr above }
    if {[lindex $fields 4] > [lindex $tightest 4]} { set tightest $fields }
}
close $handle
file delete $csv_file
if {!$gcells} {
    puts "congestion_picture: FAIL, the congestion map is empty"
    exit 1
}
lassign $tightest left bottom right top percent
puts [format "congestion_picture: tightest gcell (%.1f, %.1f) (%.1f, %.1f) um at %.0f%%" $left $bottom $right $top $percent]
puts [format "congestion_picture: %d gcells, %.1f%% at 100%% or more, %.1f%% above 100%%" \
    $gcells [expr {100.0 * $full / $gcells}] [expr {100.0 * $above / $gcells}]]

if {![file exists $ppm_file] || ![file size $ppm_file]} {
    puts "congestion_picture: FAIL, the picture was not drawn"
    exit 1
}

# Write an indexed PNG with six levels for each colour
# The renderer's own PNG of the gcell map runs near 1.4 MB, over the size limit.
set handle [open $ppm_file rb]
set data [read $handle]
close $handle
file delete $ppm_file
if {![regexp {^P6\s+(\d+)\s+(\d+)\s+255\s} $data header width height]} {
    puts "congestion_picture: FAIL, the drawing is not a PPM image"
    exit 1
}
set palette ""
foreach red {0 51 102 153 204 255} {
    foreach green {0 51 102 153 204 255} {
        foreach blue {0 51 102 153 204 255} {
            append palette [binary format cu3 [list $red $green $blue]]
        }
    }
}
set level {}
for {set value 0} {$value < 256} {incr value} {
    lappend level [expr {($value * 5 + 127) / 255}]
}
set rows ""
set offset [string length $header]
for {set row 0} {$row < $height} {incr row} {
    binary scan $data @[expr {$offset + 3 * $width * $row}]cu[expr {3 * $width}] values
    set indices {}
    foreach {red green blue} $values {
        lappend indices [expr {[lindex $level $red] * 36 + [lindex $level $green] * 6 + [lindex $level $blue]}]
    }
    append rows \x00 [binary format cu* $indices]
}

proc chunk {type body} {
    binary format Ia4a*I [string length $body] $type $body [zlib crc32 $type$body]
}

set handle [open $png_file wb]
puts -nonewline $handle "\x89PNG\r\n\x1a\n"
puts -nonewline $handle [chunk IHDR [binary format IIccccc $width $height 8 3 0 0 0]]
puts -nonewline $handle [chunk PLTE $palette]
puts -nonewline $handle [chunk IDAT [zlib compress $rows 9]]
puts -nonewline $handle [chunk IEND ""]
close $handle

if {![file exists $png_file]} {
    puts "congestion_picture: FAIL, the picture was not written"
    exit 1
}
set size [file size $png_file]
puts "congestion_picture: wrote $png_file, $width x $height pixels, [expr {$size / 1000}] KB"
if {$size > $size_limit} {
    puts "congestion_picture: FAIL, the picture is over [expr {$size_limit / 1000}] KB"
    exit 1
}
puts "congestion_picture: PASS"
