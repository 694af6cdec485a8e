{
  "top": "hrpd",
  "files": [
    "rtl/hrpd_sync.sv",
    "rtl/hrpd_reset_sync.sv",
    "rtl/hrpd_reset_fanout.sv",
    "rtl/hrpd_clock_gate.sv",
    "rtl/hrpd_axis_in.sv",
    "rtl/hrpd_fwd_head.sv",
    "rtl/hrpd_cordic_angle.sv",
    "rtl/hrpd_power_chain.sv",
    "rtl/hrpd_replica_gain.sv",
    "rtl/hrpd_cordic_rotator.sv",
    "rtl/hrpd_trim_mult.sv",
    "rtl/hrpd_phase_project.sv",
    "rtl/hrpd_code_out.sv",
    "rtl/hrpd_forward.sv",
    "rtl/hrpd_sram_256x64.sv",
    "rtl/hrpd_est_seq.sv",
    "rtl/hrpd_capture.sv",
    "rtl/hrpd_readout.sv",
    "rtl/hrpd_basis_gen.sv",
    "rtl/hrpd_basis_energy.sv",
    "rtl/hrpd_cubic_interp.sv",
    "rtl/hrpd_correlator.sv",
    "rtl/hrpd_delay_track.sv",
    "rtl/hrpd_lms.sv",
    "rtl/hrpd_est.sv",
    "rtl/hrpd_coef_bank.sv",
    "rtl/hrpd_ring_regs.sv",
    "rtl/hrpd_ring_node.sv",
    "rtl/hrpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hrpd_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/hrpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=offset255",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=crossing_resets",
      "+test=gated_reset",
      "+test=ring_access",
      "+test=datapath_edges",
      "+test=estimation_edges",
      "+test=ratio_edges",
      "+test=switch_ownership",
      "+test=tracker"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hrpd_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_forward_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
