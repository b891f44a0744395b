# Blesbok-ITR design loading

set flow_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_root flow settings.tcl]
set out_dir [file normalize [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]]
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Read the layers, cells and macros
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef

# Read the slow and fast corners
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach flavor $flavors {
        set vt [string map {SL SLVT L LVT R RVT} $flavor]
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
            read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
        }
    }
    read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $platform_dir/lib/NLDM/fakeregfile_64x64.lib
}

# Open a stage's database, or the netlist for the first stage
proc open_stage {name} {
    global out_dir flow_root
    if {$name eq "synth"} {
        read_verilog $::env(SYNTH_NETLIST)
        link_design blesbok_itr
    } else {
        read_db [file join $out_dir $name.odb]
    }
    read_sdc [file join $flow_root constraints func.sdc]
    source $::platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance $::m8_resistance
    set_layer_rc -layer M9 -resistance $::m9_resistance
    set_dont_use $::dont_use
}

# Run the hook of this name if the tool layer gives one
proc run_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists [file join $::env(FLOW_HOOKS) $name.tcl]]} {
        source [file join $::env(FLOW_HOOKS) $name.tcl]
    }
}

# Write a stage's database and DEF after its hook
proc save_stage {name} {
    global out_dir
    run_hook $name
    write_db [file join $out_dir $name.odb]
    write_def [file join $out_dir $name.def]
    puts "saved $name"
}
