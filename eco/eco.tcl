# Blesbok-ITR functional ECO: patch, place, clock and stitch

source [file join [file dirname [info script]] .. flow load.tcl]
set ::clock_tree_built 1
set block_name blesbok_itr

# Open the routed release database
read_db $::env(ECO_START_DB)
read_sdc [file join $flow_root constraints func.sdc]
source $::platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $::m8_resistance
set_layer_rc -layer M9 -resistance $::m9_resistance
set_dont_use $::dont_use
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
run_hook sram_clock_nets

set block [ord::get_db_block]
set db [ord::get_db]
set clock_leaf_fanout 16
file mkdir [file join $out_dir reports]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] eco_procs.tcl]

# Read the patch that the cone comparison wrote
source $::env(ECO_PATCH)
puts "eco: [llength $eco_flops] new flops, [llength $eco_gates] new gates, [llength $eco_endpoints] endpoints, [llength $eco_removed] removed flops"

# Record every signal net's pins, to find the nets whose wires must go
set wiring_before [net_pins_snapshot]
set masters_before [instance_masters]
set start_instances [lsearch -all -inline -not -glob [dict keys $masters_before] FILLER_*]

# Route incrementally from here, with the fill taken out
# The fill goes back once the new cells are legal, so every fill cell counts as replaced.
remove_fillers
global_route -start_incremental

# Build the new flops as scan flops, then the new gates
set new_instances {}
foreach flop $eco_flops {
    lassign $flop name master connections
    regsub $scan_flop_pattern $master $scan_flop_twin twin
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    lappend new_instances $inst
}
foreach gate $eco_gates {
    lassign $gate name master connections
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} { error "eco: cannot create $name ($master)" }
    lappend new_instances $inst
}
set clock_of {}
foreach item [concat $eco_flops $eco_gates] {
    lassign $item name master connections
    set inst [$block findInst $name]
    foreach connection $connections {
        set pin [lindex $connection 0]
        set ref [lrange $connection 1 end]
        if {[lindex $ref 0] eq "clock"} {
            dict set clock_of $inst [lrange $ref 1 end]
            continue
        }
        set iterm [$inst findITerm $pin]
        if {[lindex $ref 0] eq "iterm" && [lindex $ref 1] eq $name} {
            eco_net $ref
            continue
        }
        $iterm connect [eco_net $ref]
    }
}

# Label the present cones of the changed endpoints by unit, for the frozen list
set cone_label [dict create]
set removed_by_label [dict create]
foreach endpoint $eco_endpoints {
    lassign $endpoint kind name pin ref
    if {$kind eq "pin"} {
        label_cone [[[$block findInst $name] findITerm $pin] getNet] [lindex [split $name .] 0]
    } else {
        label_cone [[[port_buffer $name] findITerm A] getNet] ports
    }
}

# Connect the changed endpoints to their new cones
foreach endpoint $eco_endpoints {
    lassign $endpoint kind name pin ref
    set net [eco_net $ref]
    if {$kind eq "pin"} {
        set iterm [[$block findInst $name] findITerm $pin]
        $iterm disconnect
        $iterm connect $net
    } else {
        set buffer [port_buffer $name]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
    }
}
puts "eco: endpoints connected"

# Take out the removed flops, closing their scan chains, then sweep the dead logic
foreach name $eco_removed {
    remove_scan_flop [$block findInst $name]
}
set swept [sweep_dead_logic]
puts "eco: swept $swept cells of dead logic"

# Place each new cell at the mean of its placed neighbours, then spread the new cells alone
# Dropped at those means, the estimator's cells packed the gaps beside the capture writer and
# left 1,200 routing violations, so the placer spreads them to the placement density with every
# release cell held fixed.
place_new_cells $new_instances
set held [hold_cells $start_instances]
global_placement -incremental -density $place_density
legalize_new_cells $new_instances
release_cells $held

# Hang the new flops on their clock's tree, in small groups behind leaf buffers of their own
set clock_buffers [hang_new_flops $clock_of $clock_leaf_fanout]
legalize_new_cells $clock_buffers

# Stitch each new flop into its clock's chains, beside its nearest chain flop
set chains [chain_flops]
set stitched 0
foreach inst [dict keys $clock_of] {
    stitch_after_nearest $inst $chains
    incr stitched
}
puts "eco: stitched $stitched new flops into their chains"
filler_placement $filler_cells
global_connect

# Route the new and changed nets globally
destroy_changed_wires $wiring_before
global_route -end_incremental
estimate_parasitics -global_routing
stage_summary eco_placed 1

# Repair the new logic on the global routes, with every release cell left as it is
# The new cones come from a synthesis that relaxed its clock, so they need sizing, buffering and
# rebuilt adders. Only cells of the patch and the buffers that the repair adds may change here.
set kept [lmap name $start_instances { $block findInst $name }]
set kept [lsearch -all -inline -not $kept NULL]
set_dont_touch $kept
set held [hold_cells $start_instances]
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
set_case_analysis 1 [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
set_case_analysis 0 [get_ports {scan_en scan_mode}]
remove_fillers
legalize_changed_cells $masters_before
filler_placement $filler_cells
global_connect
destroy_changed_wires $wiring_before
global_route -end_incremental
estimate_parasitics -global_routing

# Repair again after legalization, which moved new cells away from crowded places
for {set round 1} {$round <= 2 && [sta::worst_slack -max -corner slow] < 0} {incr round} {
    puts "eco: repair round $round from a slow setup slack of [format %.1f [sta::worst_slack -max -corner slow]] ps"
    global_route -start_incremental
    repair_timing -setup -skip_cell_moves
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
    remove_fillers
    legalize_changed_cells $masters_before
    filler_placement $filler_cells
    global_connect
    destroy_changed_wires $wiring_before
    global_route -end_incremental
    estimate_parasitics -global_routing
}
unset_dont_touch $kept
release_cells $held
report_checks -path_delay max -corner slow -group_path_count 5 > [file join $out_dir reports 1_patch_setup.rpt]
report_checks -path_delay min -corner fast -group_path_count 5 > [file join $out_dir reports 1_patch_hold.rpt]
write_start_record $masters_before [file join $out_dir start_instances.tcl]
save_stage_as 1_patch
report_changes $masters_before
