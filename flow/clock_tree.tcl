# Blesbok-ITR clock tree

source [file join [file dirname [info script]] load.tcl]
open_stage 8_place_detail

set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Give each SRAM clock pin a driver of its own at the west face of the array
# The pins of the far columns lie up to 90 um east of the nearest cell row, and the channels
# hold no rows. A strong buffer at the pin's height drives the whole run on a wide wire above
# the macros, so that the macro sees a sharp edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set array_west [[$block getCoreArea] xMax]
foreach iterm [sram_clock_pins] {
    set array_west [expr {min($array_west, [[[$iterm getInst] getBBox] xMin])}]
}
set buffer_width [expr {[[[ord::get_db] findMaster $sram_clock_buffer] getWidth] / double($dbu)}]
set buffer_x [expr {$array_west / double($dbu) - $macro_halo - $buffer_width - 0.5}]
set columns [lsort -unique -integer [lmap iterm [sram_clock_pins] { [[$iterm getInst] getBBox] xMin }]]
set sram_clock_drivers {}
foreach iterm [sram_clock_pins] {
    set name [[$iterm getInst] getName]
    lassign [$iterm getAvgXY] found pin_x pin_y

    # Stagger the five drivers of a macro row, so that their wide wires leave on separate tracks
    set column [lsearch $columns [[[$iterm getInst] getBBox] xMin]]
    set buffer_y [expr {$pin_y / double($dbu) - $column * $sram_driver_stagger}]
    set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $name/clk] \
        -location [list $buffer_x $buffer_y] \
        -buffer_name ${name}_clock_driver -net_name ${name}_clock]
    dict set sram_clock_drivers $name [get_full_name $buffer]
}

# Fix each driver on the first free full-length row at or below its staggered height
# Rows above the output SRAMs' clock pins stop short of the array, and a driver that the
# legalizer moved there landed beside another driver's wide wire. Fixed drivers stay put
# through every later legalization, which moves the cells around them.
set buffer_left [expr {round($buffer_x * $dbu)}]
set buffer_right [expr {$buffer_left + round($buffer_width * $dbu)}]
set used_rows {}
foreach buffer [lsort [dict values $sram_clock_drivers]] {
    set inst [$block findInst $buffer]
    lassign [$inst getLocation] x y
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] > $buffer_left || [$box xMax] < $buffer_right || [$box yMin] > $y} continue
        if {[$box yMin] in $used_rows} continue
        if {$best eq "" || [$box yMin] > [[$best getBBox] yMin]} { set best $row }
    }
    if {$best eq ""} { error "no row for the SRAM clock driver $buffer" }
    set site_width [[$best getSite] getWidth]
    set origin [lindex [$best getOrigin] 0]
    set snapped [expr {$origin + (($buffer_left - $origin) / $site_width) * $site_width}]
    $inst setOrient [$best getOrient]
    $inst setLocation $snapped [[$best getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend used_rows [[$best getBBox] yMin]
}

# Put each SRAM's bank gate just west of its driver, and the gate's enable flop west of the gate
# The gate drives the driver, and its enable flop is clocked beside it, so that neither the gated
# clock nor the enable crosses the region.
foreach iterm [sram_clock_pins] {
    set macro [$iterm getInst]
    set driver [$block findInst [dict get $sram_clock_drivers [$macro getName]]]
    set gate [net_driver [[$driver findITerm A] getNet]]
    if {$gate eq "" || ![string match *u_bank_gate* [$gate getName]]} continue
    set wrapper [string range [$macro getName] 0 [string last . [$macro getName]]]
    set flop ""
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string first $wrapper $name] == 0 && [string match *bank_enable_q* $name]} { set flop $inst }
    }
    if {$flop eq ""} { error "no enable flop beside the bank gate [$gate getName]" }
    lassign [$driver getLocation] x y
    set x [expr {$x - [[$gate getMaster] getWidth]}]
    $gate setOrient [$driver getOrient]
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
    set x [expr {$x - [[$flop getMaster] getWidth]}]
    $flop setOrient [$driver getOrient]
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
}

# Put each group gate at the centre of the registers that it clocks
foreach {gate region} [local_clock_gates] {
    if {[string match *u_bank_gate* [$gate getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $gate setLocation $x $y
    puts [format "group gate %s placed at %.1f %.1f um among %d registers" [$gate getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $xs]]
}

create_ndr -name sram_clock -width $sram_clock_width -spacing $sram_clock_spacing
foreach net [sram_clock_nets] {
    assign_ndr -ndr sram_clock -net $net
}
run_hook sram_clock_nets
detailed_placement
set_dont_touch [get_nets [sram_clock_nets]]
set_dont_touch [get_cells [dict values $sram_clock_drivers]]
puts "drove [dict size $sram_clock_drivers] SRAM clock pins from $sram_clock_buffer at x [format %.2f $buffer_x]"

# Build the trunk to the gate cluster and a balanced tree below each gate
set tree_options {}
run_hook clock_tree_options
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang the gates inside the regions at the level of the tree that suits them
if {[llength [local_clock_gates]]} {
    hang_local_gates $local_gate_rounds
    balance_local_gates $local_gate_rounds
    detailed_placement
    estimate_parasitics -placement
}

# Take the upper levels of the tree to SLVT where it came out later than the regional trim can
# take back
# The tree builder balances each region against the subtrees behind the gates inside it, which
# can leave every region late by an extra level, and the root trim gains only about 10 ps. The
# buffers nearest the root go first, a twentieth of the tree at a time, so that every sink below
# gains alike, until the register mean is within the margin again.
proc tree_offset {} {
    set latencies [lmap gate $::clock_gates { region_register_latency $gate }]
    expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies] - $::region_plan * $::clock_late_derate}
}
set offset [tree_offset]
puts [format "clock tree: register mean %+.1f ps off the plan" $offset]
if {$offset > $tree_flavor_margin} {
    set buffers {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        if {![regexp {^BUF\w+_ASAP7_75t_[LR]$} [[$inst getMaster] getName]]} continue
        lappend buffers [list [get_property [get_pins [$inst getName]/A] arrival_max_rise] [$inst getName]]
    }
    set buffers [lsort -real -index 0 $buffers]
    set step [expr {max(1, [llength $buffers] / 20)}]
    set swapped 0
    while {$offset > $tree_flavor_margin / 3.0 && $swapped < [llength $buffers]} {
        foreach item [lrange $buffers $swapped [expr {$swapped + $step - 1}]] {
            set cell [get_cells [lindex $item 1]]
            replace_cell $cell [regsub {_[LR]$} [get_property $cell ref_name] _SL]
        }
        incr swapped $step
        estimate_parasitics -placement
        set offset [tree_offset]
    }
    puts [format "clock tree: %d of %d buffers taken to SLVT, register mean now %+.1f ps off the plan" \
        [expr {min($swapped, [llength $buffers])}] [llength $buffers] $offset]
}

# Delay each SRAM driver to the mean latency of the registers
# The tree builder prices the wide SRAM clock wires as narrow ones and so clocks the macros
# about 50 ps early. A small buffer ahead of the driver, added round by round, brings each
# macro back to within half a buffer's delay of the registers.
set register_latencies {}
foreach gate $clock_gates {
    foreach iterm [clock_sinks [[[$block findInst $gate.u_icg] findITerm GCLK] getNet]] {
        if {![[$iterm getInst] isBlock]} {
            lappend register_latencies [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]
        }
    }
}
set target [expr {[tcl::mathop::+ {*}$register_latencies] / [llength $register_latencies]}]
unset_dont_touch [get_cells [dict values $sram_clock_drivers]]
for {set round 0} {$round < $sram_delay_rounds} {incr round} {
    set added 0
    dict for {macro driver} $sram_clock_drivers {
        set latency [get_property [get_pins $macro/clk] arrival_max_rise]
        if {$target - $latency < $sram_delay_step / 2} continue
        set delay [insert_buffer -buffer_cell $sram_delay_buffer -load_pins [get_pins $driver/A] \
            -buffer_name ${macro}_clock_delay -net_name ${macro}_clock_delayed]
        set_dont_touch $delay
        incr added
    }
    detailed_placement
    estimate_parasitics -placement
    puts [format "SRAM clock round %d: %d delay buffers added, register mean %.1f ps" $round $added $target]
    if {!$added} break
}
set_dont_touch [get_cells [dict values $sram_clock_drivers]]
balance_sram_clocks
detailed_placement
estimate_parasitics -placement

# Report each region's latency before any repair
set report_dir [file join $out_dir reports]
file mkdir $report_dir
report_clock_regions [file join $report_dir 9_clock_tree_regions.tsv]

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc [file join $flow_root constraints func.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold at both corners and in shift, and legalize
repair_both_modes
detailed_placement
check_placement -verbose

# Report the clock and the timing at both corners
estimate_parasitics -placement
report_clock_regions [file join $report_dir 9_clock_tree_regions.tsv]
report_clock_skew -setup -corner slow > [file join $report_dir 9_clock_tree_skew.rpt]
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    > [file join $report_dir 9_clock_tree_setup.rpt]
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    > [file join $report_dir 9_clock_tree_hold.rpt]
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

save_stage 9_clock_tree 1
