set macro_masters {}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# slices: four columns of two, every channel and margin the same width
set slice_master kdpd_slice
set slice_lef $build_dir/kdpd_slice.lef
set block_views [list $::env(FLOW_SLICE_BUILD)/views/kdpd_slice_CORNER.lib]
set slice_columns 4
set channel 12.0
# The central channel is wider than the others. At 12 um, global routing overflowed there and in
# the middle vertical channel, where the coefficient set store and the merge spilled over
# (1,211 nets against 1,087 tracks); at 30 um the top routes (run 09).
set central_channel 30.0
set row_halo 1.0
set tap_distance 25

# pins, on the edge that faces each interface's logic
set pin_hor_layer M4
set pin_ver_layer M5
set pin_edge_gap 2.0
set south_centre_pins {clk rst_n}
set north_centre_pins {pclk presetn}
set capture_control_pins {cap_valid cap_ready cap_last}
set capture_lane_bits 64
set apb_pins {apb_*}
set apb_span 200.0
set coef_pins {coef_*}
set irq_pins {irq}
set scan_pins {scan_* test_mode}
set scan_span 120.0

# power grid
set power_pin_layer M7
set rail_width 0.018
set m5_strap {0.12 0.072 5.4 0.3}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.512 10.8 2.0}
set m7_cut_pitch {0.34 0.08}

# scan: the top's own chains, each within one clock domain
set scan_enable scan_en
set scan_masters {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R}
set scan_chains {
  {scan_in[32] scan_out[32] clk}
  {scan_in[33] scan_out[33] clk}
  {scan_in[34] scan_out[34] clk}
  {scan_in[35] scan_out[35] clk}
  {scan_in[36] scan_out[36] pclk}
}
set scan_chain_limit 2500
set scan_last_exclude {*.stage1$* *.meta$*}

# placement regions for the registers that must stay at their pins: band, place along it, width in um
set placement_regions {
  capture_pins {u_capture.pin_* u_capture.ready$*} south full 0
  apb {u_apb_regs.*} north centre 200.0
  coefficient_out {u_coef_output.coef_* u_coef_output.out_* u_coef_output.skid_*} channel east 48.0
}

# global placement
set place_density 0.6

# placement repair
# the top's own logic held 3.8% SLVT under the slice's bound, far from the 28% limit,
# while its merge stages missed by up to 63 ps; a looser bound lets repair use faster cells
set sizing_leakage_limit 20

# clock tree, with wires estimated on M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_cluster_size 24
# At one lane the registers hang below a trunk of delay buffers until they come 300 ps after
# the slices' pins at SS on the placement's estimate. A lead of the slices' own insertion delay
# (about 390 ps at one lane) left the top's paths into the slices 100 ps short (run 20).
set lanes [expr {[info exists ::env(KDPD_LANES)] ? $::env(KDPD_LANES) : 2}]
set register_trunk [expr {$lanes == 1}]
set trunk_buffer BUFx4_ASAP7_75t_L
set trunk_lead 300.0

# repair margins in ps
set setup_margin 10
set route_setup_margin 0
set hold_margin 8
# at one lane the tree and global route stages leave the capture and coefficient inputs' hold
# to the routed stages at FF alone (run 20)
set early_input_hold [expr {$lanes != 1}]
# The hold ECO trims the chains that the swap before it left with slack; it reads the sign-off
# extraction and keeps a little more than the swap after it, which takes back a buffer's
# threshold where the new routing came short.
set eco_hold_margin 5
# The setup ECO and the hold buffers' threshold swap read the sign-off extraction, whose
# timing agrees with sign-off's within a picosecond (run 13), so small margins serve there.
set eco_setup_margin 5
# at one lane the setup ECO delays the clock leaves of flops that miss by a little (run 20)
set eco_late_leaves [expr {$lanes == 1}]
# registers that the setup ECO may clock earlier: the broadcasts into the slices (run 22)
set eco_early_registers {u_tap_sum.tap_hold* u_block_control.cap_frame*}
# Two buffers earlier left tap_hold 5.3 ps short at SS in the sign-off timer, where the
# layout's own check read +10.0 ps (run 22)
set eco_early_levels 3
set swap_hold_margin 3

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25
set top_routing_layer M7

# finish
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
