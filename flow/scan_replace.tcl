# Blesbok-ITR scan flop replacement

source [file join [file dirname [info script]] load.tcl]
open_stage 4_power_grid

# Swap each plain flop for its scan twin by hand
# OpenROAD's scan_replace crashes on ASAP7, and swapMaster needs equal pins, so each flop is
# rebuilt under its own name with D, CLK and QN on the same nets and SE on scan_en.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    if {![regsub $scan_flop_pattern [[$inst getMaster] getName] $scan_flop_twin twin]} continue
    set connections {}
    foreach pin {D CLK QN} {
        dict set connections $pin [[$inst findITerm $pin] getNet]
    }
    set instance_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $instance_name]
    dict for {pin net} $connections {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "replaced $swapped flops with scan flops"
global_connect

save_stage 5_scan_replace
