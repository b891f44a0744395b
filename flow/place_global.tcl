# Blesbok-ITR global placement

source [file join [file dirname [info script]] load.tcl]
open_stage 5_scan_replace

set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# Buffer every port so that the port registers see one known load
buffer_ports

# Place the cells round the fixed macros, driven by timing
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

save_stage 6_place_global
