{
  "top": "vqe",
  "files": [
    "rtl/vqe_clock_gate.sv",
    "rtl/vqe_sync.sv",
    "rtl/vqe_sram_128x64.sv",
    "rtl/vqe_sram_256x128.sv",
    "rtl/vqe_fp8_mul.sv",
    "rtl/vqe_fx_to_fp32.sv",
    "rtl/vqe_fp32_add.sv",
    "rtl/vqe_index.sv",
    "rtl/vqe_gather.sv",
    "rtl/vqe_codebook.sv",
    "rtl/vqe_actbuf.sv",
    "rtl/vqe_load.sv",
    "rtl/vqe_lane.sv",
    "rtl/vqe_scale_acc.sv",
    "rtl/vqe_result.sv",
    "rtl/vqe_csr.sv",
    "rtl/vqe_ring.sv",
    "rtl/vqe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1,
      "target_ns": 1
    },
    {
      "port": "clk_cfg",
      "period_ns": 2,
      "target_ns": 2
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vqe_tb",
    "files": [
      "tb/vqe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=numerics",
      "+test=conflicts",
      "+test=loads",
      "+test=csr",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=malformed",
      "+test=lanes",
      "+test=random"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/vqe_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/vqe.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
