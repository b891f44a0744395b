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

# Scan chains on their own clocks
set_input_delay {*}$fe_ports 0 [get_ports {scan_in[0]}]
set_output_delay {*}$fe_ports 0 [get_ports {scan_out[0]}]
set_input_delay {*}$fab_ports 0 [get_ports {scan_in[1]}]
set_output_delay {*}$fab_ports 0 [get_ports {scan_out[1]}]
set_input_delay {*}$dsp_ports 0 [get_ports {scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2]}]
set_output_delay {*}$dsp_ports 0 [get_ports {scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2]}]
