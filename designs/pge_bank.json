{
  "top": "pge_bank",
  "files": [
    "rtl/pge_pkg.sv",
    "rtl/pge_hash.sv",
    "rtl/pge_clock_gate.sv",
    "rtl/pge_sram_256x128.sv",
    "rtl/pge_sram_256x64.sv",
    "rtl/pge_fifo.sv",
    "rtl/pge_bank_fifo.sv",
    "rtl/pge_bank_load.sv",
    "rtl/pge_bank_read.sv",
    "rtl/pge_bank_store.sv",
    "rtl/pge_lane_config.sv",
    "rtl/pge_probe.sv",
    "rtl/pge_mac_array.sv",
    "rtl/pge_pool.sv",
    "rtl/pge_lane.sv",
    "rtl/pge_bank.sv"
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
    "top": "pge_tb",
    "files": [
      "rtl/pge_skid_buffer.sv",
      "rtl/pge_reset_pipeline.sv",
      "rtl/pge_decoder.sv",
      "rtl/pge_dispatcher.sv",
      "rtl/pge_crossbar.sv",
      "rtl/pge_collector.sv",
      "rtl/pge_top.sv",
      "tb/pge_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_bank_0",
    "plusargs": [
      "+test=basic +seed=1",
      "+test=edges +seed=2",
      "+test=limits +seed=3",
      "+test=phases +seed=4",
      "+test=dense +seed=5",
      "+test=backpressure +seed=6",
      "+test=hotbank +seed=7",
      "+test=partial +seed=8",
      "+test=reset_entry +seed=33",
      "+test=workload +seed=10",
      "+test=reset +seed=21",
      "+test=start +seed=12 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pge_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pge_bank/config.mk",
    "sdc": [
      "constraints/pge_bank.func.sdc"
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
