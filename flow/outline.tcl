# Core outline from the synthesized area

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc master_area {master units} {
    expr {double([$master getWidth]) * [$master getHeight] / $units / $units}
}

# Count each flop at the area of its scan twin
# The scan swap after the floorplan turns every DFFHQN into the SDFH of the same size and Vt.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master $units]}]
        continue
    }
    set name [$master getName]
    if {[regsub {^DFFHQN(x[123])} $name {SDFH\1} twin]} {
        set master [$db findMaster $twin]
        incr flops
    }
    set cell_area [expr {$cell_area + [master_area $master $units]}]
}

# Size the core at the planned utilisation, twice as wide as tall
set utilisation $::env(OUTLINE_UTILISATION)
set aspect $::env(OUTLINE_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilisation}]
foreach lib [$db getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $units}]
set site_width [expr {double([$site getWidth]) / $units}]
set height [expr {ceil(sqrt($core_area * $aspect) / $row_height) * $row_height}]
set width [expr {ceil($height / $aspect / $site_width) * $site_width}]

# Check that the macro rows fit
# Each row holds four pairs of macros around their channels, with bands of at least 30 um on the west and east.
set macro [$db findMaster fakeregfile_128x64]
set macro_width [expr {double([$macro getWidth]) / $units}]
set macro_height [expr {double([$macro getHeight]) / $units}]
set pair_width [expr {2 * $macro_width + $::env(MACRO_CHANNEL)}]
set band [expr {($width - 4 * $pair_width - 3 * $::env(MACRO_PAIR_GAP)) / 2}]
set central_band [expr {$height - 2 * $macro_height}]
if {$band < 30.0 || $central_band < 20.0} {
    utl::error FLW 910 [format "outline %.2f x %.2f um leaves bands of %.2f um beside the macro rows and %.2f um between them" \
        $width $height $band $central_band]
}

# Keep a margin of four rows round the core for pins
set margin [expr {4 * $row_height}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
flow_note [format "outline: cells %.1f um2 (%d flops at scan size), macros %.1f um2" $cell_area $flops $macro_area]
flow_note [format "outline: core %.3f x %.3f um, utilisation %.1f%%" $width $height \
    [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]
flow_note [format "outline: west and east bands %.2f um, central band %.2f um" $band $central_band]

set file [open $::env(BUILD_DIR)/outline.mk w]
puts $file [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $file [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
close $file
