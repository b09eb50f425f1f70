set design dss_slice
set kit $::env(FLOW_HOME)/platforms/asap7
set build_dir build/$design

# kit views
set tech_lef $kit/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

set macro_masters {
  fakeram7_2048x39 fakeram_256x128 fakeram_256x64 fakeram7_128x64
  fakeregfile_64x64 fakeram7_256x32
}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $kit/lef/$master.lef
  lappend macro_libs $kit/lib/NLDM/$master.lib
}

proc corner_libs {corner vts} {
  set libs {}
  foreach vt $vts {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [glob -nocomplain $::kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
      lappend libs [lindex [lsort $found] 0]
    }
  }
  return $libs
}

# RVT comes first, so flip-flops, clock gates and clock buffers are RVT
set vt_list {RVT LVT SLVT}
set slow_libs [corner_libs SS $vt_list]
set fast_libs [corner_libs FF $vt_list]
set slvt_share_max 0.25

# synthesis
set rtl_files [concat rtl/dss_pkg.sv [lsort [glob rtl/lib/*.sv]] [lsort [glob rtl/mem/*.sv]] \
  [lsort [glob rtl/*.sv]]]
set expected_macros 19
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_min_flops 4
set synth_period_ps 904

# DFFHQx4 and DFFLQx4 have no scan twin, so every flop must map to a QN flop
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}

set synth_kept_modules {secded_decode$* secded_encode$*}

# floorplan
set core_utilization 0.53
set utilization_max 0.70
set aspect_ratio 1.4
set site asap7sc7p5t
set core_margin 0.54
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set channel_min 6.5
set channel_max 6.9
set macro_block_layers {M1 M2 M3 M4}

# macros by master and instance path, the engine row from the bend leftwards in stage order
set engine_row {
  fakeram7_256x32 {*u_fft_engine.g_stage\[5\].*u_rotator*}
  fakeregfile_64x64 {*u_fft_engine.g_stage\[6\].u_stage*}
  fakeregfile_64x64 {*u_fft_engine.g_stage\[7\].u_stage*}
  fakeram7_256x32 {*u_fft_engine.g_stage\[7\].*u_rotator*}
  fakeram7_128x64 {*u_fft_engine.g_stage\[8\].u_stage*}
  fakeram_256x64 {*u_fft_engine.g_stage\[9\].u_stage*}
  fakeram7_256x32 {*u_fft_engine.g_stage\[9\].*u_rotator*}
  fakeram_256x128 {*u_fft_engine.g_stage\[10\].u_stage*}
}
set metrics_macro {fakeram_256x64 *u_rb_classifier*}
set occupancy_macros {fakeram_256x128 *u_occ_accum*}
set occupancy_gap 10.0

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set lane_pin_order {
  tx_data[1] tx_fclk tx_data[0] rx_rst_n rx_data[3] rx_data[2] rx_fclk rx_ctrl rx_data[1] rx_data[0]
}
set lane_pin_pitch 4.8
set lane_pin_top_gap 6.0
set top_pin_pitch 1.44

# power grid, bumps at the chip's pitch on each rail, the first site's centre and the pad's width
set bump_pitch 50.0
set bump_offset {13.164 18.370}
set bump_pad 16.0

# scan
set scan_chain_count 8
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set lockup_latch DLLx1_ASAP7_75t_R
set scan_in_delay_cells {HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set synchronizer_first_stage *stage_first*
set scan_rx_chain_end u_lane_rx.aligned

# placement
set place_density 0.62
set setup_margin_ps 0

# clock tree
# the platform estimates clock wire at 51 ohm/um, while the tree is routed on M4 to M7 (M5 has 19)
set clock_wire_layer M5
# the tree is SLVT: the LVT tree of the earlier runs reached 393 ps of insertion at SS against 350, and a few
# hundred buffers and gates add little to the SLVT share
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_mux_cell AO21x2_ASAP7_75t_SL
set clock_mux_inset 1.5
set clock_gate_tree_cell ICGx4_ASAP7_75t_SL
# the tree builder keeps its buffers off the macros, and leaves then sat up to 140 um from registers placed in
# the channels between the SRAMs (clock slew up to 173 ps at TT); legalization puts them beside the macros
set clock_tree_options {-no_obstruction_aware}
set clock_gate_fanout_max 20
set clock_gate_span_max 40
set clock_trunk_buffer BUFx24_ASAP7_75t_SL
set clock_spine_buffer BUFx24_ASAP7_75t_SL
# registers whose clock slew at SS is over this after the tree get a buffer of their own; wire sets these
# slews, and SS read 4 to 9% above TT on the slow pins of the trials
set clock_split_buffer BUFx8_ASAP7_75t_SL
set clock_slew_split_ps 58
set clock_cluster_size 30
set clock_cluster_diameter 60
set clock_buffer_distance 100
# back-to-back tree buffers closer than this lose the second one (flow/dss_slice/clock.tcl)
set clock_pair_distance 15
set sram_clock_buffer BUFx12f_ASAP7_75t_SL
set tx_launch_pattern {u_tx_framer.launch_*}
set rx_capture_pattern {u_lane_rx.u_capture.*_bit*}
set rx_lane_buffer BUFx2_ASAP7_75t_R
set rx_lane_delay_buffer BUFx2_ASAP7_75t_R
set rx_lane_ports {rx_data[0] rx_data[1] rx_data[2] rx_data[3] rx_ctrl}
set tx_tap_buffer BUFx12f_ASAP7_75t_L
set tx_lane_ports {tx_data[0] tx_data[1] tx_fclk}
set forwarded_lane_data {tx_data[0] tx_data[1]}
set tx_lane_inverter INVx2_ASAP7_75t_L
set tx_lane_buffer BUFx4f_ASAP7_75t_L
set tx_lane_side_buffer BUFx2_ASAP7_75t_L
set tx_clock_inverter INVx2_ASAP7_75t_R
set tx_clock_buffer BUFx4f_ASAP7_75t_R
set hold_margin_ps 5
# the routed and extracted database read about 15 ps less hold slack than global routing, in both modes;
# at global route a 20 ps margin kept the single-threaded hold repair busy for over 15 minutes
set shift_hold_margin_ps 20
set grt_hold_margin_ps 10
set hold_buffer_percent 20
set eco_rounds 6
set tx_clock_port tx_fclk
set eco_path_count 500
# hold swaps aim a little above zero, since the sign-off timer reads hold a few ps apart from the flow's, and
# keep 20 ps of setup slack on the swapped cell
set eco_hold_margin_ps 3
set eco_hold_setup_reserve_ps 20
set grt_buffer_percent 5

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set route_adjustment 0.25

# final
# plain fill only, because decap cells placed after routing can break spacing to the wires
set fill_cells {
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
set layer_map $kit/KLayout/asap7.lyt
set cell_gds [list \
  $kit/gds/asap7sc7p5t_28_R_220121a.gds \
  $kit/gds/asap7sc7p5t_28_L_220121a.gds \
  $kit/gds/asap7sc7p5t_28_SL_220121a.gds]
