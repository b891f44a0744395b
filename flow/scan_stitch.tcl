# Blesbok-ITR scan stitching

source [file join [file dirname [info script]] load.tcl]
open_stage 6_place_global

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock or data net back through buffers, inverters and clock gates
proc net_source {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach term [$net getBTerms] { return [list port [$term getName]] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return {} }
        set master [[$driver getMaster] getName]
        if {[regexp {^(ICG|BUF|INV|HB)} $master]} {
            set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
            set net [[$driver findITerm $input] getNet]
        } else {
            return [list inst $driver]
        }
    }
    return {}
}

# Sort the scan flops into clock domains
set domains [dict create clk_fe {} clk_fab {} clk_dsp {}]
set domain_of [dict create]
# Spare flops have every input tied and stay off the chains.
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    lassign [net_source [[$inst findITerm CLK] getNet]] kind port
    if {$kind ne "port" || ![dict exists $domains $port]} {
        error "scan flop [$inst getName] has no clock port behind it"
    }
    dict lappend domains $port $inst
    dict set domain_of $inst $port
}

# Mark the first stages of synchronizers, whose D cone reaches a flop of another domain
# The cone is searched a few gates deep, because a synchronous reset puts a gate ahead of D.
proc foreign_cone {net domain} {
    global domain_of
    set frontier [list $net]
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                if {[dict exists $domain_of $driver]} {
                    if {[dict get $domain_of $driver] ne $domain} { return 1 }
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [[$input getMTerm] getName] ne "CLK"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return 0
}

set first_stages [dict create]
dict for {inst domain} $domain_of {
    if {[foreign_cone [[$inst findITerm D] getNet] $domain]} {
        dict set first_stages $inst 1
    }
}
puts "scan: [dict size $first_stages] synchronizer first stages kept off the chain ends"

# Order flops in bands from north to south, alternating direction in each band
set band_height 10.0
proc serpentine {insts} {
    global dbu band_height
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {int(-$y / ($band_height * $dbu))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Split the domains into eight chains
set dsp_flops [serpentine [dict get $domains clk_dsp]]
set dsp_chains [expr {$scan_chains - 2}]
set per_chain [expr {int(ceil([llength $dsp_flops] / double($dsp_chains)))}]
set chains [list [serpentine [dict get $domains clk_fe]] [serpentine [dict get $domains clk_fab]]]
for {set chain 0} {$chain < $dsp_chains} {incr chain} {
    lappend chains [lrange $dsp_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
}

# Connect a port to a net, dropping the tie cell that held it
proc connect_port {name net} {
    global block
    set term [$block findBTerm $name]
    set old [$term getNet]
    if {$old ne "NULL"} {
        $term disconnect
        if {[llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
            foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $old
        }
    }
    $term connect $net
}

# Stitch each chain from scan_in through SI and QN to a buffer at scan_out
# A chain must not end on a synchronizer's first stage, so such a flop is moved off the end.
set record [open [file join $out_dir scan_chains.txt] w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lindex $chains $chain]
    for {set last [expr {[llength $flops] - 1}]} {[dict exists $first_stages [lindex $flops $last]]} {incr last -1} {}
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
    set in_port [format "scan_in\[%d\]" $chain]
    set in_net [[$block findBTerm $in_port] getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block $in_port]
        [$block findBTerm $in_port] connect $in_net
    }
    set previous $in_net
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan_out"]
            [$flop findITerm QN] connect $previous
        }
    }
    set out_buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] "scan_out_${chain}_buffer"]
    set out_net [odb::dbNet_create $block "scan_out_${chain}_buffered"]
    lassign [[lindex $flops end] getLocation] x y
    $out_buffer setLocation $x $y
    $out_buffer setPlacementStatus PLACED
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $out_net
    connect_port [format "scan_out\[%d\]" $chain] $out_net
    puts $record "chain $chain [dict get $domain_of [lindex $flops 0]] [llength $flops]"
    foreach flop $flops { puts $record [$flop getName] }
    puts "chain $chain on [dict get $domain_of [lindex $flops 0]]: [llength $flops] flops"
}
close $record

# Build a buffer tree on a test net by splitting its loads in halves by place
proc split_loads {loads} {
    if {[llength $loads] <= $::scan_fanout} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] [split_loads [lrange $sorted $half end]]
}
proc buffer_tree {net_name} {
    global block db
    set net [$block findNet $net_name]
    set buffer_master [$db findMaster $::scan_buffer]
    set level 0
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $iterm $x $y]
        }
        if {[llength $loads] <= $::scan_fanout} break
        set index 0
        foreach group [split_loads $loads] {
            set buffer [odb::dbInst_create $block $buffer_master "${net_name}_tree_${level}_$index"]
            set branch [odb::dbNet_create $block "${net_name}_tree_${level}_$index"]
            set xs [lmap load $group { lindex $load 1 }]
            set ys [lmap load $group { lindex $load 2 }]
            $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            $buffer setPlacementStatus PLACED
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm Y] connect $branch
            [$buffer findITerm A] connect $net
            incr index
        }
        puts "$net_name: level $level has $index buffers"
        incr level
    }
}
buffer_tree scan_en
buffer_tree scan_mode

# Buffer the scan inputs, which had no loads when the ports were buffered
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [format "scan_in\[%d\]" $chain]
    insert_buffer -buffer_cell $scan_buffer -net [get_nets -of_objects [get_ports $port]] \
        -buffer_name scan_in_${chain}_buffer -net_name scan_in_${chain}_buffered
}
global_connect

save_stage 7_scan_stitch
