{
  "top": "mfsr",
  "files": [
    "rtl/common/mfsr_sync.sv",
    "rtl/common/mfsr_reset_sync.sv",
    "rtl/common/mfsr_clock_gate.sv",
    "rtl/lane/mfsr_sram_256x64.sv",
    "rtl/lane/mfsr_sram_128x64.sv",
    "rtl/lane/mfsr_strip_memory.sv",
    "rtl/lane/mfsr_strip_writer.sv",
    "rtl/lane/mfsr_window_fetch.sv",
    "rtl/lane/mfsr_exp_table.sv",
    "rtl/lane/mfsr_lerp.sv",
    "rtl/lane/mfsr_interp.sv",
    "rtl/lane/mfsr_quad_form.sv",
    "rtl/lane/mfsr_kernel.sv",
    "rtl/lane/mfsr_accumulator.sv",
    "rtl/lane/mfsr_merge_datapath.sv",
    "rtl/lane/mfsr_lane.sv",
    "rtl/top/mfsr_config_crossing.sv",
    "rtl/top/mfsr_merge_status.sv",
    "rtl/top/mfsr_regblock.sv",
    "rtl/top/mfsr_distributor.sv",
    "rtl/top/mfsr_divider.sv",
    "rtl/top/mfsr_normalizer.sv",
    "rtl/top/mfsr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "merge_clk",
      "period_ns": 0.869,
      "target_ns": 0.869
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "merge_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mfsr_tb",
    "files": [
      "rtl/macros/fakeram_256x64.v",
      "rtl/macros/fakeram7_128x64.v",
      "model/mfsr_model_pkg.sv",
      "tb/mfsr_tb_pkg.sv",
      "tb/mfsr_ahb_master.sv",
      "tb/mfsr_stream_source.sv",
      "tb/mfsr_stream_sink.sv",
      "tb/mfsr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=edges +seed=1",
      "+test=ahb_error",
      "+test=bands +seed=1",
      "+test=order",
      "+test=disable",
      "+test=stall",
      "+test=resets",
      "+test=reset_min",
      "+test=errors",
      "+test=errors +period_ns=5.0",
      "+test=tile_edges +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mfsr_model_pkg.sv",
  "macros": [
    {
      "name": "mfsr_lane",
      "model": "rtl/lane/mfsr_lane.sv"
    },
    {
      "name": "fakeram_256x64",
      "model": "rtl/macros/fakeram_256x64.v"
    },
    {
      "name": "fakeram7_128x64",
      "model": "rtl/macros/fakeram7_128x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.tcl",
    "sdc": [
      "constraints/mfsr.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
