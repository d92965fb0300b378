{
  "top": "onega_cs",
  "files": [
    "build/eco/src/rtl/onega_cs_pkg.sv",
    "build/eco/src/rtl/ocs_area_multiplier.sv",
    "build/eco/src/rtl/ocs_cand_intake.sv",
    "build/eco/src/rtl/ocs_capture.sv",
    "build/eco/src/rtl/ocs_clock_gate.sv",
    "build/eco/src/rtl/ocs_decode.sv",
    "build/eco/src/rtl/ocs_distance.sv",
    "build/eco/src/rtl/ocs_ghost_bank.sv",
    "build/eco/src/rtl/ocs_issue.sv",
    "build/eco/src/rtl/ocs_lane.sv",
    "build/eco/src/rtl/ocs_output.sv",
    "build/eco/src/rtl/ocs_record_store.sv",
    "build/eco/src/rtl/ocs_regs.sv",
    "build/eco/src/rtl/ocs_reset_sync.sv",
    "build/eco/src/rtl/ocs_rho_intake.sv",
    "build/eco/src/rtl/ocs_score.sv",
    "build/eco/src/rtl/ocs_sort.sv",
    "build/eco/src/rtl/ocs_sp_ram256.sv",
    "build/eco/src/rtl/ocs_sync2.sv",
    "build/eco/src/rtl/ocs_tp_ram128.sv",
    "build/eco/src/rtl/ocs_tp_ram64.sv",
    "build/eco/src/rtl/ocs_update.sv",
    "build/eco/src/rtl/onega_cs.sv"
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
      "build/eco/src/tb/onega_cs_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=stalls +seed=1 +cases=build/eco/src/tests/cases",
      "+test=overflow +cases=build/eco/src/tests/cases",
      "+test=empty +cases=build/eco/src/tests/cases",
      "+test=rho_slip +cases=build/eco/src/tests/cases",
      "+test=reset_core +seed=5 +cases=build/eco/src/tests/cases",
      "+test=reset_reg +seed=2 +cases=build/eco/src/tests/cases",
      "+test=registers +seed=3 +cases=build/eco/src/tests/cases",
      "+test=clustered +cases=build/eco/src/tests/cases",
      "+test=repeat_positions +cases=build/eco/src/tests/cases",
      "+test=edges +seed=4 +cases=build/eco/src/tests/cases",
      "+test=dense_conflicts +then=rotation +cases=build/eco/src/tests/cases"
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
