# Blesbok-ITR global routing

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
open_stage 9_clock_tree
set_propagated_clock [all_clocks]

# Keep M2 and M3 out of the gaps between macro rows
# The SRAM clock wires run along these gaps, and without this the router takes them onto thin M2
# for 20 um or more, which triples their slew.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set sram_boxes [lmap iterm [sram_clock_pins] { [$iterm getInst] getBBox }]
set array_west [tcl::mathfunc::min {*}[lmap box $sram_boxes { $box xMin }]]
set bottoms [lsort -unique -integer [lmap box $sram_boxes { $box yMin }]]
set tops [lsort -unique -integer [lmap box $sram_boxes { $box yMax }]]
foreach top [lrange $tops 0 end-1] bottom [lrange $bottoms 1 end] {
    foreach layer {M2 M3} {
        odb::dbObstruction_create $block [$tech findLayer $layer] $array_west $top [[$block getCoreArea] xMax] $bottom
    }
}

# Route signals on M2 to M7 and clocks on M4 to M7, with room left on every layer
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
run_hook sram_clock_nets
set report_dir [file join $out_dir reports]
file mkdir $report_dir
global_route -congestion_report_file [file join $report_dir 10_global_route_congestion.rpt] -verbose

# Balance the SRAM clocks and repair slew, setup and hold on the routed wires, at both corners
# and in shift
# Slew is repaired with the test inputs free, because the functional case analysis makes the
# nets behind them constant, and the timer then reads no slew on them.
estimate_parasitics -global_routing
balance_local_gates $local_gate_rounds
balance_sram_clocks
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_both_modes

# Legalize the repairs and route them
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file [file join $report_dir 10_global_route_congestion.rpt]

# Protect gates on long nets
repair_antennas
check_antennas -report_file [file join $report_dir 10_global_route_antennas.rpt]

# Fill the free sites, mostly with decoupling capacitors, before the wires are drawn
# Placed after detailed routing the capacitors could break spacing to the wires.
filler_placement $filler_cells
global_connect

# Report the clock and the timing on the routed wires
estimate_parasitics -global_routing
report_clock_regions [file join $report_dir 10_global_route_regions.tsv]
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    > [file join $report_dir 10_global_route_setup.rpt]
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    > [file join $report_dir 10_global_route_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 10_global_route 1
