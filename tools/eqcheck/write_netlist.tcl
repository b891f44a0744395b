# Placed netlist for the equivalence job

read_db $::env(EQUIV_DB)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(EQUIV_NETLIST)
exit 0
