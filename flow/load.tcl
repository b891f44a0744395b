# Blesbok-ITR design loading

set flow_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_root flow settings.tcl]

# Take a release's own settings over the flow's
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
set out_dir [file normalize [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]]
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set flow_mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]

# Read the layers, cells and macros
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef

# Read the slow and fast corners, or only those that FLOW_CORNERS names
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow fast"}]
define_corners {*}$corners
foreach corner $corners {
    foreach lib_file [corner_libraries $corner] {
        read_liberty -corner $corner $lib_file
    }
}

# Open a stage's database, or the netlist for the first stage
proc open_stage {name} {
    global out_dir flow_root
    if {$name eq "synth"} {
        read_verilog $::env(SYNTH_NETLIST)
        link_design blesbok_itr
    } else {
        read_db [file join $out_dir $name.odb]
    }
    read_sdc [file join $flow_root constraints $::flow_mode.sdc]
    source $::platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance $::m8_resistance
    set_layer_rc -layer M9 -resistance $::m9_resistance
    set_dont_use $::dont_use
}

# Run the hook of this name if the tool layer gives one
proc run_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists [file join $::env(FLOW_HOOKS) $name.tcl]]} {
        source [file join $::env(FLOW_HOOKS) $name.tcl]
    }
}

# Print the cell count and area for the run table, and the worst slacks once placed
proc stage_summary {name {timing 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set line [format "stage summary %s: %d cells, %.0f um2" $name $cells $area]
    if {$timing} {
        foreach corner $::corners {
            append line [format ", %s setup %.1f ps (total %.1f) hold %.1f ps" $corner \
                [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
                [sta::worst_slack -min -corner $corner]]
        }
    }
    puts $line
}

# Write a stage's database and DEF after its hook
proc save_stage {name {timing 0}} {
    global out_dir
    run_hook $name
    write_db [file join $out_dir $name.odb]
    write_def [file join $out_dir $name.def]
    stage_summary $name $timing
}

# Find the SRAM clock pins and the nets on them
proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isBlock] && [[$inst getMaster] getName] eq $::sram_master} {
            lappend pins [$inst findITerm clk]
        }
    }
    return $pins
}
proc sram_clock_nets {} {
    lmap iterm [sram_clock_pins] { [$iterm getNet] getName }
}

# Collect the register and macro clock pins below a clock net, through buffers, inverters and,
# unless told otherwise, the clock gates inside a region
proc clock_sinks {net {through_gates 1}} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] && !$through_gates} continue
        if {[regexp {^(BUF|INV|HB)} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[clock_sinks [$output getNet] $through_gates]
                }
            }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Find the driver of a net, or an empty string
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# List the clock gates that hang below a regional gate, each with its region
proc local_clock_gates {} {
    set block [ord::get_db_block]
    set gates {}
    foreach region $::clock_gates {
        set pending [list [[[$block findInst $region.u_icg] findITerm GCLK] getNet]]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match ICG* $master]} {
                    lappend gates $inst $region
                } elseif {![regexp {^(BUF|INV|HB)} $master]} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
    }
    return $gates
}

# Average the late arrival of the pins below a clock gate inside a region
proc local_gate_latency {gate} {
    set latencies {}
    foreach iterm [clock_sinks [[$gate findITerm GCLK] getNet]] {
        lappend latencies [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
    expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}
}

# Average the late arrival of a region's registers that hang on no gate inside it
proc region_free_latency {region} {
    set block [ord::get_db_block]
    set latencies {}
    foreach iterm [clock_sinks [[[$block findInst $region.u_icg] findITerm GCLK] getNet] 0] {
        set inst [$iterm getInst]
        if {[$inst isBlock]} continue
        lappend latencies [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
    expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}
}

# Hang each clock gate inside a region where the pins below it meet the plan
# The tree builder takes such a gate for a register, so the pins below it come out a gate and a
# subtree late. A late gate's clock pin moves one buffer up its region's tree in each round, but
# never onto the regional gate's own output, whose single root buffer the trim needs. A buffer
# left without a load is removed. Early gates are left to the delay buffers that follow.
proc hang_local_gates {rounds} {
    set moves 0
    for {set round 0} {$round < $rounds} {incr round} {
        set moved 0
        foreach {gate region} [local_clock_gates] {
            set offset [expr {[local_gate_latency $gate] - [region_free_latency $region]}]
            if {$offset <= $::local_gate_step / 2} continue
            set clock_pin [$gate findITerm CLK]
            set net [$clock_pin getNet]
            set driver [net_driver $net]
            if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
            set parent [[$driver findITerm A] getNet]
            set parent_driver [net_driver $parent]
            if {$parent_driver eq "" || [string match ICG* [[$parent_driver getMaster] getName]]} continue
            $clock_pin disconnect
            $clock_pin connect $parent
            while {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
                set loads 0
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} { incr loads }
                }
                if {$loads} break
                set input [[$driver findITerm A] getNet]
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $net
                set net $input
                set driver [net_driver $net]
            }
            incr moved
        }
        estimate_parasitics -placement
        puts "local clock gates, round $round: $moved moved one level up"
        incr moves $moved
        if {!$moved} break
    }
    foreach {gate region} [local_clock_gates] {
        puts [format "local clock gate %s in %s: pins below at %.1f ps against %.1f ps" [$gate getName] $region \
            [local_gate_latency $gate] [region_free_latency $region]]
    }
    return $moves
}

# Delay each early clock gate inside a region to the mean of its region's other registers
# Bank gates are left out, since the delay buffers ahead of their SRAM drivers serve them. A gate
# gets buffers ahead of its clock pin while it is early by more than half a step, and the buffer
# nearest the gate then takes the drive and flavor that leaves its pins nearest that mean.
# Returns the number of buffers added or changed; the caller legalizes them.
proc balance_local_gates {rounds} {
    set changed 0
    foreach {gate region} [local_clock_gates] {
        if {[string match *u_bank_gate* [$gate getName]]} continue
        set target [region_free_latency $region]
        set name [string map {.u_icg {}} [$gate getName]]
        for {set round 0} {$round < $rounds} {incr round} {
            if {$target - [local_gate_latency $gate] < $::local_gate_step / 2} break
            set delay [insert_buffer -buffer_cell $::sram_delay_buffer -load_pins [get_pins [$gate getName]/CLK] \
                -buffer_name ${name}_clock_delay -net_name ${name}_clock_delayed]
            set_dont_touch $delay
            incr changed
        }
        set delay [net_driver [[$gate findITerm CLK] getNet]]
        if {$delay ne "" && [string match *_clock_delay* [$delay getName]]} {
            set cell [get_cells [$delay getName]]
            incr changed [choose_master $cell $::sram_delay_masters $target [list local_gate_latency $gate]]
            set_dont_touch $cell
        }
        puts [format "local clock gate %s: pins below at %.1f ps against %.1f ps" [$gate getName] \
            [local_gate_latency $gate] $target]
    }
    return $changed
}

# Count the gates inside the regions whose pins lie further than the tolerance from the mean of
# their region's other registers
proc local_gate_offsets {tolerance} {
    set count 0
    foreach {gate region} [local_clock_gates] {
        if {[string match *u_bank_gate* [$gate getName]]} continue
        if {abs([local_gate_latency $gate] - [region_free_latency $region]) > $tolerance} { incr count }
    }
    return $count
}

# Average the late arrival of the registers behind a regional gate
proc region_register_latency {gate} {
    set block [ord::get_db_block]
    set latencies {}
    foreach iterm [clock_sinks [[[$block findInst $gate.u_icg] findITerm GCLK] getNet]] {
        set inst [$iterm getInst]
        if {[$inst isBlock]} continue
        lappend latencies [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
    expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}
}

# Count the regions whose register mean lies further than the tolerance from the plan
# Late arrivals carry the constraints' clock derate, so the plan is scaled by it.
proc region_latency_offsets {tolerance} {
    set count 0
    foreach gate $::clock_gates {
        set offset [expr {[region_register_latency $gate] / $::clock_late_derate - $::region_plan}]
        puts [format "clock region %s: register mean %+.1f ps off the plan" $gate $offset]
        if {abs($offset) > $tolerance} { incr count }
    }
    return $count
}

# Give a cell the master of the list that leaves the measured figure nearest its target
# The measure is a script evaluated in the caller. A master must beat the one before by half a
# picosecond to be taken. Returns 1 when the master changed.
proc choose_master {cell masters target measure} {
    set original [get_property $cell ref_name]
    set best $original
    set best_error [expr {abs([uplevel 1 $measure] - $target)}]
    unset_dont_touch $cell
    foreach master $masters {
        replace_cell $cell $master
        set error [expr {abs([uplevel 1 $measure] - $target)}]
        if {$error < $best_error - 0.5} {
            set best $master
            set best_error $error
        }
    }
    replace_cell $cell $best
    expr {$best ne $original}
}

# Bring each region's register mean to the plan by the drive and flavor of its root buffer
# The tree builder sets no latency target, and its regions come out up to 15 ps apart. The
# buffer that each gate drives takes the master that leaves the region's mean nearest the
# plan. Returns the number of buffers changed; the caller legalizes them.
proc trim_region_latencies {} {
    set block [ord::get_db_block]
    set target [expr {$::region_plan * $::clock_late_derate}]
    set changed 0
    foreach gate $::clock_gates {
        set roots {}
        foreach iterm [[[[$block findInst $gate.u_icg] findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                lappend roots [$iterm getInst]
            }
        }
        if {[llength $roots] != 1} {
            puts "clock region $gate: no single root buffer, left as built"
            continue
        }
        set cell [get_cells [[lindex $roots 0] getName]]
        incr changed [choose_master $cell $::region_trim_masters $target {region_register_latency $gate}]
        puts [format "clock region %s: root %s, register mean %.1f ps against %.1f ps" $gate \
            [get_property $cell ref_name] [region_register_latency $gate] $target]
    }
    return $changed
}

# Find the delay buffers ahead of an SRAM's clock driver, nearest the driver first
proc sram_delay_buffers {macro} {
    set block [ord::get_db_block]
    set driver [[[$block findInst $macro] findITerm clk] getNet]
    set buffers {}
    while {1} {
        set source ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
        }
        if {$source eq ""} break
        if {[string match *_clock_delay* [$source getName]]} { lappend buffers $source }
        if {![regexp {^BUF} [[$source getMaster] getName]]} break
        set driver [[$source findITerm A] getNet]
    }
    return $buffers
}

# Pair each SRAM with the mean latency of the registers behind its regional gate
proc sram_clock_targets {} {
    set block [ord::get_db_block]
    set targets {}
    foreach gate $::clock_gates {
        set macros {}
        foreach iterm [clock_sinks [[[$block findInst $gate.u_icg] findITerm GCLK] getNet]] {
            set inst [$iterm getInst]
            if {[$inst isBlock] && [[$inst getMaster] getName] eq $::sram_master} { lappend macros [$inst getName] }
        }
        if {![llength $macros]} continue
        set mean [region_register_latency $gate]
        foreach macro $macros { lappend targets $macro $mean }
    }
    return $targets
}

# Count the SRAM clock pins further than the tolerance from their target
proc balance_sram_offsets {tolerance} {
    set count 0
    foreach {macro target} [sram_clock_targets] {
        if {abs([get_property [get_pins $macro/clk] arrival_max_rise] - $target) > $tolerance} { incr count }
    }
    return $count
}

# Bring each SRAM clock pin to the mean latency of its region's registers
# A delay buffer moves its macro by about 30 ps, too coarse for the regional plan, so each one
# takes the drive and threshold flavor that leaves its macro nearest that mean. Returns the
# number of buffers changed; the caller legalizes them.
proc balance_sram_clocks {} {
    set changed 0
    foreach {macro target} [sram_clock_targets] {
        set pin [get_pins $macro/clk]
        foreach delay [sram_delay_buffers $macro] {
            set cell [get_cells [$delay getName]]
            incr changed [choose_master $cell $::sram_delay_masters $target {get_property $pin arrival_max_rise}]
            set_dont_touch $cell
        }
        puts [format "SRAM clock %s: %.1f ps against the register mean %.1f ps" $macro \
            [get_property $pin arrival_max_rise] $target]
    }
    puts "SRAM clocks: $changed delay buffers changed"
    return $changed
}

# Report the latency and slew of each clk_dsp region at the slow corner, and write them per pin
proc report_clock_regions {file_name} {
    set block [ord::get_db_block]
    set record [open $file_name w]
    puts $record "region\tpin\tlatency_ps\tslew_ps"
    set all {}
    foreach gate $::clock_gates {
        set inst [$block findInst $gate.u_icg]
        set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
        set latencies {}
        set slews {}
        foreach iterm $sinks {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set latency [get_property $pin arrival_max_rise]
            set slew [get_property $pin slew_max]
            if {$latency eq "" || $latency eq "INF" || $latency eq "-INF"} {
                puts "no clock arrival at [get_full_name $pin]"
                continue
            }
            lappend latencies $latency
            lappend slews $slew
            puts $record [format "%s\t%s\t%.1f\t%.1f" $gate [get_full_name $pin] $latency $slew]
        }
        lappend all {*}$latencies
        if {$latencies eq ""} {
            puts "$gate: no clocked pins"
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        puts [format "clock region %-13s %5d pins, latency %.1f to %.1f ps, mean %.1f ps, slew up to %.1f ps" \
            $gate [llength $latencies] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
            $mean [tcl::mathfunc::max {*}$slews]]
    }
    close $record
    puts [format "clock clk_dsp %d pins, insertion %.1f to %.1f ps, skew %.1f ps" [llength $all] \
        [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
        [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}

# Route SRAM clock nets globally again, with M7 kept out of the strip between the drivers and
# the array
proc reroute_sram_clocks {nets} {
    set block [ord::get_db_block]
    set array_west [[$block getCoreArea] xMax]
    set south [[$block getCoreArea] yMax]
    set north 0
    foreach iterm [sram_clock_pins] {
        set box [[$iterm getInst] getBBox]
        set array_west [expr {min($array_west, [$box xMin])}]
        set south [expr {min($south, [$box yMin])}]
        set north [expr {max($north, [$box yMax])}]
    }
    set driver_west 0
    foreach iterm [sram_clock_pins] {
        set driver [net_driver [$iterm getNet]]
        if {$driver ne ""} { set driver_west [expr {max($driver_west, [[$driver getBBox] xMin])}] }
    }
    set keepout [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M7] $driver_west $south $array_west $north]
    global_route -start_incremental
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![[$iterm getInst] isBlock]} continue
            $net setDoNotTouch 0
            $iterm disconnect
            $iterm connect $net
            $net setDoNotTouch 1
        }
        puts "SRAM clock net [$net getName] routed globally again"
    }
    global_route -end_incremental
    odb::dbObstruction_destroy $keepout
}

# Route in detail, and go on from the wires left while any violation remains
# The router stops after a fixed number of rounds, and a further call starts from its wires.
# A violation that survives a call has its nets' wires removed before the next, so that they
# are routed again from their guides rather than from the wires that hold the conflict. Where
# two SRAM clock wires meet, the global router had taken a wire up on M7 in the strip between
# the drivers and the array, and then east past another macro's pin on M6. Every SRAM clock net
# is then routed globally again with M7 kept out of that strip, so that the wires climb over the
# macros instead, and the next call routes the whole design afresh, since rerouting the two nets
# among the wires already drawn met the same conflict.
proc route_until_clean {report} {
    set block [ord::get_db_block]
    for {set call 1} {$call <= 3} {incr call} {
        detailed_route -output_drc $report -verbose 1
        set violations 0
        set nets {}
        if {[file exists $report]} {
            set handle [open $report]
            foreach line [split [read $handle] "\n"] {
                if {[string match "violation type*" $line]} { incr violations }
                foreach {match name} [regexp -all -inline {net:(\S+)} $line] { lappend nets $name }
            }
            close $handle
        }
        puts "detailed route call $call: $violations violations"
        if {!$violations} return
        set sram_nets [lmap iterm [sram_clock_pins] { [$iterm getNet] getName }]
        set reroute {}
        foreach name [lsort -unique $nets] {
            set net [$block findNet $name]
            if {$net eq "NULL"} continue
            if {$name in $sram_nets} { lappend reroute $net }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                puts "detailed route call $call: wires of $name removed"
            }
        }
        if {[llength $reroute]} {
            foreach net [$block getNets] {
                if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            }
            reroute_sram_clocks [lmap iterm [sram_clock_pins] { $iterm getNet }]
        }
    }
    error "detailed route: $violations violations left after three calls"
}

# Repair setup, then hold in functional and in shift mode
proc repair_both_modes {} {
    repair_timing -setup
    repair_timing -hold -hold_margin $::hold_margin
    set_case_analysis 1 [get_ports {scan_en scan_mode}]
    repair_timing -hold -hold_margin $::hold_margin
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
