# Power grid

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and lower straps
# M5 runs over the macros and crosses their M4 supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3

# Upper straps
# M8 takes the place of M6 straps: the grid tool stacks no vias through a layer that carries straps,
# and M6 stays free for the signals that crowd round the macros.
# The M5 straps are 0.216 um wide, so that each stack can hold an M7 pad of a legal width.
# M8 repeats each net every 7.2 um: the memories draw most of the current, and their M5 runs to M8 set the worst drop.
# M9 carries each net every 40 um, because each feed point supplies a 40 um square. The deck allows M9 no wider
# than 2 um, so each net has a bundle of four 1.6 um straps there, all of which the bump above it meets.
# The grid tool drops M9 straps that stand closer than 4 um, which sets the pitch within a bundle.
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.8 -pitch 7.2 -offset 1.8
foreach offset {4.0 8.0 12.0 16.0} {
    add_pdn_stripe -grid core -layer M9 -nets VSS -width 1.6 -pitch 40.0 -offset $offset
    add_pdn_stripe -grid core -layer M9 -nets VDD -width 1.6 -pitch 40.0 -offset [expr {$offset + 20.0}]
}

# Vias
# The deck wants 45 nm between cuts above M6, more than the default arrays give, and 114 nm between V8 cuts.
# The stacks to M8 keep to six rows of cuts, because the deck allows an M6 pad no taller than 640 nm.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.1 0.1} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Memories
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}
