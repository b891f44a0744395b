# Blesbok-ITR shared constraints

# Clocks
create_clock -name clk_dsp -period $dsp_period [get_ports clk_dsp]
create_clock -name clk_fe -period $fe_period [get_ports clk_fe]
create_clock -name clk_fab -period $fab_period [get_ports clk_fab]

set_clock_uncertainty -setup 30 [get_clocks clk_dsp]
set_clock_uncertainty -setup 100 [get_clocks {clk_fe clk_fab}]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode
# Functional mode holds both test inputs low and shift mode holds both high, so the scan
# muxes, gate test enables, reset bypasses and SRAM enables are timed in one state only.
set_case_analysis $scan_value [get_ports scan_en]
set_case_analysis $scan_value [get_ports scan_mode]

# Port drive and load
# The timing views leave the driving cell out, because the model would count its delay into
# every arc and the SoC top adds its own driver.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their arcs get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# Clock domain crossings
# The three clocks are asynchronous. Every crossing goes through a synchronizer, a Gray
# pointer, a word that a synchronized pointer qualifies, or a four-phase handshake, so each
# is bounded to the faster clock's period from launch to capture and has no hold check.
set_max_delay -ignore_clock_latency $dsp_period -from [get_clocks clk_fe] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_dsp]

# ARMED, the read pointer and the reset catch into clk_fe, bounded like the other direction.
set_max_delay -ignore_clock_latency $dsp_period -from [get_clocks clk_dsp] -to [get_clocks clk_fe]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_fe]

# Commands, settings and the fabric reset into clk_dsp through the four-phase handshake.
set_max_delay -ignore_clock_latency $dsp_period -from [get_clocks clk_fab] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_dsp]

# Status words and the engine reset into clk_fab through the status handshake.
set_max_delay -ignore_clock_latency $dsp_period -from [get_clocks clk_dsp] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_fab]

# Reset inputs
# The resets are asynchronous at the pins and reach only the reset synchronizers and the
# other domains' catch flops, so each is bounded to its own clock's period with no hold check.
set_max_delay -ignore_clock_latency $fe_period -from [get_ports rst_fe_n]
set_false_path -hold -from [get_ports rst_fe_n]
set_max_delay -ignore_clock_latency $dsp_period -from [get_ports rst_dsp_n]
set_false_path -hold -from [get_ports rst_dsp_n]
set_max_delay -ignore_clock_latency $fab_period -from [get_ports rst_fab_n]
set_false_path -hold -from [get_ports rst_fab_n]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set dsp_ports [at_mean_arrival clk_dsp]
set fe_ports [at_mean_arrival clk_fe]
set fab_ports [at_mean_arrival clk_fab]
