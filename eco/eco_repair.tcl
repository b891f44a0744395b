# Blesbok-ITR ECO repair on extracted wires

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
set ::clock_tree_built 1
open_stage 2_route
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
run_hook sram_clock_nets
set block [ord::get_db_block]
source [file join $out_dir start_instances.tcl]

# Extract the routed wires and list what fails
set rules [file join $platform_dir rcx_patterns.rules]
extract_parasitics -ext_model_file $rules -for_timing
set report_dir [file join $out_dir reports]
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
stage_summary eco_routed 1
puts "routed ECO: $failures kinds of failure"

# Repair the failing paths and route the changes
if {$failures} {
    set wiring_before [net_pins_snapshot]
    set masters_before [instance_masters]
    remove_fillers
    set held [hold_cells [dict keys $masters_before]]
    global_route -start_incremental
    repair_eco
    release_cells $held
    legalize_changed_cells $masters_before
    filler_placement $filler_cells
    global_connect
    destroy_changed_wires $wiring_before
    global_route -end_incremental
    route_until_clean [file join $report_dir 3_repair_drc.rpt]
    extract_parasitics -ext_model_file $rules -for_timing
    puts "after repair: [routed_failures] kinds of failure"
}

# Report the routed timing and the clock regions
report_clock_regions [file join $report_dir 3_repair_regions.tsv]
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    > [file join $report_dir 3_repair_setup.rpt]
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    > [file join $report_dir 3_repair_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_antennas -report_file [file join $report_dir 3_repair_antennas.rpt]

save_stage_as 3_repair
report_changes $start_instances
