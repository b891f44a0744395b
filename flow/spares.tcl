# Blesbok-ITR spare cells before placement

source [file join [file dirname [info script]] load.tcl]
open_stage [file rootname [file tail $::env(STAGE_FROM)]]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Read the spare map that SPARE_SOURCE names
# The groups keep the places, masters and ties of release 1.3's layout, so that the spare map
# does not change between releases.
set cells {}
set ties [dict create]
set handle [open $::env(SPARE_SOURCE)]
while {[gets $handle line] >= 0} {
    switch -- [lindex $line 0] {
        cell { lappend cells [lrange $line 1 end] }
        tie { dict set ties [lindex $line 1] [lrange $line 2 end] }
    }
}
close $handle
if {![llength $cells] || ![dict size $ties]} { error "spares: no spare cells or ties in $::env(SPARE_SOURCE)" }

# Place every cell fixed where it stands in the source
foreach cell $cells {
    lassign $cell name master x y orient
    set master_cell [$db findMaster $master]
    if {$master_cell eq "NULL"} { error "spares: no master $master for $name" }
    set inst [odb::dbInst_create $block $master_cell $name]
    $inst setOrient [dict get {N R0 S R180 W R90 E R270 FN MY FS MX FW MX90 FE MYR90} $orient]
    $inst setLocation [expr {$x * $dbu / 1000}] [expr {$y * $dbu / 1000}]
    $inst setPlacementStatus FIRM
}

# Tie the inputs as in the source
# The gates, ties and tie nets are dont_touch, so that no repair buffers or resizes them. The
# flops are left without it, because the clock tree tools refuse a dont_touch flop.
dict for {name pins} $ties {
    set net [odb::dbNet_create $block $name]
    foreach pin_path $pins {
        lassign [split $pin_path /] inst_name pin
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "spares: $name reaches $inst_name, which is not a spare cell" }
        [$inst findITerm $pin] connect $net
    }
    $net setDoNotTouch 1
}
foreach cell $cells {
    set inst [$block findInst [lindex $cell 0]]
    if {![string match SDF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}
global_connect

# Check that every spare stands on a row and clear of the cells placed so far
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set placed [dict create]
set macros {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$inst isBlock]} {
        lappend macros $box
    } else {
        dict lappend placed [$box yMin] $box
    }
}
set faults 0
foreach cell $cells {
    set inst [$block findInst [lindex $cell 0]]
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} {
        puts "spares: [$inst getName] stands on no row"
        incr faults
        continue
    }
    set others [expr {[dict exists $placed [$box yMin]] ? [dict get $placed [$box yMin]] : {}}]
    foreach other [concat $others $macros] {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
            && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            puts "spares: [$inst getName] overlaps a placed cell or macro"
            incr faults
        }
    }
    set inside 0
    foreach range [dict get $rows [$box yMin]] {
        lassign $range row_x0 row_x1
        if {[$box xMin] >= $row_x0 && [$box xMax] <= $row_x1} { set inside 1 }
    }
    if {!$inside} {
        puts "spares: [$inst getName] leaves its row"
        incr faults
    }
    dict lappend placed [$box yMin] $box
}
puts [format "spares: %d cells in %d groups, %d tie nets, %d faults" [llength $cells] \
    [llength [lsort -unique [lmap cell $cells { regsub {_[a-z0-9]+_\d+$} [lindex $cell 0] {} }]]] [dict size $ties] $faults]
if {$faults} { error "spares: $faults cells cannot stand where the spare map puts them" }

save_stage 5_spares
