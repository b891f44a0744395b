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

# Size the core for the starting utilization and the 1.4 aspect
foreach lib [$db getLibs] {
    if {[$lib findSite $site] ne "NULL"} { set row_site [$lib findSite $site] }
}
set row_height [expr {[$row_site getHeight] / double($dbu)}]
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {sqrt($core_area / $aspect)}]

# Keep the three macro rows and their two gaps inside the core height
set width [expr {max($width, (3 * $macro_height + 2 * $macro_row_gap) / $aspect)}]
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($aspect * $width / $row_height) * $row_height}]
puts [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" $cell_area $macro_area $width $height]

# Make the die, rows and tracks
set die_width [expr {$width + 2 * $core_margin}]
set die_height [expr {$height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]]
source $platform_dir/openRoad/make_tracks.tcl

save_stage 1_floorplan
