# clk_dsp tree figures

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow settings.tcl]

# Limits at the slow corner, in ps
# The regional plan and its tolerance come from the layout settings.
set insertion_limit 350.0
set skew_limit 80.0
set gated_share_limit 0.85
set regions {capture u_cg_capture filters u_cg_filters detector u_cg_detector
             output u_cg_output control u_cg_control free u_cg_free}

# Check the input
if {![info exists ::env(CLOCK_DB)] || ![file exists $::env(CLOCK_DB)]} {
    puts "clock figures: no database (set CLOCK_DB to a post-CTS or routed .odb or .def)"
    exit 2
}

# Read the layout and the slow corner
# A DEF needs the layers and cells first. It serves a tool that cannot read the router's database.
puts "clock figures: reading $::env(CLOCK_DB)"
if {[file extension $::env(CLOCK_DB)] eq ".def"} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavor $flavors {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/fakeram_256x128.lef
    read_lef $platform_dir/lef/fakeregfile_64x64.lef
    read_def $::env(CLOCK_DB)
} else {
    read_db $::env(CLOCK_DB)
}
foreach lib_file [corner_libraries slow] {
    read_liberty $lib_file
}

# Constrain with the built tree and propagated clocks
set ::clock_tree_built 1
read_sdc [file join $root constraints func.sdc]
set_propagated_clock [all_clocks]

# Take the parasitics given, else extract a routed database, else estimate from placement
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    puts "clock figures: reading $::env(CLOCK_SPEF)"
    read_spef $::env(CLOCK_SPEF)
} elseif {$routed} {
    puts "clock figures: extracting the routed wires"
    extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules] -for_timing
} else {
    estimate_parasitics -placement
}

# Follow the clock nets from each gate output down to the sinks
# A buffer, inverter or further clock gate passes the clock on. Any other pin on a clock net is a sink.
# The database escapes brackets in names and the timer does not, so sinks are kept unescaped.
set block [ord::get_db_block]
proc is_pass_through {inst} {
    regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}
proc collect_sinks {net} {
    set sinks {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_pass_through $inst] && [[$iterm getMTerm] getName] in {A CLK}} {
                lappend pending [output_net $inst]
            } else {
                lappend sinks "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $sinks
}

# Assign every sink to its gate
set region_of [dict create]
dict for {region gate} $regions {
    set inst [$block findInst $gate.u_icg]
    if {$inst eq "NULL"} {
        puts "FAIL gate $gate.u_icg is not in the database"
        exit 1
    }
    foreach sink [collect_sinks [output_net $inst]] {
        dict set region_of $sink $region
    }
}

# Put the sinks that hang on the trunk itself, beside the gates, in a region of their own
foreach sink [collect_sinks [[$block findBTerm clk_dsp] getNet]] {
    if {![dict exists $region_of $sink]} { dict set region_of $sink trunk }
}

# Map the timer's register clock pins by name
# A register that the trace missed, or a traced pin that is no register clock, is an error.
set register_pins [dict create]
foreach pin [all_registers -clock_pins -clock clk_dsp] {
    dict set register_pins [get_full_name $pin] $pin
}
set untimed {}
set sinks_by_region [dict create]
set flops [dict create]
dict for {name region} $region_of {
    if {![dict exists $register_pins $name]} {
        lappend untimed $name
        continue
    }
    dict lappend sinks_by_region $region [dict get $register_pins $name]
    if {[string match */CLK $name]} { dict incr flops $region }
    dict unset register_pins $name
}
set unreached [dict keys $register_pins]

# Read the late rising arrival of each sink, keeping the latest and earliest pins
set latest_pin {}
set earliest_pin {}
proc arrivals {pins} {
    global untimed latest_pin earliest_pin
    set values {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || [string match *INF* $arrival]} {
            lappend untimed [get_full_name $pin]
            continue
        }
        lappend values $arrival
        if {![llength $latest_pin] || $arrival > [lindex $latest_pin 1]} {
            set latest_pin [list [get_full_name $pin] $arrival]
        }
        if {![llength $earliest_pin] || $arrival < [lindex $earliest_pin 1]} {
            set earliest_pin [list [get_full_name $pin] $arrival]
        }
    }
    return $values
}

# Judge one figure against its limit
set failed 0
proc judge {name ok detail} {
    global failed
    puts "[expr {$ok ? {PASS} : {FAIL}}] $name: $detail"
    if {!$ok} { incr failed }
}

# Judge each gate's enable setup with propagated clocks
# The free branch's enable is tied high and has no check.
puts ""
dict for {region gate} $regions {
    if {$region eq "free"} continue
    set slack [get_property [get_pins $gate.u_icg/ENA] slack_max]
    if {![string is double -strict $slack] || [string match *INF* $slack]} {
        judge "enable $gate" 0 "ENA is not timed"
    } else {
        judge "enable $gate" [expr {$slack >= 0}] [format "setup slack %.1f ps" $slack]
    }
}

# Judge the enable setup of every clock gate below the regional gates, and of the gates on the
# slower clocks
set regional_gates [lmap gate [dict values $regions] { string cat $gate .u_icg }]
set local_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $regional_gates} {
        lappend local_gates [string map {\\ {}} [$inst getName]]
    }
}
foreach gate [lsort $local_gates] {
    set slack [get_property [get_pins $gate/ENA] slack_max]
    if {![string is double -strict $slack] || [string match *INF* $slack]} {
        judge "enable $gate" 0 "ENA is not timed"
    } else {
        judge "enable $gate" [expr {$slack >= 0}] [format "setup slack %.1f ps" $slack]
    }
}

# Take insertion and skew with the 5% late derate
set late [dict create]
dict for {region pins} $sinks_by_region {
    dict set late $region [arrivals $pins]
}

set late_extremes [list $latest_pin $earliest_pin]

# Take the regional latencies without derate, the reading in which the plan is stated
unset_timing_derate
set nominal [dict create]
set nominal_pins [dict create]
dict for {region pins} $sinks_by_region {
    dict set nominal $region [arrivals $pins]
    set timed {}
    foreach pin $pins {
        if {[string is double -strict [get_property $pin arrival_max_rise]]} { lappend timed [get_full_name $pin] }
    }
    dict set nominal_pins $region $timed
}

# Judge every sink of each region, flop and macro clock pin alike, against the plan
# A region passes only when both its earliest and its latest sink lie within the tolerance.
puts ""
puts [format "%-10s %-14s %6s %9s %9s %9s %9s %9s  %s" region gate sinks "min" "mean" "max" "late max" "plan" result]
set rows $regions
if {[dict exists $late trunk]} { dict set rows trunk - }
set all_late {}
set outliers {}
dict for {region gate} $rows {
    if {![dict exists $nominal $region] || ![llength [dict get $nominal $region]]} {
        puts [format "%-10s %-14s %6d %9s %9s %9s %9s %9.0f  FAIL no timed sink" $region $gate 0 - - - - $region_plan]
        incr failed
        continue
    }
    set values [dict get $nominal $region]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set late_values [dict get $late $region]
    lappend all_late {*}$late_values
    set late_high [tcl::mathfunc::max {*}$late_values]
    set plan [format %.0f $region_plan]
    if {$region eq "trunk"} {
        set plan -
        set result "FAIL not behind a gate"
        incr failed
    } elseif {$low < $region_plan - $region_tolerance || $high > $region_plan + $region_tolerance} {
        set result [format "FAIL %+.1f to %+.1f ps off plan" [expr {$low - $region_plan}] [expr {$high - $region_plan}]]
        incr failed
        foreach name [dict get $nominal_pins $region] value $values {
            if {abs($value - $region_plan) > $region_tolerance} { lappend outliers [list $region $name $value] }
        }
    } else {
        set result PASS
    }
    puts [format "%-10s %-14s %6d %9.1f %9.1f %9.1f %9.1f %9s  %s" $region $gate [llength $values] \
        $low $mean $high $late_high $plan $result]
}
puts "(ps at the slow corner with propagated clocks, without derate; late max includes the 5% derate)"

# List the sinks off the plan, latest first
if {[llength $outliers]} {
    puts ""
    puts "[llength $outliers] sinks lie more than [format %.0f $region_tolerance] ps off the plan:"
    foreach outlier [lrange [lsort -real -decreasing -index 2 $outliers] 0 19] {
        lassign $outlier region name value
        puts [format "  %-10s %8.1f ps  %s" $region $value $name]
    }
}
puts ""

# Judge insertion, skew and coverage of the tree
if {[llength $all_late]} {
    set latest [tcl::mathfunc::max {*}$all_late]
    set earliest [tcl::mathfunc::min {*}$all_late]
    lassign $late_extremes latest_pin earliest_pin
    judge insertion [expr {$latest <= $insertion_limit}] \
        [format "%.1f ps at %s, limit %.0f ps" $latest [lindex $latest_pin 0] $insertion_limit]
    judge skew [expr {$latest - $earliest <= $skew_limit}] \
        [format "%.1f ps from %.1f ps at %s, limit %.0f ps" [expr {$latest - $earliest}] $earliest \
             [lindex $earliest_pin 0] $skew_limit]
}
judge timed_sinks [expr {[llength $untimed] == 0}] \
    "[llength $untimed] traced sinks without a clk_dsp arrival [lrange $untimed 0 2]"
judge traced_registers [expr {[llength $unreached] == 0}] \
    "[llength $unreached] clk_dsp registers off the traced tree [lrange $unreached 0 2]"

# Judge the gated share
set gated_flops 0
set all_flops 0
dict for {region count} $flops {
    incr all_flops $count
    if {$region ni {free trunk}} { incr gated_flops $count }
}
set share [expr {$all_flops ? double($gated_flops) / $all_flops : 0.0}]
judge gated_share [expr {$share >= $gated_share_limit}] \
    [format "%d of %d clk_dsp flops behind a regional gate (%.1f%%), limit %.0f%%" \
         $gated_flops $all_flops [expr {100 * $share}] [expr {100 * $gated_share_limit}]]

if {$failed} {
    puts "clock figures: $failed failed"
    exit 1
}
puts "clock figures: all passed"
exit 0
