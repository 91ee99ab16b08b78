{
  "top": "dispur_pcs",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/residue_ram.sv",
    "rtl/lane_fifo.sv",
    "rtl/ingress_steer.sv",
    "rtl/marker_insert.sv",
    "rtl/credit_issuer.sv",
    "rtl/credit_port.sv",
    "rtl/vl_sequencer.sv",
    "rtl/pcs_ingress.sv",
    "rtl/merge_unit.sv",
    "rtl/residue_ctrl.sv",
    "rtl/lane_packer.sv",
    "rtl/pcs_slice.sv",
    "rtl/pcs_partition.sv",
    "rtl/ingress_retime.sv",
    "rtl/ahb_slave.sv",
    "rtl/reg_bus_master.sv",
    "rtl/reg_station.sv",
    "rtl/dispur_pcs.sv"
  ],
  "spec": "doc/specification.rst",
  "model": "tb/pcs_ref_pkg.sv",
  "platform": "asap7",
  "goal": {
    "figure": "bench_blocks_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "serdes_clk",
      "period_ns": 1.24122,
      "target_ns": 1.24122
    },
    {
      "port": "ahb_hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "serdes_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "macros": [
    "fakeregfile_64x64",
    "pcs_partition"
  ],
  "bench": {
    "top": "dispur_pcs_tb",
    "files": [
      "tb/pcs_ref_pkg.sv",
      "tb/dispur_pcs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=bursts",
      "+test=markers",
      "+test=reconfig",
      "+test=period",
      "+test=core_reset",
      "+test=serdes_reset",
      "+test=ahb_reset",
      "+test=registers",
      "+test=drain_short",
      "+test=drain_long"
    ],
    "timescale": "1ns/1ps"
  },
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/dispur_pcs.func.sdc"
    ]
  }
}