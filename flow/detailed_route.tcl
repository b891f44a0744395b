# Blesbok-ITR detailed routing

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
open_stage 10_global_route
set_propagated_clock [all_clocks]

# Route every net along its guides
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
run_hook sram_clock_nets
set report_dir [file join $out_dir reports]
file mkdir $report_dir
route_until_clean [file join $report_dir 11_detailed_route_drc.rpt]

# Check antennas and the wiring
check_antennas -report_file [file join $report_dir 11_detailed_route_antennas.rpt]
report_design_area

save_stage 11_detailed_route
