{
  "top": "tsd",
  "files": [
    "rtl/tsd_sync.sv",
    "rtl/tsd_reset_sync.sv",
    "rtl/tsd_clock_gate.sv",
    "rtl/tsd_ram_1r1w.sv",
    "rtl/tsd_ram_sp.sv",
    "rtl/tsd_input.sv",
    "rtl/tsd_fwd4.sv",
    "rtl/tsd_fwd8.sv",
    "rtl/tsd_quant_lane.sv",
    "rtl/tsd_inv4.sv",
    "rtl/tsd_inv8.sv",
    "rtl/tsd_recon.sv",
    "rtl/tsd_frontend.sv",
    "rtl/tsd_bit_table.sv",
    "rtl/tsd_ctx_update.sv",
    "rtl/tsd_rate4.sv",
    "rtl/tsd_rate8.sv",
    "rtl/tsd_ctx_port.sv",
    "rtl/tsd_decide.sv",
    "rtl/tsd_output.sv",
    "rtl/tsd_regs.sv",
    "rtl/tsd_sched.sv",
    "rtl/tsd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsd_tb",
    "files": [
      "tb/tsd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=random +case=random +seed=1",
      "+test=backpressure +case=random +seed=2",
      "+test=registers +case=tables +seed=3",
      "+test=banks +case=tables +seed=4",
      "+test=contexts +case=contexts +seed=5",
      "+test=core_reset +case=random +seed=6 +reg_phase_ns=0.9",
      "+test=register_reset +case=random +seed=7 +reg_phase_ns=2.6",
      "+test=extremes +case=extremes +seed=8",
      "+test=thresholds +case=thresholds +seed=9",
      "+test=test_mode +case=random +seed=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tsd.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_64x28",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_mb",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T H.264, Advanced video coding for generic audiovisual services"
    ]
  }
}
