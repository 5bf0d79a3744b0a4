{
  "top": "wde_top",
  "files": [
    "build/a1/rtl/wde_pkg.sv",
    "build/a1/rtl/wde_clock_gate.sv",
    "build/a1/rtl/wde_stream_ram.sv",
    "build/a1/rtl/wde_table_ram.sv",
    "build/a1/rtl/wde_link_fifo.sv",
    "build/a1/rtl/wde_buffer_control.sv",
    "build/a1/rtl/wde_code_limits.sv",
    "build/a1/rtl/wde_decoder.sv",
    "build/a1/rtl/wde_header_buffer.sv",
    "build/a1/rtl/wde_bitmap_parser.sv",
    "build/a1/rtl/wde_sequencer.sv",
    "build/a1/rtl/wde_scatter.sv",
    "build/a1/rtl/wde_row_register.sv",
    "build/a1/rtl/wde_configuration.sv",
    "build/a1/rtl/wde_status.sv",
    "build/a1/rtl/wde_lane.sv",
    "build/a1/rtl/wde_reset_register.sv",
    "build/a1/rtl/wde_input_stage.sv",
    "build/a1/rtl/wde_lane_holder.sv",
    "build/a1/rtl/wde_distributor.sv",
    "build/a1/rtl/wde_credit_counter.sv",
    "build/a1/rtl/wde_ready.sv",
    "build/a1/rtl/wde_config_parser.sv",
    "build/a1/rtl/wde_status_stream.sv",
    "build/a1/rtl/wde_east_register.sv",
    "build/a1/rtl/wde_top.sv"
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
      "build/a1_tb/tb/wde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=order +seed=3",
      "+test=a1_config +seed=4",
      "+test=a1_jobs +seed=5",
      "+test=reset +seed=6",
      "+test=reset_random +seed=7 +verilator+rand+reset+2 +verilator+seed+99",
      "+test=a1_random +seed=8 +dma=late",
      "+test=a1_limits +seed=10",
      "+test=a1_credit +seed=11",
      "+test=a1_flag +seed=12",
      "+test=late_padding",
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
