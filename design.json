{
  "top": "demod",
  "files": [
    "rtl/demod_pkg.sv",
    "rtl/rotation_pkg.sv",
    "rtl/async_fifo.sv",
    "rtl/channel_power.sv",
    "rtl/clock_gate.sv",
    "rtl/combiner.sv",
    "rtl/delay_registers.sv",
    "rtl/delay_sram_pair.sv",
    "rtl/delay_sram_quad.sv",
    "rtl/delay_sram_row.sv",
    "rtl/error_report.sv",
    "rtl/fft.sv",
    "rtl/fft_stage.sv",
    "rtl/frame_tracker.sv",
    "rtl/framer.sv",
    "rtl/frequency_interp.sv",
    "rtl/input_stage.sv",
    "rtl/loop_error.sv",
    "rtl/mrc_accumulate.sv",
    "rtl/output_queue.sv",
    "rtl/phase_detector.sv",
    "rtl/pilot_unit.sv",
    "rtl/quotient.sv",
    "rtl/reciprocal.sv",
    "rtl/reg_file.sv",
    "rtl/reg_port.sv",
    "rtl/reset_sync.sv",
    "rtl/rotator.sv",
    "rtl/sample_capture.sv",
    "rtl/serial_divider.sv",
    "rtl/split_accumulator.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x32.sv",
    "rtl/symbol_buffer.sv",
    "rtl/sync_bit.sv",
    "rtl/time_interp.sv",
    "rtl/track_loops.sv",
    "rtl/twiddle_stage.sv",
    "rtl/w8_rotation.sv",
    "rtl/demod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_sample",
      "period_ns": 4.069,
      "target_ns": 4.069
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_sample_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "demod_tb",
    "files": [
      "tb/demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=reset_core",
      "+test=reset_sample",
      "+test=reset_reg,branch_reset",
      "+test=framing,branch_hold",
      "+test=registers",
      "+test=full_scale,branch_switch",
      "+test=ramps,branch_interference",
      "+test=overrun,branch_off",
      "+test=phase_start,branch_return",
      "+test=reset_bypass +scan_mode=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/demod_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/demod.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and Implementation of FFT for 4x4 MIMO OFDM Systems",
      "Trade-offs on Hardware-Software Co-design of FFT for WiMAX Applications"
    ]
  }
}