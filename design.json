{
  "top": "kdpd_top",
  "files": [
    "rtl/kdpd_pkg.sv",
    "rtl/kdpd_clock_gate.sv",
    "rtl/kdpd_gated_register.sv",
    "rtl/kdpd_sram_64x256.sv",
    "rtl/kdpd_sram_128x64.sv",
    "rtl/kdpd_regfile_64x64.sv",
    "rtl/kdpd_twiddle_rom.sv",
    "rtl/kdpd_capture_buffer.sv",
    "rtl/kdpd_fft128.sv",
    "rtl/kdpd_polyphase_twiddle.sv",
    "rtl/kdpd_spectrum_store.sv",
    "rtl/kdpd_slice_front.sv",
    "rtl/kdpd_mac_unit.sv",
    "rtl/kdpd_mac_array.sv",
    "rtl/kdpd_accumulator.sv",
    "rtl/kdpd_solver_product.sv",
    "rtl/kdpd_solver_scale.sv",
    "rtl/kdpd_reciprocal.sv",
    "rtl/kdpd_solver.sv",
    "rtl/kdpd_response_store.sv",
    "rtl/kdpd_inverse_transform.sv",
    "rtl/kdpd_slice.sv",
    "rtl/kdpd_sync_bit.sv",
    "rtl/kdpd_reset_sync.sv",
    "rtl/kdpd_cdc_pulse.sv",
    "rtl/kdpd_cdc_word.sv",
    "rtl/kdpd_cdc_read.sv",
    "rtl/kdpd_apb_regs.sv",
    "rtl/kdpd_capture_port.sv",
    "rtl/kdpd_block_control.sv",
    "rtl/kdpd_merge_route.sv",
    "rtl/kdpd_merge.sv",
    "rtl/kdpd_tap_sum.sv",
    "rtl/kdpd_coef_output.sv",
    "rtl/kdpd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.74, "target_ns": 0.74},
    {"port": "pclk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "kdpd_top_tb",
    "files": ["tb/kdpd_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random_streams",
      "+test=coef_stall",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=reset_sweep",
      "+test=window_change",
      "+test=malformed",
      "+test=cases",
      "+test=registers",
      "+test=read_after_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kdpd_model",
  "macros": ["kdpd_slice", "fakeram7_64x256", "fakeram7_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/kdpd_top.cfg.tcl", "sdc": ["constraints/kdpd_top.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
