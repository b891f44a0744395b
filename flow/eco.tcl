# Blesbok-ITR routed repair

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
open_stage 11_detailed_route
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
run_hook sram_clock_nets

# Extract the routed wires and list what fails
set rules [file join $platform_dir rcx_patterns.rules]
extract_parasitics -ext_model_file $rules -for_timing
set report_dir [file join $out_dir reports]
file mkdir $report_dir
proc routed_failures {} {
    set failures 0
    foreach corner $::corners {
        foreach kind {max min} {
            if {[sta::worst_slack -$kind -corner $corner] < 0} { incr failures }
        }
    }
    unset_case_analysis [get_ports {scan_en scan_mode}]
    incr failures [sta::max_slew_violation_count]
    incr failures [sta::max_capacitance_violation_count]
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    return $failures
}
set failures [routed_failures]
puts "routed design: $failures kinds of failure"

# Count the regions more than 3 ps off the plan and the SRAM clock pins more than 5 ps off
# their region's register mean
# Only the extracted wires give the tree's latency within a few picoseconds, so the regions
# are trimmed to the plan here.
set region_offsets [region_latency_offsets 3.0]
set sram_offsets [balance_sram_offsets 5.0]
set gate_offsets [local_gate_offsets 5.0]
puts "routed design: $region_offsets regions off the plan, $sram_offsets SRAM clock pins off their region's mean"
puts "routed design: $gate_offsets clock gates inside the regions off their region's mean"

# Repair on the extracted wires and route the changes
# Only cells that the repair adds or resizes move, and only their nets are routed again.
if {$failures || $region_offsets || $sram_offsets || $gate_offsets} {
    remove_fillers
    global_route -start_incremental
    balance_local_gates $local_gate_rounds
    trim_region_latencies
    balance_sram_clocks
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    repair_both_modes
    detailed_placement
    filler_placement $filler_cells
    global_connect
    global_route -end_incremental
    route_until_clean [file join $report_dir 12_eco_drc.rpt]
    extract_parasitics -ext_model_file $rules -for_timing
    puts "after repair: [routed_failures] kinds of failure"
}

# Report the routed timing at both corners
report_clock_regions [file join $report_dir 12_eco_regions.tsv]
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    > [file join $report_dir 12_eco_setup.rpt]
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    > [file join $report_dir 12_eco_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 12_eco 1
