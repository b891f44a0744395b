# Blesbok-ITR macro placement

source [file join [file dirname [info script]] load.tcl]
open_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

# Sort the SRAMs into capture and output banks by their index
set capture {}
set output {}
set coef {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $coef_macro_master} {
        lappend coef $inst
    } elseif {[$inst isBlock] && [regexp $capture_macro_regexp $name -> index]} {
        dict set capture $index $inst
    } elseif {[$inst isBlock] && [regexp $output_macro_regexp $name -> index]} {
        dict set output $index $inst
    }
}
if {[dict size $capture] != 10 || [dict size $output] != 5 || [llength $coef] != 1} {
    error "expected 10 capture, 5 output and 1 coefficient macro, found [dict size $capture], [dict size $output] and [llength $coef]"
}

# Find the column origins from the east edge
# The west column faces the logic; the others stand back to back in pairs, MY then R0,
# so that each pair's pins face a shared channel.
set ram_width [expr {[[[dict get $capture 0] getMaster] getWidth] / double($dbu)}]
set ram_height [expr {[[[dict get $capture 0] getMaster] getHeight] / double($dbu)}]
set orients {R0 MY R0 MY R0}
set columns [lrepeat 5 0.0]
set x [expr {$core_east - $ram_width}]
for {set column 4} {$column >= 0} {incr column -1} {
    lset columns $column $x
    set x [expr {$x - $ram_width - ([lindex $orients $column] eq "R0" ? $macro_channel : 0.0)}]
}

# Find the row origins: north and south flush with the core, middle centred
set rows [list [expr {$core_north - $ram_height}] \
              [expr {($core_north + $core_south - $ram_height) / 2}] \
              $core_south]

# Place the three rows
foreach {row banks first} [list 0 $capture 0 1 $output 0 2 $capture 5] {
    for {set column 0} {$column < 5} {incr column} {
        set inst [dict get $banks [expr {$first + $column}]]
        place_macro -macro_name [$inst getName] \
            -location [list [lindex $columns $column] [lindex $rows $row]] \
            -orientation [lindex $orients $column]
        puts "placed [$inst getName] [lindex $orients $column] at [lindex $columns $column] [lindex $rows $row]"
    }
}

# Place the coefficient SRAM west of the array at the north row's lower edge
# Its back faces the west column's pins across one channel, and its own pins face the logic.
set coef [lindex $coef 0]
set coef_width [expr {[[$coef getMaster] getWidth] / double($dbu)}]
set coef_height [expr {[[$coef getMaster] getHeight] / double($dbu)}]
set coef_x [expr {[lindex $columns 0] - $macro_channel - $coef_width}]
set coef_y [expr {[lindex $rows 0] - $coef_height / 2}]
place_macro -macro_name [$coef getName] -location [list $coef_x $coef_y] -orientation R0
puts "placed [$coef getName] R0 at $coef_x $coef_y"

# Block cells from the halos and from every gap under the narrow limit
proc block_area {x1 y1 x2 y2} {
    global block dbu
    odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
set boxes {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                       [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach box $boxes {
    lassign $box x1 y1 x2 y2
    block_area [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}]
}
foreach box $boxes {
    lassign $box x1 y1 x2 y2
    foreach other $boxes {
        lassign $other u1 v1 u2 v2
        set overlap_y [expr {min($y2, $v2) - max($y1, $v1)}]
        set overlap_x [expr {min($x2, $u2) - max($x1, $u1)}]
        if {$overlap_y > 0 && $u1 > $x2 && $u1 - $x2 < $narrow_gap} {
            block_area $x2 [expr {max($y1, $v1)}] $u1 [expr {min($y2, $v2)}]
        }
        if {$overlap_x > 0 && $v1 > $y2 && $v1 - $y2 < $narrow_gap} {
            block_area [expr {max($x1, $u1)}] $y2 [expr {min($x2, $u2)}] $v1
        }
    }
    foreach {gap x1b y1b x2b y2b} [list \
            [expr {$core_north - $y2}] $x1 $y2 $x2 $core_north \
            [expr {$y1 - $core_south}] $x1 $core_south $x2 $y1 \
            [expr {$core_east - $x2}] $x2 $y1 $core_east $y2] {
        if {$gap > 0 && $gap < $narrow_gap} { block_area $x1b $y1b $x2b $y2b }
    }
}

# Cut the rows under the macros and place the taps
# Rows are cut half the narrow limit above and below each macro, so that no row survives in
# the gaps between macro rows, and pieces narrower than the limit are dropped in the channels.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y [expr {$narrow_gap / 2}] -row_min_width $narrow_gap

save_stage 2_macros
