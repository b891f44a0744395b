{
  "top": "blesbok_itr",
  "files": [
    "build/r15/src/rtl/blesbok_pkg.sv",
    "build/r15/src/rtl/preamble_estimator.sv",
    "build/r15/src/rtl/local_clock_gate.sv",
    "build/r15/src/rtl/acs_unit.sv",
    "build/r15/src/rtl/ahb_slave.sv",
    "build/r15/src/rtl/best_state_search.sv",
    "build/r15/src/rtl/blesbok_itr.sv",
    "build/r15/src/rtl/branch_metric_unit.sv",
    "build/r15/src/rtl/capture_buffer.sv",
    "build/r15/src/rtl/capture_writer.sv",
    "build/r15/src/rtl/coef_ram_64x64.sv",
    "build/r15/src/rtl/command_handshake_dsp.sv",
    "build/r15/src/rtl/dropout_detector.sv",
    "build/r15/src/rtl/dropout_map.sv",
    "build/r15/src/rtl/fe_sample_port.sv",
    "build/r15/src/rtl/free_clock_gate.sv",
    "build/r15/src/rtl/gain_loop.sv",
    "build/r15/src/rtl/gain_stage.sv",
    "build/r15/src/rtl/llr_packer.sv",
    "build/r15/src/rtl/lms_equalizer.sv",
    "build/r15/src/rtl/loop_filter.sv",
    "build/r15/src/rtl/mmse_interpolator.sv",
    "build/r15/src/rtl/output_buffer.sv",
    "build/r15/src/rtl/region_clock_gate.sv",
    "build/r15/src/rtl/register_file.sv",
    "build/r15/src/rtl/replay_controller.sv",
    "build/r15/src/rtl/replay_reader.sv",
    "build/r15/src/rtl/reset_catch_sync.sv",
    "build/r15/src/rtl/reset_sync.sv",
    "build/r15/src/rtl/sample_fifo_read.sv",
    "build/r15/src/rtl/soft_output_exchange.sv",
    "build/r15/src/rtl/sram_256x128.sv",
    "build/r15/src/rtl/status_handshake_dsp.sv",
    "build/r15/src/rtl/symbol_nco.sv",
    "build/r15/src/rtl/sync_2ff.sv",
    "build/r15/src/rtl/timing_loop.sv",
    "build/r15/src/rtl/trellis_detector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "clk_fe",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "clk_fab",
      "period_ns": 3.333,
      "target_ns": 3.333
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "blesbok_itr_tb",
    "files": [
      "build/r15/src/tb/ahb_lite_master.sv",
      "build/r15/src/tb/sample_bus_driver.sv",
      "build/r15/src/tb/llr_stream_sink.sv",
      "build/r15/src/tb/blesbok_itr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=offset45,lock3",
      "+test=dropout,dropout_overflow,engine_reset_word",
      "+test=known_bits",
      "+test=reset_fe",
      "+test=reset_dsp,engine_reset_accept,engine_reset_short",
      "+test=reset_fab,command_resets,fab_reset_data_phase",
      "+test=backpressure,coef_reload,arm_flush,abort_race",
      "+test=refused,command_status",
      "+test=acq_sweep",
      "+test=acq_capture,acq_registers",
      "+test=acq_resets"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/replay.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_replay_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Performance of Interpolated Timing Recovery in Perpendicular Magnetic Recording Channel"
    ]
  }
}
