# Piave-XCOR synthesis
# gatesyn tools/synth.tcl OUT_DIR SDC SOURCES...

lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

# Read the slow corner, LVT first for flops and clock buffers
set_thread_count 8
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# Bar cells that the flow bars, and flops without a scan twin
# DFFHQx4 has no SDFH counterpart and DFFASRHQN has an asynchronous reset, so the scan swap could not convert them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFLQ* DHL* DLL*}
unset_dont_use ICGx2_ASAP7_75t_L
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Keep every register of the RTL under its own name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set blackbox {}
foreach source $sources {
    set handle [open $source]
    if {[regexp {module\s+fakeregfile_128x64\M} [read $handle]]} { set blackbox {-blackbox fakeregfile_128x64} }
    close $handle
}
read_rtl -top xcor {*}$blackbox {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# Gate the clocks of register groups that share an enable
# The gate's SE pin is tied low here, and the scan swap connects it to scan_en.
set_clock_gating -cells ICGx2_ASAP7_75t_L

# Synthesize, with the inner stages and register hints that eqcheck reads
# Neither changes the netlist. The hints cover the register enables that the inferred clock gates take over.
synthesize -stages $out_dir/hints
write_hints $out_dir/hints
report_results
report_checks -path_count 5 > $out_dir/timing.rpt
report_cell_usage -flat > $out_dir/cells.rpt
write_netlist $out_dir/xcor.v
write_cell_counts -netlist $out_dir/xcor.v -top xcor -macro_lib $platform/lib/NLDM/fakeregfile_128x64.lib $out_dir/counts.txt
