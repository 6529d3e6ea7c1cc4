{
  "top": "rce_hash",
  "files": [
    "build/eco/src/rtl/rce_pkg.sv",
    "build/eco/src/rtl/rce_clock_gate.sv",
    "build/eco/src/rtl/rce_sram_256x128.sv",
    "build/eco/src/rtl/rce_hash.sv",
    "build/eco/src/rtl/rce_hash_arbiter.sv",
    "build/eco/src/rtl/rce_hash_bank.sv",
    "build/eco/src/rtl/rce_hash_clear.sv",
    "build/eco/src/rtl/rce_hash_fifo.sv",
    "build/eco/src/rtl/rce_hash_index.sv",
    "build/eco/src/rtl/rce_hash_insert.sv",
    "build/eco/src/rtl/rce_hash_queue.sv",
    "build/eco/src/rtl/rce_hash_response.sv",
    "build/eco/src/rtl/rce_hash_serve.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rce_hash_tb",
    "files": [
      "build/eco/src/tb/rce_hash_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=clear +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=latency +seed=2",
      "+test=sustained +seed=3",
      "+test=conflicts +seed=4",
      "+test=inserts +seed=5",
      "+test=random +seed=6",
      "+test=random +seed=7",
      "+test=reset +seed=8 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=rotation +seed=9",
      "+test=z_keys +seed=10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rce_hash/config.mk",
    "sdc": [
      "constraints/rce_hash.func.sdc",
      "constraints/rce_hash.shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
