set macro_masters {fakeram7_64x256 fakeram7_128x64 fakeregfile_64x64}

# sizing parameter of the build, as the RTL takes it
set lanes [expr {[info exists ::env(KDPD_LANES)] ? $::env(KDPD_LANES) : 2}]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# floorplan
# frozen outline: the routed base reads 58.97% here, inside the freeze window. The pin edge
# stays 3 um longer than the height, so the top stays 2:1, and the width is a multiple of
# 0.432 um, so every column's pins land on the top's M5 tracks.
set die_width 201.312
set die_height 198.312
# the rows stop short of the pin edge, so the M5 straps end clear of the signal pins
set core_top [expr {floor(($die_height - 2.16) / 0.27) * 0.27}]
set row_halo 1.0
set tap_distance 25

# macro groups: master and the part of the instance path that tells them apart
set macro_groups {
  accumulator fakeram7_64x256 *u_accumulator*
  response    fakeram7_64x256 *u_response_store*
  capture     fakeram7_128x64 *u_capture*
  spectrum    fakeram7_128x64 *u_store*
  delay       fakeregfile_64x64 *u_fft*
}

# macro places, lower left in um; MY puts the pins on the east edge. Stacked macros stand a
# little apart, because their lowest pins lie 48 nm above the edge and cannot be reached
# beside the obstruction of an abutting neighbour.
set east_column [expr {$die_width - 33.25}]
set north_row [expr {$core_top - 21.6}]
set stack_gap 1.08
set tall_pitch [expr {46.8 + $stack_gap}]
set macro_slots [list \
  accumulator 0 0.0 0.0 MY \
  accumulator 1 0.0 $tall_pitch MY \
  accumulator 2 0.0 [expr {2 * $tall_pitch}] MY \
  accumulator 3 $east_column 0.0 R0 \
  accumulator 4 $east_column $tall_pitch R0 \
  response 0 $east_column [expr {2 * $tall_pitch}] R0 \
  response 1 $east_column [expr {3 * $tall_pitch}] R0 \
  capture 0 16.53 $north_row MY \
  capture 1 16.53 [expr {$north_row - 21.6 - $stack_gap}] MY \
  delay 0 40.0 [expr {$core_top - 28.0}] MY \
  spectrum 0 62.36 $north_row MY \
  spectrum 1 93.08 $north_row R0 \
  spectrum 2 109.8 $north_row MY \
  spectrum 3 140.52 $north_row R0]

# pins, west to east along the north edge
set pin_layer M5
set pin_groups {
  {scan_in* scan_out* scan_en test_mode}
  {cap_valid cap_buf cap_addr* cap_data* cap_frame cap_go cap_go_buf}
  {clk rst_n slice_id*}
  {spec_valid spec_start spec_data*}
  {bin_valid bin_start bin_acc bin_first bin_last bin_window_log2* bin_data*}
  {tap_valid tap_hold tap_data*}
  {cfg_solve cfg_threshold* cfg_read_index* sts_read_data* sts_solve_done sts_busy}
}

# power grid
set power_pin_layer M6
set rail_width 0.018
set m5_strap {0.12 0.072 2.7 0.3}
set m6_strap {0.288 0.096 5.4 0.513}

# scan
set scan_enable scan_en
set scan_masters {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R}
set scan_chains {
  {scan_in[0] scan_out[0] *}
  {scan_in[1] scan_out[1] *}
  {scan_in[2] scan_out[2] *}
  {scan_in[3] scan_out[3] *}
}
# over the 2,500 of the plan: 13,846 flops in four chains need 3,462 each, and 2,500 would take six
set scan_chain_limit 3500
set scan_last_exclude {}

# global placement
set place_density 0.68

# clock tree, with wires estimated on M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_cluster_size 24
set macro_clock_buffer BUFx4_ASAP7_75t_L

# repair margins in ps, the hold one covering the 4 to 6 ps by which flat timing at the top reads worse
set setup_margin 10
set route_setup_margin 0
set hold_margin 8

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set layer_adjustment 0.25
set top_routing_layer M6

# routed ECO
# The one-lane products take useful skew, and the one-lane slice routes inside its utilization
# window without the area recovery that the two-lane slice needs.
# the setup margin covers the change in the rerouted wires' extraction
set eco_setup_margin 5
if {$lanes == 1} {
  set eco_late_registers {*}
  set area_cells 0
  set eco_area_per_period 20
} else {
  set eco_late_registers {}
  set area_cells 500
  set eco_area_per_period {}
}

# finish
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# placement repair
# SLVT took 29.5% of the slice's cells when repair swapped thresholds freely
set sizing_leakage_limit 4
