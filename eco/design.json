{
  "top": "nmb",
  "files": [
    "build/eco1/src/rtl/nmb_sync.sv",
    "build/eco1/src/rtl/nmb_reset_sync.sv",
    "build/eco1/src/rtl/nmb_clock_gate.sv",
    "build/eco1/src/rtl/nmb_sram_256x32.sv",
    "build/eco1/src/rtl/nmb_sram_256x128.sv",
    "build/eco1/src/rtl/nmb_ahb_registers.sv",
    "build/eco1/src/rtl/nmb_build.sv",
    "build/eco1/src/rtl/nmb_voxel_list.sv",
    "build/eco1/src/rtl/nmb_offset.sv",
    "build/eco1/src/rtl/nmb_lane.sv",
    "build/eco1/src/rtl/nmb_output.sv",
    "build/eco1/src/rtl/nmb_control.sv",
    "build/eco1/src/rtl/nmb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "nmb_tb",
    "files": [
      "build/eco1/src/model/nmb_model.sv",
      "build/eco1/src/tb/nmb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=edges",
      "+test=errors",
      "+test=alarm +then=droop",
      "+test=reset_core +then=droop_resets",
      "+test=reset_fabric",
      "+test=reset_min",
      "+test=reset_scan",
      "+test=registers",
      "+test=tree"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/nmb_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "droop_thermal_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/nmb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
