# Preamble estimator alone, for its size

# The unit runs on the capture region's clk_dsp; its ports face registers of the same clock
create_clock -name clk_dsp -period 888 [get_ports clk]
set_clock_uncertainty 30 [get_clocks clk_dsp]
set_input_delay -clock clk_dsp 100 [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay -clock clk_dsp 100 [all_outputs]
