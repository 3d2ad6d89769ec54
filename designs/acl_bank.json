{
  "top": "acl_bank",
  "files": [
    "rtl/common/acl_pkg.sv",
    "rtl/common/acl_clock_gate.sv",
    "rtl/common/acl_sram_128x64.sv",
    "rtl/common/acl_sram_256x128.sv",
    "rtl/common/acl_sram_256x64.sv",
    "rtl/bank/acl_bank.sv",
    "rtl/bank/acl_bank_first_hit.sv",
    "rtl/bank/acl_bank_match.sv",
    "rtl/bank/acl_bank_rows.sv",
    "rtl/bank/acl_bank_valid.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "acl_bank_tb",
    "files": [
      "tb/acl_bank_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=copy",
      "+test=cases",
      "+test=reset",
      "+test=reset_busy",
      "+test=edges",
      "+test=sweep",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acl_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/acl_bank/config.mk",
    "sdc": [
      "constraints/acl_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
