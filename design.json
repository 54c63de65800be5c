{
  "top": "pilaster_icu",
  "files": [
    "rtl/icu_pkg.sv",
    "rtl/icu_sync.sv",
    "rtl/icu_clock_gate.sv",
    "rtl/icu_ram_bank.sv",
    "rtl/icu_ram_atom.sv",
    "rtl/icu_bank.sv",
    "rtl/icu_xbar.sv",
    "rtl/icu_lane_mul.sv",
    "rtl/icu_lane_wb.sv",
    "rtl/icu_lane.sv",
    "rtl/icu_atom_mul.sv",
    "rtl/icu_fanout_reg.sv",
    "rtl/icu_atom_slice.sv",
    "rtl/icu_pos_fifo.sv",
    "rtl/icu_atom.sv",
    "rtl/icu_step_seq.sv",
    "rtl/pilaster_icu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pilaster_icu_tb",
    "files": [
      "tb/pilaster_icu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload +workload",
      "+case=workload +gaps +stall +seed=2",
      "+case=partial +gaps +seed=3",
      "+case=corners",
      "+case=collision",
      "+case=badpkt +gaps +seed=4",
      "+case=reset_kick +seed=5",
      "+case=reset_out +stall +seed=6",
      "+case=reset_cfg +seed=7",
      "+case=meet +gaps +stall +seed=13",
      "+case=crossbank +gaps +stall +seed=9",
      "+case=reset_pass +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/icu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
