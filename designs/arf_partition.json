{
  "top": "arf_partition",
  "files": [
    "rtl/arf_pkg.sv",
    "rtl/arf_clock_gate.sv",
    "rtl/arf_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "arf_tb",
    "files": [
      "rtl/arf_clock_mux.sv",
      "rtl/arf_sync.sv",
      "rtl/arf_reset_sync.sv",
      "rtl/arf_scoreboard.sv",
      "rtl/arf_drain_sequencer.sv",
      "rtl/arf_load_sequencer.sv",
      "rtl/arf_column.sv",
      "rtl/arf_crossbar.sv",
      "rtl/arf_transposer.sv",
      "rtl/arf_status.sv",
      "rtl/arf_apb_regs.sv",
      "rtl/cleburne_arf.sv",
      "tb/arf_model.sv",
      "tb/arf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_partition0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/arf_partition.tcl",
    "sdc": [
      "constraints/arf_partition.func.sdc"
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
