{
  "top": "blesbok_itr",
  "files": [
    "build/lp/src/rtl/blesbok_pkg.sv",
    "build/lp/src/rtl/preamble_estimator.sv",
    "build/lp/src/rtl/local_clock_gate.sv",
    "build/lp/src/rtl/acs_unit.sv",
    "build/lp/src/rtl/ahb_slave.sv",
    "build/lp/src/rtl/best_state_search.sv",
    "build/lp/src/rtl/blesbok_itr.sv",
    "build/lp/src/rtl/branch_metric_unit.sv",
    "build/lp/src/rtl/capture_buffer.sv",
    "build/lp/src/rtl/capture_writer.sv",
    "build/lp/src/rtl/coef_ram_64x64.sv",
    "build/lp/src/rtl/command_handshake_dsp.sv",
    "build/lp/src/rtl/dropout_detector.sv",
    "build/lp/src/rtl/dropout_map.sv",
    "build/lp/src/rtl/fe_sample_port.sv",
    "build/lp/src/rtl/free_clock_gate.sv",
    "build/lp/src/rtl/gain_loop.sv",
    "build/lp/src/rtl/gain_stage.sv",
    "build/lp/src/rtl/llr_packer.sv",
    "build/lp/src/rtl/lms_equalizer.sv",
    "build/lp/src/rtl/loop_filter.sv",
    "build/lp/src/rtl/mmse_interpolator.sv",
    "build/lp/src/rtl/output_buffer.sv",
    "build/lp/src/rtl/region_clock_gate.sv",
    "build/lp/src/rtl/register_file.sv",
    "build/lp/src/rtl/replay_controller.sv",
    "build/lp/src/rtl/replay_reader.sv",
    "build/lp/src/rtl/reset_catch_sync.sv",
    "build/lp/src/rtl/reset_sync.sv",
    "build/lp/src/rtl/sample_fifo_read.sv",
    "build/lp/src/rtl/soft_output_exchange.sv",
    "build/lp/src/rtl/sram_256x128.sv",
    "build/lp/src/rtl/status_handshake_dsp.sv",
    "build/lp/src/rtl/symbol_nco.sv",
    "build/lp/src/rtl/sync_2ff.sv",
    "build/lp/src/rtl/timing_loop.sv",
    "build/lp/src/rtl/trellis_detector.sv"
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
      "build/lp/src/tb/ahb_lite_master.sv",
      "build/lp/src/tb/sample_bus_driver.sv",
      "build/lp/src/tb/llr_stream_sink.sv",
      "build/lp/src/tb/blesbok_itr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=offset45,lock3",
      "+test=dropout,dropout_overflow",
      "+test=known_bits",
      "+test=reset_fe",
      "+test=reset_dsp",
      "+test=reset_fab",
      "+test=backpressure,coef_reload",
      "+test=refused",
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
