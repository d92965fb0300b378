{
  "top": "onega_cs",
  "files": [
    "rtl/onega_cs_pkg.sv",
    "rtl/ocs_area_multiplier.sv",
    "rtl/ocs_cand_intake.sv",
    "rtl/ocs_capture.sv",
    "rtl/ocs_clock_gate.sv",
    "rtl/ocs_decode.sv",
    "rtl/ocs_distance.sv",
    "rtl/ocs_ghost_bank.sv",
    "rtl/ocs_issue.sv",
    "rtl/ocs_lane.sv",
    "rtl/ocs_output.sv",
    "rtl/ocs_record_store.sv",
    "rtl/ocs_regs.sv",
    "rtl/ocs_reset_sync.sv",
    "rtl/ocs_rho_intake.sv",
    "rtl/ocs_score.sv",
    "rtl/ocs_sort.sv",
    "rtl/ocs_sp_ram256.sv",
    "rtl/ocs_sync2.sv",
    "rtl/ocs_tp_ram128.sv",
    "rtl/ocs_tp_ram64.sv",
    "rtl/ocs_update.sv",
    "rtl/onega_cs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 10,
      "target_ns": 10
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
      "active": "low"
    }
  ],
  "bench": {
    "top": "onega_cs_tb",
    "files": [
      "tb/onega_cs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=overflow",
      "+test=empty",
      "+test=rho_slip",
      "+test=reset_core +seed=5",
      "+test=reset_reg +seed=2",
      "+test=registers +seed=3",
      "+test=clustered",
      "+test=repeat_positions",
      "+test=edges +seed=4",
      "+test=dense_conflicts"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/onega_cs_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/onega_cs_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
