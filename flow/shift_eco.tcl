# Blesbok-ITR routed hold repair in scan shift

# The routed repair (eco.tcl) reads the functional constraints, which bound the scan inputs
# without a hold check, so a path from a scan input to the first flop of its chain is last
# repaired for hold on the clock tree stage's placement estimate. This stage opens the
# routed design with the shift constraints alone, extracts the routed wires and repairs hold
# where a shift path lies under the margin. Only the repair's new and resized cells move,
# and only their nets are routed again. The stage fails when a corner is still under the
# margin after the repair. It opens the stage that make names as its input (STAGE_FROM).
set ::env(FLOW_MODE) shift
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
open_stage [file rootname [file tail $::env(STAGE_FROM)]]
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
run_hook sram_clock_nets

set rules [file join $platform_dir rcx_patterns.rules]
set report_dir [file join $out_dir reports]
file mkdir $report_dir
extract_parasitics -ext_model_file $rules -for_timing

# The worst shift hold at each corner, and the endpoints under the margin
proc shift_hold_summary {label} {
    set under 0
    foreach corner $::corners {
        set worst [sta::worst_slack -min -corner $corner]
        puts [format "%s: shift hold at the %s corner %.1f ps" $label $corner $worst]
        if {$worst < $::hold_margin} { incr under }
    }
    return $under
}
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
    > [file join $report_dir 12_shift_eco_before.rpt]

if {[shift_hold_summary "routed design"]} {
    # Hold every placed cell in place, so that the legalizer moves only what the repair adds
    remove_fillers
    global_route -start_incremental
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    filler_placement $filler_cells
    global_connect
    global_route -end_incremental
    route_until_clean [file join $report_dir 12_shift_eco_drc.rpt]
    extract_parasitics -ext_model_file $rules -for_timing
    set still_under [shift_hold_summary "after repair"]
    report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
        > [file join $report_dir 12_shift_eco_hold.rpt]
    if {$still_under} {
        error "shift hold: $still_under corners still under the $hold_margin ps margin after the repair"
    }
}

report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
    > [file join $report_dir 12_shift_eco_hold.rpt]
save_stage 12_shift_eco 1
