# Blesbok-ITR floorplan

source [file join [file dirname [info script]] load.tcl]
open_stage synth

# Sum the cell and macro areas, with each flop at its scan twin's area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regsub $scan_flop_pattern $name $scan_flop_twin twin]} {
        set master [$db findMaster $twin]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Report this netlist's utilization of the fixed core
lassign $core_area core_x1 core_y1 core_x2 core_y2
set core_size [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
set start_utilization [expr {($cell_area + $macro_area) / $core_size}]
puts [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%% (plan %.0f%%)" \
    $cell_area $macro_area [expr {$core_x2 - $core_x1}] [expr {$core_y2 - $core_y1}] \
    [expr {100 * $start_utilization}] [expr {100 * $utilization}]]

# Make the die, rows and tracks
initialize_floorplan -site $site -die_area $die_area -core_area $core_area
source $platform_dir/openRoad/make_tracks.tcl

save_stage 1_floorplan
