# Blesbok-ITR hold repair in scan shift

# The shift constraints time the scan inputs and the sample bus from the mean clock arrival
# with no minimum delay, while the functional ones bound them without a hold check. So the
# shift hold repair opens the stage that the clock tree stage saved with the shift SDC alone.
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
set stage $::env(FLOW_STAGE)
open_stage $stage
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_wire_rc -clock -layer $clock_wire_layer
run_hook sram_clock_nets
estimate_parasitics -placement

# Repair hold at both corners and legalize
repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_checks -path_delay min -corner fast -group_path_count 5 \
    > [file join $out_dir reports ${stage}_shift_hold.rpt]

save_stage $stage 1
