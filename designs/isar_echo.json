{
  "top": "isar_echo",
  "files": [
    "rtl/isar_pkg.sv",
    "rtl/isar_accumulator.sv",
    "rtl/isar_bank_read.sv",
    "rtl/isar_cfg_receiver.sv",
    "rtl/isar_cfg_sender.sv",
    "rtl/isar_clock_gate.sv",
    "rtl/isar_cordic.sv",
    "rtl/isar_echo.sv",
    "rtl/isar_echo_datapath.sv",
    "rtl/isar_echo_output.sv",
    "rtl/isar_ifft.sv",
    "rtl/isar_ifft_butterfly.sv",
    "rtl/isar_ifft_twiddle.sv",
    "rtl/isar_ifft_twiddle_rom.sv",
    "rtl/isar_intake.sv",
    "rtl/isar_interpolator.sv",
    "rtl/isar_line_buffer.sv",
    "rtl/isar_line_receiver.sv",
    "rtl/isar_line_sender.sv",
    "rtl/isar_link_fifo.sv",
    "rtl/isar_motion_regs.sv",
    "rtl/isar_reply_fifo.sv",
    "rtl/isar_reset_sync.sv",
    "rtl/isar_rotator.sv",
    "rtl/isar_sequencer.sv",
    "rtl/isar_side_reset.sv",
    "rtl/isar_sram_1p256x64.sv",
    "rtl/isar_sram_2p256x32.sv",
    "rtl/isar_sram_2p512x32.sv",
    "rtl/isar_stepper.sv",
    "rtl/isar_sync2.sv",
    "rtl/isar_sync3.sv",
    "rtl/isar_target.sv",
    "rtl/isar_target_control.sv",
    "rtl/isar_tile_bank.sv",
    "rtl/isar_window_manager.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "link_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "isar_echo_tb",
    "files": [
      "tb/isar_echo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=behind",
      "+test=core_reset",
      "+test=link_reset",
      "+test=framing",
      "+test=reply_stall",
      "+test=clip",
      "+test=angles",
      "+test=two_targets",
      "+test=random",
      "+test=reply_stall +test_mode",
      "+test=short_reset +test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/isar_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "isar_target"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/isar_echo/config.mk",
    "sdc": [
      "constraints/isar_echo_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pulse_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Sequential Logic Timing, CDC and Reset"
    ]
  }
}
