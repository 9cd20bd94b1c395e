{
  "top": "jubbah_itp",
  "files": [
    "rtl/itp_pkg.sv",
    "rtl/itp_sync.sv",
    "rtl/itp_reset_sync.sv",
    "rtl/itp_clock_gate.sv",
    "rtl/itp_sram_128x64.sv",
    "rtl/itp_lfsr.sv",
    "rtl/itp_hash.sv",
    "rtl/itp_history.sv",
    "rtl/itp_table.sv",
    "rtl/itp_chooser.sv",
    "rtl/itp_select.sv",
    "rtl/itp_records.sv",
    "rtl/itp_update.sv",
    "rtl/itp_apb.sv",
    "rtl/jubbah_itp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "apb_pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "jubbah_itp_tb",
    "files": ["tb/jubbah_itp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=slow_backend",
      "+test=resets",
      "+test=stall",
      "+test=mispredict",
      "+test=wrongpath",
      "+test=flush",
      "+test=parity",
      "+test=hotloop",
      "+test=apb",
      "+test=random"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/itp_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
