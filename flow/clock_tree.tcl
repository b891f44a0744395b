# Blesbok-ITR clock tree

source [file join [file dirname [info script]] load.tcl]
open_stage 8_place_detail

set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Build the trunk to the gate cluster and a balanced tree below each gate
set tree_options {}
run_hook clock_tree_options
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$tree_options
set_propagated_clock [all_clocks]

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc [file join $flow_root constraints func.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold at both corners and in shift, and legalize
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 1 [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
check_placement -verbose

# Report the clock and the timing at both corners
estimate_parasitics -placement
set report_dir [file join $out_dir reports]
file mkdir $report_dir
report_clock_skew -setup -corner slow > [file join $report_dir 9_clock_tree_skew.rpt]
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    > [file join $report_dir 9_clock_tree_setup.rpt]
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    > [file join $report_dir 9_clock_tree_hold.rpt]
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

save_stage 9_clock_tree
