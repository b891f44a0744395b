# Placed netlist for the equivalence job

read_db $::env(EQUIV_DB)

# Leave out taps, fill and decap
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach cell [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} { lappend physical_only [$cell getName] }
    }
}
write_verilog -remove_cells $physical_only $::env(EQUIV_NETLIST)
exit 0
