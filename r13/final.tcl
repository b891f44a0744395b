# Blesbok-ITR release 1.3 final database

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. eco eco_procs.tcl]
set ::clock_tree_built 1
open_stage 12_shift_eco
set block [ord::get_db_block]
source [file join $out_dir start_instances.tcl]

# Join every supply pin and check the placement
global_connect
check_placement -verbose

# Write the hand-off database, DEF and netlist
set final_dir [file join $out_dir final]
file mkdir $final_dir
write_db [file join $final_dir blesbok_itr.odb]
write_def [file join $final_dir blesbok_itr.def]
write_verilog -remove_cells $physical_cells [file join $final_dir blesbok_itr.v]
puts "wrote [file join $final_dir blesbok_itr.def]"
report_changes $start_instances

# Write the frozen table against release 1.2, with every removed release cell and its reason
set reasons {
    u_ahb_slave "AHB slave: the COMMAND decision and the end of an accepted command, which now waits for the report with the new sequence bit"
    u_register_file "register file: the status report acknowledge, held low while the engine is in reset"
    u_status_handshake "status handshake: the resend flag, which a new command sequence bit sets"
    u_command_handshake "command handshake: the sequence bit's enable"
    ports "output ports: read data of the changed registers"
    repair "buffers and gates that the ECO's timing repair replaced"
    other "logic that only the replaced cones read"
}
set present [dict create]
foreach inst [$block getInsts] { dict set present [$inst getName] 1 }
set groups [dict create]
dict for {label names} $removed_by_label {
    foreach name $names {
        if {[dict exists $start_instances $name] && ![dict exists $present $name]} { dict lappend groups $label $name }
    }
}
set labelled [dict create]
dict for {label names} $groups { foreach name $names { dict set labelled $name 1 } }
foreach name [dict keys $start_instances] {
    if {[string match FILLER_* $name] || [dict exists $present $name] || [dict exists $labelled $name]} continue
    dict lappend groups repair $name
}
set handle [open [file join $out_dir frozen.toml] w]
puts $handle "# Frozen table of the release 1.3 ECO, written by r13/final.tcl; do not edit"
puts $handle "\[frozen\]"
puts $handle "start = \"\$release/blesbok_itr.def\""
puts $handle "keep = \[\"ports\", \"pin_order\", \"pins\", \"outline\", \"placement\"\]"
puts $handle "layers = \[\"M8\", \"M9\"\]"
set lines {}
set why {}
foreach label [lsort [dict keys $groups]] {
    set text [expr {[dict exists $reasons $label] ? [dict get $reasons $label] : "$label: replaced fan-in cones"}]
    set names [lsort [dict get $groups $label]]
    lappend why "[llength $names] of the $text"
    lappend lines "    # $text"
    foreach name $names { lappend lines "    \"[string map {\\ \\\\} $name]\"," }
}
puts $handle "except = \["
puts $handle [join $lines "\n"]
puts $handle "\]"
puts $handle "reason = \"the ECO replaces the fan-in cones of the changed registers and removes the cells that only those cones read: [join $why {; }]\""
close $handle
puts "eco: wrote the frozen table with [llength [dict keys $groups]] groups of removed cells"
save_stage_as 13_final
