{
  "top": "blesbok_itr",
  "files": [
    "rtl/blesbok_pkg.sv",
    "rtl/acs_unit.sv",
    "rtl/ahb_slave.sv",
    "rtl/best_state_search.sv",
    "rtl/blesbok_itr.sv",
    "rtl/branch_metric_unit.sv",
    "rtl/capture_buffer.sv",
    "rtl/capture_writer.sv",
    "rtl/coef_ram_64x64.sv",
    "rtl/command_handshake_dsp.sv",
    "rtl/dropout_detector.sv",
    "rtl/dropout_map.sv",
    "rtl/fe_sample_port.sv",
    "rtl/free_clock_gate.sv",
    "rtl/gain_loop.sv",
    "rtl/gain_stage.sv",
    "rtl/llr_packer.sv",
    "rtl/lms_equalizer.sv",
    "rtl/loop_filter.sv",
    "rtl/mmse_interpolator.sv",
    "rtl/output_buffer.sv",
    "rtl/region_clock_gate.sv",
    "rtl/register_file.sv",
    "rtl/replay_controller.sv",
    "rtl/replay_reader.sv",
    "rtl/reset_catch_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_fifo_read.sv",
    "rtl/soft_output_exchange.sv",
    "rtl/sram_256x128.sv",
    "rtl/status_handshake_dsp.sv",
    "rtl/symbol_nco.sv",
    "rtl/sync_2ff.sv",
    "rtl/timing_loop.sv",
    "rtl/trellis_detector.sv"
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
      "tb/ahb_lite_master.sv",
      "tb/sample_bus_driver.sv",
      "tb/llr_stream_sink.sv",
      "tb/blesbok_itr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=offset45",
      "+test=lock3",
      "+test=dropout",
      "+test=dropout_overflow",
      "+test=known_bits",
      "+test=reset_fe",
      "+test=reset_dsp",
      "+test=reset_fab",
      "+test=backpressure",
      "+test=refused",
      "+test=coef_reload"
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
