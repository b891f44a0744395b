# Blesbok-ITR final database, written from the stage that make names as its input (STAGE_FROM)

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
open_stage [file rootname [file tail $::env(STAGE_FROM)]]

# Join every supply pin and check the placement
global_connect
check_placement -verbose

# Write the hand-off database, DEF and netlist before any extraction
set final_dir [file join $out_dir final]
file mkdir $final_dir
write_db [file join $final_dir blesbok_itr.odb]
write_def [file join $final_dir blesbok_itr.def]
write_verilog -remove_cells $physical_cells [file join $final_dir blesbok_itr.v]
puts "wrote [file join $final_dir blesbok_itr.def]"

save_stage 13_final
