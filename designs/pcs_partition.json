{
  "top": "pcs_partition",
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
    "rtl/pcs_partition.sv"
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
    }
  ],
  "macros": [
    "fakeregfile_64x64"
  ],
  "bench": {
    "top": "dispur_pcs_tb",
    "files": [
      "rtl/ingress_retime.sv",
      "rtl/ahb_slave.sv",
      "rtl/reg_bus_master.sv",
      "rtl/reg_station.sv",
      "rtl/dispur_pcs.sv",
      "tb/pcs_ref_pkg.sv",
      "tb/dispur_pcs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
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
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0"
  },
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/pcs_partition.func.sdc"
    ]
  }
}