# Blesbok-ITR spare cells

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
set ::clock_tree_built 1
set stage [expr {[info exists ::env(SPARE_STAGE)] ? $::env(SPARE_STAGE) : "4_spares"}]

# Open the routed database
read_db $::env(STAGE_FROM)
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
set dbu [$block getDbUnitsPerMicron]
set report_dir [file join $out_dir reports]
file mkdir $report_dir
set start_time [clock seconds]

# Record the cells and wiring before any change
set masters_before [instance_masters]
set wiring_before [net_pins_snapshot]
global_route -start_incremental

# Collect the free stretches of each row, which hold only fill
# Fill inside a hard blockage or the clock gate fence is left out, because no other cell may
# stand there.
set keepouts {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend keepouts [$blockage getBBox] }
}
foreach region [$block getRegions] {
    lappend keepouts {*}[$region getBoundaries]
}
set row_orient [dict create]
set row_height 0
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
    set row_height [[$row getBBox] dy]
    set site_width [[$row getSite] getWidth]
}
set fill_by_row [dict create]
foreach inst [$block getInsts] {
    if {![string match FILLER_* [$inst getName]]} continue
    set box [$inst getBBox]
    set blocked 0
    foreach keepout $keepouts {
        if {[$box xMin] < [$keepout xMax] && [$keepout xMin] < [$box xMax]
            && [$box yMin] < [$keepout yMax] && [$keepout yMin] < [$box yMax]} {
            set blocked 1
            break
        }
    }
    if {!$blocked} { dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst] }
}
set free_runs [dict create]
dict for {y cells} $fill_by_row {
    set runs {}
    set run {}
    foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell x0 x1 inst
        if {[llength $run] && [lindex $run 1] == $x0} {
            lset run 1 $x1
            lset run 2 [concat [lindex $run 2] [list $cell]]
        } else {
            if {[llength $run]} { lappend runs $run }
            set run [list $x0 $x1 [list $cell]]
        }
    }
    lappend runs $run
    dict set free_runs $y $runs
}
set fill_removed 0

# Put a cell on the free sites nearest a point, and take out the fill under it
# Rows are searched outwards from the point, and the search stops at the first row that lies
# further off than the best place found so far.
proc place_spare {inst gx gy} {
    global free_runs row_orient row_height site_width fill_removed
    set width [[$inst getMaster] getWidth]
    set by_distance {}
    foreach y [dict keys $free_runs] {
        lappend by_distance [list [expr {abs($y + $row_height / 2 - $gy)}] $y]
    }
    set best {}
    foreach item [lsort -integer -index 0 $by_distance] {
        lassign $item dy y
        if {[llength $best] && $dy >= [lindex $best 0]} break
        set index 0
        foreach run [dict get $free_runs $y] {
            lassign $run x0 x1
            if {$x1 - $x0 >= $width} {
                set x [expr {$x0 + round(($gx - $width / 2 - $x0) / double($site_width)) * $site_width}]
                set x [expr {min(max($x, $x0), $x1 - $width)}]
                set distance [expr {abs($x + $width / 2 - $gx) + $dy}]
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance $y $index $x]
                }
            }
            incr index
        }
    }
    if {![llength $best]} { error "spares: no free sites for [$inst getName]" }
    lassign $best - y index x
    set runs [dict get $free_runs $y]
    lassign [lindex $runs $index] x0 x1 cells
    set left {}
    set right {}
    foreach cell $cells {
        lassign $cell cx0 cx1 fill
        if {$cx1 <= $x} {
            lappend left $cell
        } elseif {$cx0 >= $x + $width} {
            lappend right $cell
        } else {
            odb::dbInst_destroy $fill
            incr fill_removed
        }
    }
    set pieces {}
    if {$x > $x0} { lappend pieces [list $x0 $x $left] }
    if {$x1 > $x + $width} { lappend pieces [list [expr {$x + $width}] $x1 $right] }
    dict set free_runs $y [lreplace $runs $index $index {*}$pieces]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Lay the regular grid over the standard-cell rows
set grid_columns 4
set grid_rows 12
lassign [list inf inf 0 0] rows_x0 rows_y0 rows_x1 rows_y1
foreach row [$block getRows] {
    set box [$row getBBox]
    set rows_x0 [expr {min($rows_x0, [$box xMin])}]
    set rows_y0 [expr {min($rows_y0, [$box yMin])}]
    set rows_x1 [expr {max($rows_x1, [$box xMax])}]
    set rows_y1 [expr {max($rows_y1, [$box yMax])}]
}
set group_points {}
for {set j 0} {$j < $grid_rows} {incr j} {
    for {set i 0} {$i < $grid_columns} {incr i} {
        lappend group_points [expr {round($rows_x0 + ($i + 0.5) * ($rows_x1 - $rows_x0) / $grid_columns)}] \
            [expr {round($rows_y0 + ($j + 0.5) * ($rows_y1 - $rows_y0) / $grid_rows)}]
    }
}

# Add groups between the regular ones, nearest the middle of the control and handshake cells
set control_units {u_command_handshake u_status_handshake u_register_file u_ahb_slave}
set control_groups 4
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {[lindex [split [$inst getName] .] 0] ni $control_units} continue
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
}
if {![llength $xs]} { error "spares: no cells of $control_units" }
set middle_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
set middle_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
set between {}
for {set j 1} {$j < $grid_rows} {incr j} {
    for {set i 1} {$i < $grid_columns} {incr i} {
        set x [expr {round($rows_x0 + $i * ($rows_x1 - $rows_x0) / double($grid_columns))}]
        set y [expr {round($rows_y0 + $j * ($rows_y1 - $rows_y0) / double($grid_rows))}]
        lappend between [list [expr {abs($x - $middle_x) + abs($y - $middle_y)}] $x $y]
    }
}
foreach point [lrange [lsort -integer -index 0 $between] 0 [expr {$control_groups - 1}]] {
    lappend group_points {*}[lrange $point 1 2]
}
puts [format "spares: control and handshake cells centred at %.1f %.1f um" [expr {$middle_x / double($dbu)}] \
    [expr {$middle_y / double($dbu)}]]

# Choose the group mix, flops first since they need the longest free stretch
set group_mix {
    flop  SDFHx1_ASAP7_75t_R  2
    aoi22 AOI22x1_ASAP7_75t_R 1
    oai22 OAI22x1_ASAP7_75t_R 1
    xor2  XOR2x2_ASAP7_75t_R  1
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2  NOR2x1_ASAP7_75t_R  2
    inv   INVx1_ASAP7_75t_R   4
    buf   BUFx2_ASAP7_75t_R   1
}

# Split each group's inputs over two tie cells
# Neither the kit's Liberty nor the constraints limit fanout, so a tie cell is given at most 16
# inputs, about half of a group.
set tie_master TIELOx1_ASAP7_75t_R
set tie_cells 2
set tie_fanout_limit 16

# Build and place every group
set spares {}
set group_count 0
set tie_fanout_max 0
foreach {gx gy} $group_points {
    set group [format "spare_g%02d" $group_count]
    incr group_count
    set members {}
    set inputs {}
    foreach {kind master count} $group_mix {
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${group}_${kind}_$k]
            if {$inst eq "NULL"} { error "spares: cannot create ${group}_${kind}_$k ($master)" }
            place_spare $inst $gx $gy
            lappend members $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { lappend inputs $iterm }
            }
        }
    }

    # Tie each input to its nearest tie cell that has room left
    set capacity [expr {([llength $inputs] + $tie_cells - 1) / $tie_cells}]
    if {$capacity > $tie_fanout_limit} { error "spares: $group needs $capacity inputs on a tie cell" }
    set ties {}
    for {set k 0} {$k < $tie_cells} {incr k} {
        set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${group}_tielo_$k]
        place_spare $tie $gx $gy
        set net [odb::dbNet_create $block ${group}_tie0_$k]
        [$tie findITerm L] connect $net
        lappend members $tie
        lappend ties [list $tie $net]
    }
    set pairs {}
    foreach iterm $inputs {
        lassign [[$iterm getInst] getLocation] x y
        for {set k 0} {$k < $tie_cells} {incr k} {
            lassign [[lindex $ties $k 0] getLocation] tx ty
            lappend pairs [list [expr {abs($tx - $x) + abs($ty - $y)}] $iterm $k]
        }
    }
    set load [lrepeat $tie_cells 0]
    set tied [dict create]
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair - iterm k
        if {[dict exists $tied $iterm] || [lindex $load $k] >= $capacity} continue
        $iterm connect [lindex $ties $k 1]
        dict set tied $iterm 1
        lset load $k [expr {[lindex $load $k] + 1}]
    }
    set tie_fanout_max [tcl::mathfunc::max $tie_fanout_max {*}$load]

    # Mark the gates and ties dont_touch
    # Leave the flops without dont_touch, which the clock tree tools refuse on a flop.
    foreach inst $members {
        if {![string match SDF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }
    lappend spares {*}$members
}

# Legalize the spares alone, then check that no other cell moved or changed
set placed_at [dict create]
foreach inst $spares { dict set placed_at $inst [$inst getLocation] }
legalize_new_cells $spares
set shifted 0
foreach inst $spares {
    if {[dict get $placed_at $inst] ne [$inst getLocation]} { incr shifted }
}
puts "spares: $shifted of [llength $spares] spares moved by legalization, $fill_removed fill cells taken out"
set disturbed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [string match FILLER_* $name]} continue
    if {[dict get $masters_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        puts "spares: $name moved or changed"
        incr disturbed
    }
}
if {$disturbed} { error "spares: $disturbed release cells moved or changed" }

# Fill the gaps again and join the supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

# Route the tie nets
destroy_changed_wires $wiring_before
global_route -end_incremental
route_until_clean [file join $report_dir ${stage}_drc.rpt]
check_antennas -report_file [file join $report_dir ${stage}_antennas.rpt]

# Extract the wires and list slew, capacitance and fanout violators
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules] -for_timing
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage_as $stage

# Summarize the spares
set area 0.0
foreach inst $spares {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "spares: %d groups, %d cells, %.1f um2, tie fanout at most %d, %d s" $group_count \
    [llength $spares] $area $tie_fanout_max [expr {[clock seconds] - $start_time}]]
