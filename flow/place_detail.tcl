# Blesbok-ITR detailed placement

source [file join [file dirname [info script]] load.tcl]
open_stage 7_scan_stitch

set_routing_layers -signal $routing_layers -clock $clock_routing_layers
estimate_parasitics -placement

# Repair slew, capacitance and fanout, then legalize
repair_design
detailed_placement
improve_placement
check_placement -verbose

# Repair setup with ideal clocks and legalize again
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Report the placed timing at the slow corner
estimate_parasitics -placement
set report_dir [file join $out_dir reports]
file mkdir $report_dir
set endpoints [file join $report_dir 8_place_detail_endpoints.rpt]
file delete $endpoints
foreach clock {clk_dsp clk_fe clk_fab} {
    report_checks -path_delay max -corner slow -path_group $clock -group_path_count 20 -format end >> $endpoints
}
report_checks -path_delay max -corner slow -path_group clk_dsp -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} > [file join $report_dir 8_place_detail_setup.rpt]
report_checks -path_delay min -corner fast -group_path_count 5 > [file join $report_dir 8_place_detail_hold.rpt]
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_design_area

save_stage 8_place_detail 1
