# Endpoints that the ECO rebuilds whole, with nothing taken from the layout inside their cones.
# Each was found by the equivalence check of the ECO netlist against the patched synthesis, where
# the random patterns of the cone comparison had matched a net by chance.
u_status_handshake.report_frequency[1]$_DFFE_PP_
u_status_handshake.report_frequency[9]$_DFFE_PP_
u_status_handshake.report_frequency[17]$_DFFE_PP_
u_status_handshake.report_events[1]$_DFFE_PP_
u_status_handshake.report_events[2]$_DFFE_PP_
u_status_handshake.report_events[5]$_DFFE_PP_
ahb_hrdata[12]
ahb_hrdata[20]
ahb_hrdata[7]
u_command_handshake.cfg_nco_phase[1]$_DFFE_PP_
u_command_handshake.cfg_nco_phase[13]$_DFFE_PP_
u_command_handshake.cfg_nco_phase[19]$_DFFE_PP_
u_command_handshake.cfg_nco_phase[23]$_DFFE_PP_
u_command_handshake.cfg_freq_preload[0]$_DFFE_PP_
u_command_handshake.cfg_freq_preload[1]$_DFFE_PP_
u_command_handshake.cfg_freq_preload[2]$_DFFE_PP_
u_command_handshake.cfg_freq_preload[9]$_DFFE_PP_
u_command_handshake.cfg_freq_preload[10]$_DFFE_PP_
u_command_handshake.cfg_freq_preload[12]$_DFFE_PP_
u_command_handshake.cfg_freq_preload[13]$_DFFE_PP_
u_command_handshake.cfg_freq_preload[14]$_DFFE_PP_
u_command_handshake.cfg_freq_preload[16]$_DFFE_PP_
u_command_handshake.cfg_freq_preload[17]$_DFFE_PP_
u_command_handshake.cfg_freq_preload[18]$_DFFE_PP_
u_command_handshake.cfg_freq_preload[19]$_DFFE_PP_
u_command_handshake.cfg_freq_preload[21]$_DFFE_PP_
u_command_handshake.cfg_nco_phase[4]$_DFFE_PP_
u_command_handshake.cfg_nco_phase[7]$_DFFE_PP_
u_ahb_slave.state[0]$_DFFE_PP_
u_ahb_slave.state[1]$_DFFE_PP_
u_ahb_slave.state[2]$_DFFE_PP_
u_ahb_slave.held_fault$_DFFE_PP_
