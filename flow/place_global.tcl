# Blesbok-ITR global placement

source [file join [file dirname [info script]] load.tcl]
open_stage [file rootname [file tail $::env(STAGE_FROM)]]

set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# Buffer every port so that the port registers see one known load
buffer_ports

# Fence the clock gates and their enable flops at the middle of the logic region
# The trunk from clk_dsp ends at this cluster, and each gate's enable flop must sit beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set array_west [$core xMax]
foreach inst [$block getInsts] {
    if {[$inst isBlock] && [[$inst getMaster] getName] ne $coef_macro_master} {
        set array_west [expr {min($array_west, [[$inst getBBox] xMin])}]
    }
}
set centre_x [expr {([$core xMin] + $array_west) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set half_width [expr {round($gate_cluster_size / 2 * $dbu)}]
set region [odb::dbRegion_create $block clock_gate_cluster]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {$centre_x - $half_width}] [expr {$centre_y - $half_width}] \
    [expr {$centre_x + $half_width}] [expr {$centre_y + $half_width}]
set group [odb::dbGroup_create $region clock_gate_cluster]
set members 0
foreach inst [$block getInsts] {
    foreach gate $clock_gates {
        if {[string match "$gate.*" [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
}
puts "fenced $members clock gate cells at [format "%.1f %.1f" [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]"

# Place the cells round the fixed macros, driven by timing
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Stop on an unmatched constraint, an unconstrained endpoint, an illegal macro or a loose supply pin
source [file join $flow_root flow placement_checks.tcl]

save_stage 6_place_global
