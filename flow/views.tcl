# Blesbok-ITR hand-off views

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
set ::timing_view 1
open_stage 13_final
set_propagated_clock [all_clocks]
set views_dir [file normalize $::env(VIEWS_DIR)]
file mkdir $views_dir
set corner [lindex $corners 0]

# Extract the routed wires at this corner
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $views_dir blesbok_itr_$corner.spef]

# Write the timing model of this corner alone
write_timing_model -corner $corner -library_name blesbok_itr_$corner [file join $views_dir blesbok_itr_$corner.lib]
puts "wrote the $corner timing model"

# Write the abstract, the routed netlist and the constraints once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $views_dir blesbok_itr.lef]
    write_verilog -remove_cells $physical_cells [file join $views_dir blesbok_itr.v]
    foreach sdc {common.sdc func.sdc shift.sdc} {
        file copy -force [file join $flow_root constraints $sdc] [file join $views_dir $sdc]
    }
    puts "wrote the abstract, netlist and constraints"
}
