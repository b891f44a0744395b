# Blesbok-ITR ECO detailed routing

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
set ::clock_tree_built 1
open_stage 1_patch
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Route the new and changed nets along their guides
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
run_hook sram_clock_nets
set report_dir [file join $out_dir reports]
route_until_clean [file join $report_dir 2_route_drc.rpt]
check_antennas -report_file [file join $report_dir 2_route_antennas.rpt]

save_stage_as 2_route
