# Blesbok-ITR ECO procedures

# Record each routed signal net's pins and their places
proc net_pins_snapshot {} {
    set snapshot [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
        }
        dict set snapshot [$net getName] [lsort $pins]
    }
    return $snapshot
}

# Record each instance's master and place
proc instance_masters {} {
    set masters [dict create]
    foreach inst [$::block getInsts] {
        dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $masters
}

# Find or build the net that a patch reference names
proc eco_net {ref} {
    global block db
    set kind [lindex $ref 0]
    switch -- $kind {
        new {
            set net [$block findNet [lindex $ref 1]]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block [lindex $ref 1]] }
        }
        iterm {
            lassign $ref - name pin
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "eco: no instance $name" }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco_q_[incr ::eco_net_count]"]
                $iterm connect $net
            }
        }
        port {
            set net [[$block findBTerm [lindex $ref 1]] getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[string match BUF* [[$buffer getMaster] getName]]} {
                    set net [[$buffer findITerm Y] getNet]
                }
            }
        }
        net {
            set net [$block findNet [lindex $ref 1]]
            if {$net eq "NULL"} { error "eco: no net [lindex $ref 1] in the database" }
        }
        const {
            set value [lindex $ref 1]
            set master [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
            set tie [odb::dbInst_create $block [$db findMaster $master] "eco_tie_[incr ::eco_tie_count]"]
            set net [odb::dbNet_create $block "eco_tie_[set ::eco_tie_count]_net"]
            [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
            lappend ::new_instances $tie
        }
        default { error "eco: unknown reference $ref" }
    }
    return $net
}

# Find the buffer that drives an output port
proc port_buffer {name} {
    set net [[$::block findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} { return $inst }
            error "eco: port $name is driven by [$inst getName], not by a port buffer"
        }
    }
    error "eco: port $name has no driver"
}

# Remove a flop, joining its scan chain around it
proc remove_scan_flop {inst} {
    set scan_in [[$inst findITerm SI] getNet]
    set out [[$inst findITerm QN] getNet]
    if {$out ne "NULL"} {
        foreach iterm [$out getITerms] {
            if {[$iterm getInst] eq $inst} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" || [string match scan_out_* [[$iterm getInst] getName]]} {
                $iterm disconnect
                $iterm connect $scan_in
            } else {
                error "eco: removed flop [$inst getName] still drives [[$iterm getInst] getName]/$pin"
            }
        }
    }
    odb::dbInst_destroy $inst
    if {$out ne "NULL" && [llength [$out getITerms]] == 0} { odb::dbNet_destroy $out }
}

# Label the cells of an endpoint's present fan-in cone with the endpoint's unit
proc label_cone {net label} {
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set name [$inst getName]
                if {[dict exists $::cone_label $name]} continue
                if {[[$inst getMaster] getType] ne "CORE"} continue
                if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} continue
                dict set ::cone_label $name $label
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} { lappend next [$input getNet] }
                }
            }
        }
        set frontier $next
    }
}

# Delete logic cells whose outputs nothing reads, until none is left
proc sweep_dead_logic {} {
    set removed 0
    set work [lmap inst [$::block getInsts] { $inst getName }]
    while {[llength $work]} {
        set next {}
        foreach name $work {
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} continue
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] getType] ne "CORE"} continue
            if {[regexp {^(SDF|DFF|ICG|TAPCELL|FILLER|DECAP)} $master]} continue
            set outputs {}
            set read 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                lappend outputs $net
                if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { set read 1 }
            }
            if {$read} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![$iterm isInputSignal]} continue
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} { lappend next [[$other getInst] getName] }
                }
            }
            set label [expr {[dict exists $::cone_label $name] ? [dict get $::cone_label $name] : "other"}]
            dict lappend ::removed_by_label $label $name
            odb::dbInst_destroy $inst
            foreach net $outputs {
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
            }
            incr removed
        }
        set work [lsort -unique $next]
    }
    return $removed
}

# Put each new cell at the mean place of the placed cells on its nets
proc place_new_cells {insts} {
    set placed [dict create]
    set new [dict create]
    foreach inst $insts { dict set new $inst 1 }
    for {set pass 0} {$pass < 8} {incr pass} {
        foreach inst $insts {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
                set others [$net getITerms]
                if {[llength $others] > 40} {
                    set others [lsearch -all -inline -not [lmap other $others { expr {[$other isOutputSignal] ? $other : ""} }] ""]
                }
                foreach other $others {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} continue
                    if {[dict exists $new $neighbour] && ![dict exists $placed $neighbour]} continue
                    lassign [$neighbour getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {[llength $xs]} {
                $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
                dict set placed $inst 1
            }
        }
    }
    set xs {}
    set ys {}
    dict for {inst -} $placed {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    foreach inst $insts {
        if {![dict exists $placed $inst]} {
            puts "eco: [$inst getName] has no placed neighbour and goes to the mean of the new cells"
            $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        }
        $inst setPlacementStatus PLACED
    }
}

# Legalize only the cells that the ECO adds or resizes
# The legalizer moves cells that are LOCKED or FIRM, so the others are held FIRM for the call.
proc legalize_only {movable} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[dict exists $movable $inst]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Hold the placed cells of a list FIRM, so that no repair or legalization moves them
proc hold_cells {names} {
    set held {}
    foreach name $names {
        set inst [$::block findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    return $held
}

proc release_cells {held} {
    foreach inst $held {
        if {![catch {$inst getPlacementStatus} status] && $status eq "FIRM"} { $inst setPlacementStatus PLACED }
    }
}

proc legalize_new_cells {insts} {
    set movable [dict create]
    foreach inst $insts { dict set movable $inst 1 }
    legalize_only $movable
}

proc legalize_changed_cells {before} {
    set movable [dict create]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            dict set movable $inst 1
        }
    }
    legalize_only $movable
}

# Find the leaf nets of a clock tree below a gate or a port
proc clock_leaves {kind root} {
    if {$kind eq "gate"} {
        set inst [$::block findInst $root]
        if {$inst eq "NULL"} { error "eco: no clock gate $root" }
        set start [[$inst findITerm GCLK] getNet]
    } else {
        set start [[$::block findBTerm $root] getNet]
    }
    set leaves {}
    set frontier [list $start]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            set flops 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} { incr flops }
                if {[regexp {^(BUF|CLKBUF|HB)} $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
            if {$flops} { lappend leaves $net }
        }
        set frontier $next
    }
    return $leaves
}

# Choose the leaf whose driver stands nearest a new flop
proc nearest_clock_leaf {kind root inst} {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach net [clock_leaves $kind $root] {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "eco: no clock leaf below $kind $root" }
    return $best
}

# Give the new flops leaf buffers of their own, beside the leaf buffer nearest each group
# A new buffer takes the same master and the same parent net as that nearest leaf buffer, so its
# flops see the latency of their neighbours, and no existing leaf takes extra load.
proc hang_new_flops {clock_of fanout} {
    set groups [dict create]
    dict for {inst ref} $clock_of {
        lassign $ref kind root
        set leaf [nearest_clock_leaf $kind $root $inst]
        set driver ""
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        dict lappend groups $driver $inst
    }
    set buffers {}
    set count 0
    dict for {driver flops} $groups {
        set master [$driver getMaster]
        if {![regexp {^(BUF|CLKBUF|HB)} [$master getName]]} {
            foreach flop $flops { [$flop findITerm CLK] connect [[$driver findITerm GCLK] getNet] }
            continue
        }
        set parent [[$driver findITerm A] getNet]
        set keyed [lmap flop $flops { list {*}[$flop getLocation] $flop }]
        set sorted [lmap item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] { lindex $item 2 }]
        for {set first 0} {$first < [llength $sorted]} {incr first $fanout} {
            set chunk [lrange $sorted $first [expr {$first + $fanout - 1}]]
            set buffer [odb::dbInst_create $::block $master "eco_clock_buffer_$count"]
            set net [odb::dbNet_create $::block "eco_clock_net_$count"]
            $net setSigType CLOCK
            incr count
            [$buffer findITerm A] connect $parent
            [$buffer findITerm Y] connect $net
            set xs {}
            set ys {}
            foreach flop $chunk {
                [$flop findITerm CLK] connect $net
                lassign [$flop getLocation] x y
                lappend xs $x
                lappend ys $y
            }
            $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            $buffer setPlacementStatus PLACED
            lappend buffers $buffer
        }
    }
    puts "eco: [llength $buffers] leaf clock buffers for the new flops"
    return $buffers
}

# Trace a flop's clock back to its port
proc clock_port_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        foreach term [$net getBTerms] { return [$term getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return ""
}

# List the chain flops of each clock port with their places
proc chain_flops {} {
    set chains [dict create]
    foreach inst [$::block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[[$inst findITerm SI] getNet] eq "NULL" || [[$inst findITerm QN] getNet] eq "NULL"} continue
        lassign [$inst getLocation] x y
        dict lappend chains [clock_port_of $inst] [list $x $y $inst]
    }
    return $chains
}

# Insert a new flop into a chain after the nearest chain flop of its clock
proc stitch_after_nearest {inst chains} {
    set port [clock_port_of $inst]
    if {![dict exists $chains $port]} { error "eco: no chain on $port for [$inst getName]" }
    lassign [$inst getLocation] x y
    set candidates {}
    foreach item [dict get $chains $port] {
        lassign $item ox oy other
        lappend candidates [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        set previous [lindex $candidate 1]
        set chain_net [[$previous findITerm QN] getNet]
        set successors {}
        foreach iterm [$chain_net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $inst} { lappend successors $iterm }
        }
        if {[llength $successors] != 1} continue
        set out [[$inst findITerm QN] getNet]
        if {$out eq "NULL"} {
            set out [odb::dbNet_create $::block "[$inst getName]_scan_out"]
            [$inst findITerm QN] connect $out
        }
        set successor [lindex $successors 0]
        $successor disconnect
        $successor connect $out
        [$inst findITerm SI] connect $chain_net
        [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
        return
    }
    error "eco: no chain flop on $port for [$inst getName]"
}

# Destroy the wires of every net whose pins changed or moved since the snapshot
proc destroy_changed_wires {before} {
    set after [net_pins_snapshot]
    set destroyed 0
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$::block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "eco: destroyed the wires of $destroyed changed nets"
}

# Write a database and DEF of the ECO
proc save_stage_as {name} {
    write_db [file join $::out_dir $name.odb]
    write_def [file join $::out_dir $name.def]
    stage_summary $name 1
}

# Count the cells added, removed, resized and moved since the release database
proc report_changes {before} {
    set added 0
    set resized 0
    set moved 0
    set seen [dict create]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[string match FILLER_* $name]} continue
        dict set seen $name 1
        if {![dict exists $before $name]} {
            incr added
            continue
        }
        lassign [dict get $before $name] master x y
        if {$master ne [[$inst getMaster] getName]} { incr resized }
        if {[list $x $y] ne [$inst getLocation]} { incr moved }
    }
    set removed 0
    foreach name [dict keys $before] {
        if {![string match FILLER_* $name] && ![dict exists $seen $name]} { incr removed }
    }
    puts "eco changes: $added cells added, $removed removed, $resized resized, $moved moved (fill not counted)"
}

# Keep the release instances' masters and places, and the units of the removed cells, for
# the change count and the frozen list of later stages
proc write_start_record {before file_name} {
    set handle [open $file_name w]
    puts $handle "set start_instances [list $before]"
    puts $handle "set removed_by_label [list $::removed_by_label]"
    close $handle
}

# Write the frozen table of the ECO's sign-off, with the removed release cells of each unit
proc write_frozen_table {before file_name} {
    set reasons {
        u_register_file "register file: read data and the write decode of the new settings"
        u_ahb_slave "AHB slave: the address decode, which now includes the new registers"
        u_cg_capture "capture clock gate: its enable register, held while the estimator is busy"
        u_cg_control "control clock gate: its enable register, held while the estimator is busy"
        u_command_handshake "command handshake: PREAMBLE shadow and the start values at START"
        u_status_handshake "status handshake: the report and its change detection, now with the estimate"
        u_capture_writer "capture writer: captured and CAPTURE_DONE, held while the estimator is busy"
        u_replay_controller "replay controller: the capture region's clock enable, held while the estimator is busy"
        ports "output ports: AHB read data with the new registers"
        repair "buffers and gates that the ECO's timing repair replaced"
        other "logic that only the replaced cones read"
    }
    set present [dict create]
    foreach inst [$::block getInsts] { dict set present [$inst getName] 1 }
    set groups [dict create]
    dict for {label names} $::removed_by_label {
        foreach name $names {
            if {[dict exists $before $name] && ![dict exists $present $name]} { dict lappend groups $label $name }
        }
    }
    set labelled [dict create]
    dict for {label names} $groups { foreach name $names { dict set labelled $name 1 } }
    foreach name [dict keys $before] {
        if {[string match FILLER_* $name] || [dict exists $present $name] || [dict exists $labelled $name]} continue
        dict lappend groups repair $name
    }
    set handle [open $file_name w]
    puts $handle "# Frozen table of the release 1.1 ECO, written by eco/eco_final.tcl; do not edit"
    puts $handle "\[frozen\]"
    puts $handle "start = \"\$release/blesbok_itr.def\""
    puts $handle "keep = \[\"ports\", \"pin_order\", \"pins\", \"outline\", \"placement\"\]"
    puts $handle "layers = \[\"M8\", \"M9\"\]"
    set lines {}
    set why {}
    foreach label [lsort [dict keys $groups]] {
        set text [expr {[dict exists $reasons $label] ? [dict get $reasons $label] : "$label: replaced fan-in cones"}]
        set names [lsort [dict get $groups $label]]
        lappend why "[llength $names] of the $text"
        lappend lines "    # $text"
        foreach name $names {
            lappend lines "    \"[string map {\\ \\\\} $name]\","
        }
    }
    puts $handle "except = \["
    puts $handle [join $lines "\n"]
    puts $handle "\]"
    puts $handle "reason = \"the ECO replaces the fan-in cones of the changed registers and ports and removes the cells that only those cones read: [join $why {; }]\""
    close $handle
    puts "eco: wrote the frozen table with [llength [dict keys $groups]] groups of removed cells"
}

# Repair slew, setup and hold in both modes, changing only cells on failing paths
# Cells are neither moved nor rebuilt, so that the release placement and logic stay.
proc repair_eco {} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design -slew_margin $::slew_margin -cap_margin $::slew_margin
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    repair_timing -setup -few_cells -skip_cell_moves -skip_pin_swap -skip_last_gasp -skip_buffer_removal -match_cell_footprint
    repair_timing -hold -hold_margin $::hold_margin -skip_cell_moves -match_cell_footprint
    set_case_analysis 1 [get_ports {scan_en scan_mode}]
    repair_timing -hold -hold_margin $::hold_margin -skip_cell_moves -match_cell_footprint
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
