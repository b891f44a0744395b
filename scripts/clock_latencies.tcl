# Clock latency table of the trunk plan

set root [file normalize [file join [file dirname [info script]] ..]]

# Check the inputs
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
if {$corner ni {slow fast}} {
    puts "clock latencies: CLOCK_CORNER must be slow or fast, not $corner"
    exit 2
}
foreach name {CLOCK_DB CLOCK_SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "clock latencies: set $name to the routed database and this corner's parasitics"
        exit 2
    }
}

# Read the layout, this corner's cells and its parasitics
set ::env(FLOW_CORNERS) $corner
source [file join $root flow load.tcl]
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc [file join $root constraints func.sdc]
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)
unset_timing_derate

# Summarize the latest rising arrival over a list of pins
proc latency_row {label pins} {
    set values {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            puts "clock latencies: no arrival at [get_full_name $pin]"
            exit 1
        }
        lappend values $arrival
    }
    if {![llength $values]} {
        puts "clock latencies: no pins for $label"
        exit 1
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-34s %6d %8.1f %8.1f %8.1f" $label [llength $values] \
        [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# Find the timer's pin of a database pin
# The database escapes brackets in names and the timer does not.
set block [ord::get_db_block]
proc timer_pin {iterm} {
    get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

puts "clock latencies at the $corner corner, without derate, in ps"
puts [format "%-34s %6s %8s %8s %8s" point pins min mean max]

set gates {capture u_cg_capture filters u_cg_filters detector u_cg_detector output u_cg_output
           control u_cg_control ungated u_cg_free}
# Each gate's clock pin, then the region's registers and SRAM clock pins
dict for {region gate} $gates {
    latency_row "clk_dsp $region gate clock pin" [get_pins $gate.u_icg/CLK]
    set flops {}
    set macros {}
    foreach iterm [clock_sinks [[[$block findInst $gate.u_icg] findITerm GCLK] getNet]] {
        if {[[$iterm getInst] isBlock]} {
            lappend macros [timer_pin $iterm]
        } else {
            lappend flops [timer_pin $iterm]
        }
    }
    latency_row "clk_dsp $region registers" $flops
    if {[llength $macros]} { latency_row "clk_dsp $region SRAM clock pins" $macros }
}

# The registers behind the LLR stream ports, against which the decoder's tree balances
set llr_registers [get_fanin -to [get_ports {llr_valid llr_last llr_data[*]}] -startpoints_only -only_cells]
set llr_registers [concat $llr_registers [get_fanout -from [get_ports llr_ready] -endpoints_only -only_cells]]
# A clock gate whose enable llr_ready drives stands ahead of its registers, so it gets a row of its own
set llr_pins {}
set llr_gate_pins {}
foreach cell [lsort -unique $llr_registers] {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {![llength $pin]} continue
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend llr_gate_pins $pin
    } else {
        lappend llr_pins $pin
    }
}
latency_row "clk_dsp LLR port registers" $llr_pins
if {[llength $llr_gate_pins]} {
    latency_row "clk_dsp LLR ready gate clock pins" $llr_gate_pins
}

# The two slower clocks, each over all its register and macro clock pins
foreach clock {clk_fe clk_fab} {
    set pins [all_registers -clock_pins -clock $clock]
    latency_row "$clock registers and macros" $pins
}
exit 0
