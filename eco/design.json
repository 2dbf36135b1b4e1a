{
  "top": "dsc_link",
  "files": [
    "build/eco1/src/rtl/dsc_pkg.sv",
    "build/eco1/src/rtl/dsc_bit_packer.sv",
    "build/eco1/src/rtl/dsc_clock_gate.sv",
    "build/eco1/src/rtl/dsc_clock_mux.sv",
    "build/eco1/src/rtl/dsc_config_commit.sv",
    "build/eco1/src/rtl/dsc_config_shadow.sv",
    "build/eco1/src/rtl/dsc_crc16.sv",
    "build/eco1/src/rtl/dsc_delta_decoder.sv",
    "build/eco1/src/rtl/dsc_frame_control.sv",
    "build/eco1/src/rtl/dsc_input_fifo.sv",
    "build/eco1/src/rtl/dsc_lane_control.sv",
    "build/eco1/src/rtl/dsc_lane_output.sv",
    "build/eco1/src/rtl/dsc_link.sv",
    "build/eco1/src/rtl/dsc_link_fifo.sv",
    "build/eco1/src/rtl/dsc_link_packer.sv",
    "build/eco1/src/rtl/dsc_rate_buffer_port.sv",
    "build/eco1/src/rtl/dsc_rate_control.sv",
    "build/eco1/src/rtl/dsc_reorder_buffer.sv",
    "build/eco1/src/rtl/dsc_reset_sync.sv",
    "build/eco1/src/rtl/dsc_ring_node.sv",
    "build/eco1/src/rtl/dsc_slice_coder.sv",
    "build/eco1/src/rtl/dsc_slice_encoder.sv",
    "build/eco1/src/rtl/dsc_slice_history.sv",
    "build/eco1/src/rtl/dsc_slice_line_buffer.sv",
    "build/eco1/src/rtl/dsc_slice_mode_select.sv",
    "build/eco1/src/rtl/dsc_slice_predictor.sv",
    "build/eco1/src/rtl/dsc_sram_256x128.sv",
    "build/eco1/src/rtl/dsc_sram_256x32.sv",
    "build/eco1/src/rtl/dsc_sram_256x64.sv",
    "build/eco1/src/rtl/dsc_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fetch_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "lane_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fetch_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dsc_link_tb",
    "files": [
      "build/eco1/src/tb/dsc_link_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=content",
      "+test=history",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=ring +seed=3",
      "+test=reset_alone +seed=4",
      "+test=reset_all +seed=5",
      "+test=reset_all +seed=6",
      "+test=reset_sweep_input",
      "+test=reset_sweep_link",
      "+test=content +case=odd9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/dsc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dsc_link_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_mpixels_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
