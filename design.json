{
  "top": "rde_top",
  "files": [
    "rtl/rde_pkg.sv",
    "rtl/rde_agu.sv",
    "rtl/rde_apb.sv",
    "rtl/rde_clock_gate.sv",
    "rtl/rde_completion.sv",
    "rtl/rde_counter.sv",
    "rtl/rde_csr.sv",
    "rtl/rde_egress.sv",
    "rtl/rde_ingress.sv",
    "rtl/rde_list_write.sv",
    "rtl/rde_map_front.sv",
    "rtl/rde_reset_sync.sv",
    "rtl/rde_rotator.sv",
    "rtl/rde_sram_128x64.sv",
    "rtl/rde_sram_256x128.sv",
    "rtl/rde_sram_256x64.sv",
    "rtl/rde_sram_64x256.sv",
    "rtl/rde_staging.sv",
    "rtl/rde_sync.sv",
    "rtl/rde_tlp_build.sv",
    "rtl/rde_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rde_tb",
    "files": [
      "tb/rde_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=prp_random +seed=2",
      "+test=sgl_random +seed=3",
      "+test=passes +seed=4",
      "+test=backpressure +seed=5",
      "+test=interleave +seed=6",
      "+test=errors +seed=7",
      "+test=races +seed=8",
      "+test=apb",
      "+test=resets +seed=10",
      "+test=boundaries",
      "+test=phases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rde_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/rde_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}