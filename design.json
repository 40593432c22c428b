{
  "top": "cgra_tile",
  "files": [
    "rtl/cgra_pkg.sv",
    "rtl/bank_ctrl.sv",
    "rtl/cfg_bus.sv",
    "rtl/cgra_column.sv",
    "rtl/cgra_tile.sv",
    "rtl/clock_gate.sv",
    "rtl/col_port.sv",
    "rtl/noc_rx.sv",
    "rtl/noc_tx.sv",
    "rtl/out_engine.sv",
    "rtl/pe.sv",
    "rtl/pe_mul.sv",
    "rtl/pkt_decode.sv",
    "rtl/prefix_adder.sv",
    "rtl/reset_sync.sv",
    "rtl/scheduler.sv",
    "rtl/sram_256x32.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_noc",
      "period_ns": 0.9091,
      "target_ns": 0.9091
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_noc_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cgra_tile_tb",
    "files": [
      "tb/cgra_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=stream",
      "+test=scheduler",
      "+test=switch",
      "+test=multiply",
      "+test=bank_full",
      "+test=odd_count",
      "+test=core_reset",
      "+test=noc_reset",
      "+test=backpressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cgra_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cgra_tile/setup.tcl",
    "sdc": [
      "constraints/cgra_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Control-flow-decoupled dynamic scheduling for reconfigurable arrays"
    ]
  }
}