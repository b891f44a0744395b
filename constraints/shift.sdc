# Blesbok-ITR scan shift mode

set dsp_period 10000
set fe_period 10000
set fab_period 10000
set scan_value 1
source [file join [file dirname [info script]] common.sdc]

# Chain 0 and the sample bus on clk_fe
set_input_delay {*}$fe_ports -max 3000 [get_ports {scan_in[0] fe_valid fe_sector_start fe_dropout fe_data[*]}]
set_input_delay {*}$fe_ports -min 0 [get_ports {scan_in[0] fe_valid fe_sector_start fe_dropout fe_data[*]}]
set_output_delay {*}$fe_ports -max 3000 [get_ports {scan_out[0]}]
set_output_delay {*}$fe_ports -min 0 [get_ports {scan_out[0]}]

# Chain 1, AHB-Lite and interrupt on clk_fab
set_input_delay {*}$fab_ports -max 3000 [get_ports {scan_in[1] ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fab_ports -min 0 [get_ports {scan_in[1] ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fab_ports -max 3000 [get_ports {scan_out[1] ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_output_delay {*}$fab_ports -min 0 [get_ports {scan_out[1] ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]

# Chains 2 to 7 and the LLR stream on clk_dsp
set_input_delay {*}$dsp_ports -max 3000 [get_ports {scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] llr_ready}]
set_input_delay {*}$dsp_ports -min 0 [get_ports {scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] llr_ready}]
set_output_delay {*}$dsp_ports -max 3000 [get_ports {scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] llr_valid llr_last llr_data[*]}]
set_output_delay {*}$dsp_ports -min 0 [get_ports {scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] llr_valid llr_last llr_data[*]}]
