# Blesbok-ITR release 1.4 synthesis

set root [file normalize [file join [file dirname [info script]] ..]]
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "blesbok_itr"}]
set out [file normalize $::env(SYNTH_DIR)]
set platform $::env(PLATFORM_DIR)
file mkdir $out

# Read the slow corner, standard cells first for the ps and fF units
set flavors {L R SL}
foreach flavor $flavors {
    set vt [string map {L LVT R RVT SL SLVT} $flavor]
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# Read the layers and cell outlines for the wire estimate
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $flavors {
    read_lef -library $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef -library $platform/lef/fakeram_256x128.lef
read_lef -library $platform/lef/fakeregfile_64x64.lef

# Bar the cells that release 1.4's settings list, which the layout's repair bars too
source [file join $root r14 settings.tcl]
set_dont_use $dont_use

# Keep every register under its RTL name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Read the design
set sources [lmap path $::env(RTL_FILES) { file join $root $path }]
read_rtl -top $top -include $root/rtl {*}$sources
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Keep the always-enabled gate of the free-running branch, which would else become a wire
set_dont_touch [get_cells u_cg_free]

# Build
synthesize -effort medium -stages $out/stages

# Report and write
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $out/paths.rpt
report_wns > $out/wns.rpt
write_netlist -flat $out/synth.v
write_register_record -flat $out/registers.tsv
write_hints $out/hints

# Summarize the cell count and slack for the run table
set summary [open $out/summary.txt w]
puts $summary "synthesis: [llength [get_cells *]] cells, worst slack [format %.1f [worst_slack -max]] ps"
close $summary
