{
  "top": "cleburne_arf",
  "files": [
    "rtl/arf_pkg.sv",
    "rtl/arf_clock_gate.sv",
    "rtl/arf_clock_mux.sv",
    "rtl/arf_sync.sv",
    "rtl/arf_reset_sync.sv",
    "rtl/arf_partition.sv",
    "rtl/arf_scoreboard.sv",
    "rtl/arf_drain_sequencer.sv",
    "rtl/arf_load_sequencer.sv",
    "rtl/arf_column.sv",
    "rtl/arf_crossbar.sv",
    "rtl/arf_transposer.sv",
    "rtl/arf_status.sv",
    "rtl/arf_apb_regs.sv",
    "rtl/cleburne_arf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "arf_tb",
    "files": [
      "tb/arf_model.sv",
      "tb/arf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=1",
      "+test=quarter +seed=1",
      "+test=random +seed=1",
      "+test=ownership +seed=1",
      "+test=errors +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_apb +seed=1",
      "+test=apb +seed=1",
      "+test=gating +seed=1",
      "+test=random +seed=2",
      "+test=contention +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/arf_model.sv",
  "macros": ["arf_partition"],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/cleburne_arf.tcl",
    "sdc": [
      "constraints/cleburne_arf.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_cycles_per_row",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
