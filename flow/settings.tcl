# Blesbok-ITR layout settings

# Kit
set platform_dir $::env(PLATFORM_DIR)
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set flavors {R L SL}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# List the Liberty files of a corner, standard cells of every flavor first, then the macros
proc corner_libraries {corner} {
    set tag [dict get {slow SS fast FF} $corner]
    set lib_dir $::platform_dir/lib/NLDM
    set lib_files {}
    foreach flavor $::flavors {
        set vt [string map {SL SLVT L LVT R RVT} $flavor]
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
            lappend lib_files $lib_dir/asap7sc7p5t_[format $group $vt $tag]
        }
    }
    lappend lib_files $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_64x64.lib
}

# Floorplan
# The outline is the SoC's reserved rectangle, fixed at the RTL freeze from a starting
# utilization of 53% of the scan netlist and a height of 1.4 times the width. The floorplan
# stage prints each netlist's utilization in it, counting each flop at its scan twin's area.
set die_area {0 0 199.746 278.100}
set core_area {2.160 2.160 197.586 275.940}
set utilization 0.53
set aspect 1.4
set core_margin 2.16

# Macros
# Five columns of 256x128 SRAMs on the east edge, in three rows: capture 0-4 north,
# output 0-4 in the middle opposite the LLR pins, capture 5-9 south.
set capture_macro_regexp {capture.*?(\d+)[^\d]*$}
set output_macro_regexp {output.*?(\d+)[^\d]*$}
set coef_macro_master fakeregfile_64x64
set macro_channel 10.0
set macro_halo 4.0
set narrow_gap 14.0

# Pins
set pin_layer M4
set pin_depth 0.6
set pin_edge_margin 6.0

# Power grid
set rail_pitch 0.54
set m5_strap {0.12 0.072 5.4 0.300}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.256 10.8 1.0}
set m8_strap {1.6 1.0 21.6 2.0}
set m9_strap {1.6 1.0 21.6 4.0}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Scan
set scan_flop_pattern {^DFFHQNx([123])_(ASAP7_75t_\w+)$}
set scan_flop_twin {SDFHx\1_\2}
set scan_chains 8
set scan_buffer BUFx4_ASAP7_75t_R
set scan_fanout 24

# Placement
set place_density 0.60
set clock_gates {u_cg_capture u_cg_filters u_cg_detector u_cg_output u_cg_control u_cg_free}
set gate_cluster_size 8.0
set routing_layers M2-M7
set clock_routing_layers M4-M7

# Clock tree
# Each SRAM clock pin gets its own driver and a wire five times the usual width on M5 to M7.
set clock_wire_layer M5
set sram_master fakeram_256x128
set sram_clock_buffer BUFx24_ASAP7_75t_L
set sram_clock_width {M5:M7 *5}
set sram_clock_spacing {M5:M7 *2}
set sram_driver_stagger 1.08
set sram_delay_buffer BUFx2_ASAP7_75t_R
set sram_delay_step 20
set sram_delay_rounds 4
set sram_delay_masters {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L
                        BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 60

# Clock gates inside a region move up its tree, or get a delay buffer, in steps of about one
# buffer level
set local_gate_step 20
set local_gate_rounds 4

# A tree later than the plan by more than this, in ps, is taken to SLVT
set tree_flavor_margin 15

# Regional plan, fixed at the RTL freeze, at the slow corner without derate
# The constraints derate late clock arrivals by 5%, so the flow scales the plan by that.
set region_plan 290.0
set region_tolerance 20.0
set clock_late_derate 1.05
set region_trim_masters {BUFx24_ASAP7_75t_SL BUFx24_ASAP7_75t_L BUFx24_ASAP7_75t_R
                         BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_R
                         BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R
                         BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set clock_sink_slew 60
set hold_margin 10
set shift_hold_margin 20

# Slew and capacitance are repaired to this share under the limits, in percent, because
# extraction at sign-off reads some nets up to 2% slower than the global routes do.
set slew_margin 10

# Routing
set routing_adjustment 0.25

set filler_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Final
set physical_cells {TAPCELL* FILLER* DECAP*}
