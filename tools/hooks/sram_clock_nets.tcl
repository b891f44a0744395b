# SRAM clock wires

# Keep the long runs to the SRAM clock pins on M6 and M7 above the macros
set_net_routing -layers M6-M7 [get_nets [sram_clock_nets]]
