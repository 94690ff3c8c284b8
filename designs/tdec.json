{
  "top": "tdec",
  "files": [
    "rtl/tdec_pkg.sv",
    "rtl/tdec.sv",
    "rtl/tdec_boundary_store.sv",
    "rtl/tdec_clock_gate.sv",
    "rtl/tdec_crossbar.sv",
    "rtl/tdec_decision_packer.sv",
    "rtl/tdec_engine.sv",
    "rtl/tdec_frame_control.sv",
    "rtl/tdec_front_end.sv",
    "rtl/tdec_inner_minimum.sv",
    "rtl/tdec_inner_output.sv",
    "rtl/tdec_inner_recursion.sv",
    "rtl/tdec_inner_siso.sv",
    "rtl/tdec_interleaver.sv",
    "rtl/tdec_link_reset.sv",
    "rtl/tdec_outer_siso.sv",
    "rtl/tdec_output_stream.sv",
    "rtl/tdec_register_block.sv",
    "rtl/tdec_reset_sync.sv",
    "rtl/tdec_sram_256x32.sv",
    "rtl/tdec_sram_512x32.sv",
    "rtl/tdec_subset_tree.sv",
    "rtl/tdec_symbol_metric.sv",
    "rtl/tdec_sync.sv",
    "rtl/tdec_value_crossing.sv",
    "rtl/tdec_window_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.259,
      "target_ns": 9.259
    },
    {
      "port": "hclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tdec_tb",
    "files": [
      "tb/tdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2 +case=noisy",
      "+test=noisy",
      "+test=config",
      "+test=enable_sweep",
      "+test=registers",
      "+test=ahb",
      "+test=core_reset +verilator+rand+reset+2 +verilator+seed+3",
      "+test=ahb_reset +verilator+rand+reset+2 +verilator+seed+5",
      "+test=both_resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=framing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/decoder.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/tdec/config.tcl",
    "sdc": [
      "constraints/tdec_func.sdc",
      "constraints/tdec_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
