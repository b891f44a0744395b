# Timing model against the routed block

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
source [file join $root flow settings.tcl]
set views_dir [file normalize [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : [file join $root build views]}]]
set corners {slow fast}

# Conditions of the comparison, in ps and fF
# The slew lies between the model's table points, so that its interpolation is part of what
# is compared. The load is the one that the constraints put on every output.
set input_slew 30
set output_load 5
set periods {clk_dsp 888 clk_fe 4000 clk_fab 3333}

# Tolerance
# The model stores each arc as a table over slew and load, which the timer interpolates
# linearly where the block's delays curve, and its clock-to-output arcs take the derate as one
# factor over the whole path. Each is worth a picosecond or so, so 3 ps is allowed, or 1% of
# the block's figure on the long arcs. That stays well inside the 8 ps hold and 30 ps setup
# uncertainty of clk_dsp.
set tolerance_ps 3.0
set tolerance_share 0.01

# Values of scan_en and scan_mode in each mode
# The timer passes no rising edge through a clock gate whose test enable is held high, which
# would leave every gated register unclocked in shift mode. Shift mode is therefore timed with
# scan_en low. The scan inputs are checked at the flops' scan pins and the scan outputs come
# straight from the last flops, so their paths do not depend on scan_en.
set case_values {func {0 0} shift {0 1}}

# Port groups: name, mode, arcs, then clock, inputs and outputs for each clock of the group
# The functional constraints have no hold check on the resets and scan inputs, so the model
# has no hold arc on them.
set groups {
    sample func  {setup hold} {clk_fe {fe_*} {}}
    llr    func  {setup hold output_late output_early} {clk_dsp {llr_*} {llr_*}}
    ahb    func  {setup hold output_late output_early} {clk_fab {ahb_*} {ahb_* irq}}
    reset  func  {setup} {clk_fe rst_fe_n {} clk_dsp rst_dsp_n {} clk_fab rst_fab_n {}}
    scan   shift {setup output_late output_early}
                 {clk_fe {scan_in[0]} {scan_out[0]} clk_fab {scan_in[1]} {scan_out[1]}
                  clk_dsp {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
                          {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}}
}

# Read the block at one corner: the kit's libraries, the routed netlist and its parasitics
proc read_block {corner} {
    global views_dir
    foreach lib_file [corner_libraries $corner] {
        read_liberty $lib_file
    }
    read_verilog [file join $views_dir blesbok_itr.v]
    link_design blesbok_itr
    read_spef [file join $views_dir blesbok_itr_$corner.spef]
}

# Read the timing model of one corner as the only cell of a small top
proc read_model {corner} {
    global views_dir
    read_liberty [file join $views_dir blesbok_itr_$corner.lib]
    set widths {}
    set directions {}
    foreach pin [get_lib_pins blesbok_itr/*] {
        set name [get_full_name $pin]
        set direction [get_property $pin direction]
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
            dict lappend widths $base $bit
        } elseif {$direction in {input output}} {
            dict set directions $name $direction
        }
    }
    set declarations {}
    dict for {name direction} $directions {
        if {[dict exists $widths $name]} {
            set bits [dict get $widths $name]
            lappend declarations "  $direction \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $name;"
        } else {
            lappend declarations "  $direction $name;"
        }
    }
    set channel [file tempfile wrapper .v]
    puts $channel "module blesbok_itr_model ([join [dict keys $directions] {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  blesbok_itr u_block ([join [lmap name [dict keys $directions] {string cat .$name ($name)}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    file delete $wrapper
    link_design blesbok_itr_model
}

# Constrain either side alike, with every port timed against its clock's edge at the pin
proc constrain {side} {
    global periods input_slew output_load groups
    dict for {clock period} $periods {
        create_clock -name $clock -period $period [get_ports $clock]
    }
    set_propagated_clock [all_clocks]
    set_input_transition $input_slew [all_inputs]
    set_load $output_load [all_outputs]

    # Derate as the SoC top does, and the block's SRAMs as the block does
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
    if {$side eq "block"} {
        set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
        set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
    }

    foreach {group mode arcs entries} $groups {
        foreach {clock inputs outputs} $entries {
            set input_ports [get_ports -quiet -filter "direction == input" $inputs]
            set output_ports [get_ports -quiet -filter "direction == output" $outputs]
            if {[llength $input_ports]} { set_input_delay 0 -clock $clock $input_ports }
            if {[llength $output_ports]} { set_output_delay 0 -clock $clock $output_ports }
        }
    }
}

# Take the worst value of one arc over a group's ports
# Setup and hold are the margins that the ports need against the clock pin, and the output
# arcs are the latest and earliest arrivals at the pins.
proc measure_arc {arc entries} {
    global periods
    set worst ""
    foreach {clock inputs outputs} $entries {
        set period [dict get $periods $clock]
        if {$arc in {setup hold}} {
            set ports [get_ports -quiet -filter "direction == input" $inputs]
        } else {
            set ports [get_ports -quiet -filter "direction == output" $outputs]
        }

        # Skip a clock without such ports, because an empty list would select every path
        if {![llength $ports]} continue
        switch $arc {
            setup { set paths [find_timing_paths -from $ports -to [get_clocks $clock] -path_delay max] }
            hold { set paths [find_timing_paths -from $ports -to [get_clocks $clock] -path_delay min] }
            output_late { set paths [find_timing_paths -from [get_clocks $clock] -to $ports -path_delay max] }
            output_early { set paths [find_timing_paths -from [get_clocks $clock] -to $ports -path_delay min] }
        }
        foreach path $paths {
            set slack [get_property $path slack]
            switch $arc {
                setup - output_late { set value [expr {$period - $slack}] }
                hold { set value [expr {-$slack}] }
                output_early { set value $slack }
            }
            if {$worst eq "" || ($arc eq "output_early" ? $value < $worst : $value > $worst)} {
                set worst $value
            }
        }
    }
    return $worst
}

# Take the earliest and latest clk_dsp arrival at the registers without derate
# The model carries the insertion as clock tree arcs on its clock pin, without derate, and
# the timer reports them as the pin's internal latency.
proc measure_insertion {} {
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    unset_timing_derate
    with_output_to_variable text { report_clock_latency -clocks clk_dsp -include_internal_latency -digits 3 }
    set rise [string range $text [string first "rise -> rise" $text] [string first "fall -> fall" $text]]
    if {![regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$} $rise -> early late]} {
        return {"" ""}
    }
    return [list $early $late]
}

# Measure one side at one corner in a session of its own and print the figures
if {[info exists ::env(ABSTRACT_SIDE)]} {
    set side $::env(ABSTRACT_SIDE)
    set corner $::env(ABSTRACT_CORNER)
    if {$side eq "model"} {
        read_model $corner
    } else {
        read_block $corner
    }
    constrain $side
    foreach {group mode arcs entries} $groups {
        lassign [dict get $case_values $mode] scan_en scan_mode
        set_case_analysis $scan_en [get_ports scan_en]
        set_case_analysis $scan_mode [get_ports scan_mode]
        foreach arc $arcs {
            puts "figure $group $arc [measure_arc $arc $entries]"
        }
    }
    lassign [measure_insertion] early late
    puts "figure clk_dsp insertion_early $early"
    puts "figure clk_dsp insertion_late $late"
    exit 0
}

# Start one side in a new session of this tool
proc start_side {side corner} {
    set ::env(ABSTRACT_SIDE) $side
    set ::env(ABSTRACT_CORNER) $corner
    set channel [open |[list [info nameofexecutable] -exit $::script 2>@1] r]
    unset ::env(ABSTRACT_SIDE) ::env(ABSTRACT_CORNER)
    return $channel
}

# Collect the figures of a session, or report its end when it failed
proc finish_side {channel side corner} {
    set output [read $channel]
    if {[catch {close $channel}]} {
        puts "abstract check: the $side session at the $corner corner failed:"
        puts [join [lrange [split [string trimright $output] \n] end-9 end] \n]
    }
    set figures {}
    foreach line [split $output \n] {
        if {[regexp {^figure (\S+) (\S+) ?(\S*)$} $line -> group arc value]} {
            dict set figures $group $arc $value
        }
    }
    return $figures
}

puts "abstract check: $views_dir"
puts [format "abstract check: input slew %s ps, output load %s fF, tolerance %.0f%% or %.1f ps" \
    $input_slew $output_load [expr {100 * $tolerance_share}] $tolerance_ps]
set failed 0

# Start the model and block sessions of every corner that has its files
set sessions {}
foreach corner $corners {
    set missing {}
    foreach name [list blesbok_itr.v blesbok_itr_$corner.lib blesbok_itr_$corner.spef] {
        if {![file exists [file join $views_dir $name]]} { lappend missing $name }
    }
    if {[llength $missing]} {
        puts "FAIL $corner: missing [join $missing {, }]"
        incr failed
        continue
    }
    puts "abstract check: reading the $corner model and the routed block at the $corner corner"
    foreach side {model block} {
        dict set sessions $corner $side [start_side $side $corner]
    }
}

# Judge the model against the block, arc by arc
set checks {}
foreach {group mode arcs entries} $groups {
    foreach arc $arcs { lappend checks $group $arc }
}
lappend checks clk_dsp insertion_early clk_dsp insertion_late
set rows {}
dict for {corner channels} $sessions {
    set model [finish_side [dict get $channels model] model $corner]
    set block [finish_side [dict get $channels block] block $corner]
    foreach {group arc} $checks {
        set values {}
        foreach figures [list $model $block] {
            set value [expr {[dict exists $figures $group $arc] ? [dict get $figures $group $arc] : ""}]
            lappend values [expr {[string is double -strict $value] ? $value : ""}]
        }
        lassign $values model_value block_value
        if {$model_value eq "" || $block_value eq ""} {
            lappend rows [list $corner $group $arc \
                [expr {$model_value eq "" ? "none" : [format %.1f $model_value]}] \
                [expr {$block_value eq "" ? "none" : [format %.1f $block_value]}] - "FAIL not read"]
            incr failed
            continue
        }
        set difference [expr {$model_value - $block_value}]
        set allowed [expr {max($tolerance_ps, $tolerance_share * abs($block_value))}]
        set result [expr {abs($difference) <= $allowed ? "PASS" : "FAIL"}]
        if {$result eq "FAIL"} { incr failed }
        lappend rows [list $corner $group $arc [format %.1f $model_value] [format %.1f $block_value] \
            [format %+.1f $difference] [format "%s (%.1f)" $result $allowed]]
    }
}

# Print the table
puts ""
puts [format "%-6s %-8s %-16s %9s %9s %8s  %s" corner group arc "model ps" "block ps" "diff" "result (allowed ps)"]
foreach row $rows {
    puts [format "%-6s %-8s %-16s %9s %9s %8s  %s" {*}$row]
}
puts ""
if {$failed} {
    puts "abstract check: $failed failed"
    exit 1
}
puts "abstract check: all passed"
exit 0
