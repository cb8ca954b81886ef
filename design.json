{
  "top": "bejar_cvk",
  "files": [
    "rtl/cvk_pkg.sv",
    "rtl/cvk_sync.sv",
    "rtl/cvk_reset_sync.sv",
    "rtl/cvk_clock_gate.sv",
    "rtl/cvk_clock_ctrl.sv",
    "rtl/cvk_ahb_regs.sv",
    "rtl/cvk_lattice_queue.sv",
    "rtl/cvk_sampler.sv",
    "rtl/cvk_pixel_in.sv",
    "rtl/cvk_matrix.sv",
    "rtl/cvk_cordic.sv",
    "rtl/cvk_lattice_index.sv",
    "rtl/cvk_sram_256x64.sv",
    "rtl/cvk_lattice.sv",
    "rtl/cvk_interp.sv",
    "rtl/cvk_cluster.sv",
    "rtl/cvk_fg_delay.sv",
    "rtl/cvk_output.sv",
    "rtl/bejar_cvk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "vclk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "vrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bejar_cvk_tb",
    "files": [
      "model/cvk_model_pkg.sv",
      "tb/cvk_tb_pkg.sv",
      "tb/bejar_cvk_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=resets",
      "+test=blanking",
      "+test=commit",
      "+test=enable",
      "+test=sampler",
      "+test=fullscale",
      "+test=ahb",
      "+test=link",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cvk_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bejar_cvk.sdc"
    ]
  },
  "goal": {
    "figure": "bench_keys_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
