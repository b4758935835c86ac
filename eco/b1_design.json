{
  "top": "rxe",
  "files": [
    "build/rxe/b1/src/rtl/rxe_pkg.sv",
    "build/rxe/b1/src/rtl/rxe_reset_sync.sv",
    "build/rxe/b1/src/rtl/rxe_clock_gate.sv",
    "build/rxe/b1/src/rtl/rxe_sram_sp.sv",
    "build/rxe/b1/src/rtl/rxe_sram_tp.sv",
    "build/rxe/b1/src/rtl/rxe_toeplitz.sv",
    "build/rxe/b1/src/rtl/rxe_parse_lane.sv",
    "build/rxe/b1/src/rtl/rxe_ingress.sv",
    "build/rxe/b1/src/rtl/rxe_qsel.sv",
    "build/rxe/b1/src/rtl/rxe_commit.sv",
    "build/rxe/b1/src/rtl/rxe_refill.sv",
    "build/rxe/b1/src/rtl/rxe_staging.sv",
    "build/rxe/b1/src/rtl/rxe_hdr_packer.sv",
    "build/rxe/b1/src/rtl/rxe_dat_packer.sv",
    "build/rxe/b1/src/rtl/rxe_wr_sched.sv",
    "build/rxe/b1/src/rtl/rxe_cpl.sv",
    "build/rxe/b1/src/rtl/rxe_csr.sv",
    "build/rxe/b1/src/rtl/rxe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "ctl_clk",
      "period_ns": 1.4814,
      "target_ns": 1.4814
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxe_tb",
    "files": [
      "build/rxe/b1/src/tb/rxe_ref_pkg.sv",
      "build/rxe/b1/src/tb/rxe_frame_pkg.sv",
      "build/rxe/b1/src/tb/rxe_traffic_pkg.sv",
      "build/rxe/b1/src/tb/rxe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=burst +seed=1",
      "+test=bank +seed=1",
      "+test=refill +seed=1",
      "+test=overrun +seed=1",
      "+test=rewrite +seed=1",
      "+test=framing +seed=1",
      "+test=parse +seed=1",
      "+test=backpressure +seed=1",
      "+test=core_reset +seed=1",
      "+test=ctl_reset +seed=1",
      "+test=csr +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/rxe/b1/src/tb/rxe_ref_pkg.sv",
  "macros": [
    "rxe_sp_32x46",
    "rxe_sp_256x64",
    "rxe_tp_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rxe.sdc"
    ]
  },
  "goal": {
    "figure": "bench_start_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
