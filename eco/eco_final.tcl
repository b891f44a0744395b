# Blesbok-ITR ECO final database

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
set ::clock_tree_built 1
open_stage 3_repair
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
write_frozen_table $start_instances [file join $out_dir frozen.toml]
save_stage_as 4_final
