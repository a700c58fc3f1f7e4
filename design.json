{
  "top": "orxeq",
  "files": [
    "rtl/orxeq.sv",
    "rtl/orxeq_bfp_mac.sv",
    "rtl/orxeq_capture.sv",
    "rtl/orxeq_clock_gate.sv",
    "rtl/orxeq_dump.sv",
    "rtl/orxeq_farrow.sv",
    "rtl/orxeq_filter_sum.sv",
    "rtl/orxeq_frontend.sv",
    "rtl/orxeq_lane.sv",
    "rtl/orxeq_lite_regs.sv",
    "rtl/orxeq_nco.sv",
    "rtl/orxeq_output.sv",
    "rtl/orxeq_quarter_wave.sv",
    "rtl/orxeq_reciprocal.sv",
    "rtl/orxeq_reset_sync.sv",
    "rtl/orxeq_residual.sv",
    "rtl/orxeq_sequencer.sv",
    "rtl/orxeq_solver.sv",
    "rtl/orxeq_solver_multiplier.sv",
    "rtl/orxeq_sram_capture.sv",
    "rtl/orxeq_sram_corr.sv",
    "rtl/orxeq_sram_system.sv",
    "rtl/orxeq_sync_pipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "lite_clk",
      "period_ns": 1.88236,
      "target_ns": 1.88236
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "orxeq_tb",
    "files": [
      "tb/orxeq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 37,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=full_scale +seed=1",
      "+test=lo_phase +seed=2",
      "+test=echo +cases=echo,clean_4,clean_8 +seed=3",
      "+test=bpsk +cases=bpsk,pivot_double,bpsk_lo +seed=4",
      "+test=zero_obs +cases=zero_obs,obs_high +seed=5",
      "+test=nco_pivot +cases=nco_pivot,start_freq,offset +seed=6",
      "+test=lag_edge +cases=lag_edge,lag_5,window +seed=7",
      "+test=convergence +cases=not_converged,diverged +seed=8",
      "+test=resets +seed=9",
      "+test=crossings +seed=10",
      "+test=interfaces +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/orxeq.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/orxeq_func.sdc",
      "constraints/orxeq_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_align_cycles",
    "claimed": 48575
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}