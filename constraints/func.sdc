# Blesbok-ITR functional mode

set dsp_period 888
set fe_period 4000
set fab_period 3333
set scan_value 0
source [file join [file dirname [info script]] common.sdc]

# Sample bus
# clk_fe is forwarded with the samples, so their budget is taken at the clock pin.
set_input_delay -clock clk_fe -max 1800 [get_ports {fe_valid fe_sector_start fe_dropout fe_data[*]}]
set_input_delay -clock clk_fe -min 200 [get_ports {fe_valid fe_sector_start fe_dropout fe_data[*]}]

# LLR stream
set_input_delay {*}$dsp_ports -max 400 [get_ports llr_ready]
set_input_delay {*}$dsp_ports -min 0 [get_ports llr_ready]
set_output_delay {*}$dsp_ports -max 400 [get_ports {llr_valid llr_last llr_data[*]}]
set_output_delay {*}$dsp_ports -min 0 [get_ports {llr_valid llr_last llr_data[*]}]

# AHB-Lite and interrupt
set_input_delay {*}$fab_ports -max 1500 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fab_ports -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fab_ports -max 1500 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_output_delay {*}$fab_ports -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]

# Scan ports
# The chains carry no functional data, and the tester times them in shift mode only, so here
# their paths are bounded like asynchronous ports and kept free of hold checks.
set_max_delay -ignore_clock_latency $dsp_period -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay -ignore_clock_latency $dsp_period -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
