# Tree builder limits

# Bound the skew and the slew at the register pins, and keep each regional gate single
# so that every region keeps exactly one gate under its own name.
set ::tree_options [list -max_skew $::clock_max_skew -max_sink_slew $::clock_sink_slew -no_gate_clones]
