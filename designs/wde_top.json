{
  "top": "wde_top",
  "files": [
    "rtl/wde_pkg.sv",
    "rtl/wde_clock_gate.sv",
    "rtl/wde_stream_ram.sv",
    "rtl/wde_table_ram.sv",
    "rtl/wde_link_fifo.sv",
    "rtl/wde_buffer_control.sv",
    "rtl/wde_code_limits.sv",
    "rtl/wde_decoder.sv",
    "rtl/wde_header_buffer.sv",
    "rtl/wde_bitmap_parser.sv",
    "rtl/wde_sequencer.sv",
    "rtl/wde_scatter.sv",
    "rtl/wde_row_register.sv",
    "rtl/wde_configuration.sv",
    "rtl/wde_status.sv",
    "rtl/wde_lane.sv",
    "rtl/wde_reset_register.sv",
    "rtl/wde_input_stage.sv",
    "rtl/wde_lane_holder.sv",
    "rtl/wde_distributor.sv",
    "rtl/wde_credit_counter.sv",
    "rtl/wde_ready.sv",
    "rtl/wde_config_parser.sv",
    "rtl/wde_status_stream.sv",
    "rtl/wde_east_register.sv",
    "rtl/wde_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wde_tb",
    "files": [
      "tb/wde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=order +seed=3",
      "+test=config +seed=4",
      "+test=jobs +seed=5",
      "+test=reset +seed=6",
      "+test=reset_random +seed=7 +verilator+rand+reset+2 +verilator+seed+99",
      "+test=random +seed=8",
      "+test=limits +seed=10",
      "+test=late_padding",
      "+test=sustained",
      "+test=sustained +dma=late"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/encoder.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "wde_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wde_top/config.mk",
    "sdc": [
      "constraints/wde_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_weights_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
