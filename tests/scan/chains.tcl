# Scan netlist and chain lengths

# Trace each chain in the database from scan_in to scan_out, then write the netlist
# for the shift simulation. Each chain is written as: index, flops, inversions.
set out_dir $::env(SCAN_OUT)
file mkdir $out_dir
puts "scan chains: reading $::env(SCAN_DB)"
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Find the next SI pin or the scan_out port below a net, through buffers and inverters
proc next_stage {net port} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net inversions
        if {$net eq "NULL"} continue
        foreach term [$net getBTerms] {
            if {[$term getName] eq $port} { lappend found [list port $term $inversions] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend pending [list [output_net $inst] $inversions]
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                lappend pending [list [output_net $inst] [expr {$inversions + 1}]]
            }
        }
    }
    return $found
}

# Follow each chain and count its flops and inversions
set record [open [file join $out_dir chains.txt] w]
set failed 0
for {set chain 0} {$chain < 8} {incr chain} {
    set port [format "scan_out\[%d\]" $chain]
    set net [[$block findBTerm [format "scan_in\[%d\]" $chain]] getNet]
    set flops 0
    set inversions 0
    set seen [dict create]
    while 1 {
        set found [next_stage $net $port]
        if {[llength $found] != 1} {
            puts "FAIL chain $chain: [llength $found] next stages after $flops flops"
            incr failed
            break
        }
        lassign [lindex $found 0] kind object extra
        incr inversions $extra
        if {$kind eq "port"} break
        if {[dict exists $seen [$object getName]]} {
            puts "FAIL chain $chain: loops back to [$object getName]"
            incr failed
            break
        }
        dict set seen [$object getName] 1
        incr flops
        incr inversions
        set net [[$object findITerm QN] getNet]
    }
    puts $record "$chain $flops $inversions"
    puts "chain $chain: $flops flops, $inversions inversions"
}
close $record

# Write the netlist without taps, fill and decap
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach cell [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} { lappend physical_only [$cell getName] }
    }
}
write_verilog -remove_cells $physical_only [file join $out_dir netlist.v]
puts "scan chains: wrote [file join $out_dir netlist.v]"
exit [expr {$failed ? 1 : 0}]
