# Blesbok-ITR synthesis for a functional ECO
#
# Reads the libraries and settings of tools/synth.tcl. A first run on the released RTL writes the
# operator choices, and the run on the patched RTL builds its operators alike from them.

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

# Bar the same cells as the release build
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Keep every register under its RTL name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Read the design, whose files may lie in a patched copy of the sources
set sources [lmap path $::env(RTL_FILES) { file join $root $path }]
read_rtl -top $top -include [file dirname [lindex $sources end]] {*}$sources
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
if {$top eq "blesbok_itr"} {
    set_dont_touch [get_cells u_cg_free]
}

# Build, alike to the released netlist where a choices file is given
if {[info exists ::env(SYNTH_LIKE)]} {
    synthesize -effort medium -stages $out/stages -like [file normalize $::env(SYNTH_LIKE)]
} else {
    synthesize -effort medium -stages $out/stages
}

# Report and write
report_choices > $out/choices.txt
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $out/paths.rpt
write_netlist -flat $out/synth.v
write_register_record -flat $out/registers.tsv
write_hints $out/hints

set summary [open $out/summary.txt w]
puts $summary "synthesis: [llength [get_cells *]] cells, worst slack [format %.1f [worst_slack -max]] ps"
close $summary
