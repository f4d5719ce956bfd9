{
  "top": "balloch_txas",
  "files": [
    "rtl/txas_sync.sv",
    "rtl/txas_reset_sync.sv",
    "rtl/txas_clock_gate.sv",
    "rtl/txas_sram_mac.sv",
    "rtl/txas_sram_vlan.sv",
    "rtl/txas_sram_policy.sv",
    "rtl/txas_sram_counter.sv",
    "rtl/txas_class_table.sv",
    "rtl/txas_parser.sv",
    "rtl/txas_hold.sv",
    "rtl/txas_verdict_fifo.sv",
    "rtl/txas_rewrite.sv",
    "rtl/txas_rx_slice.sv",
    "rtl/txas_tx_slice.sv",
    "rtl/txas_lane.sv",
    "rtl/txas_lookup.sv",
    "rtl/txas_counters.sv",
    "rtl/txas_reg_mgmt.sv",
    "rtl/txas_reg_core.sv",
    "rtl/balloch_txas.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "mgmt_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "balloch_txas_tb",
    "files": [
      "tb/txas_model_pkg.sv",
      "tb/balloch_txas_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=2",
      "+test=latency +seed=3",
      "+test=regtraffic +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_mgmt +seed=6",
      "+test=reset_ack +seed=7",
      "+test=onebeat +seed=8",
      "+test=reset_both +seed=9 +verilator+rand+reset+2",
      "+test=frames +seed=10",
      "+test=race +seed=11",
      "+test=stall_reserve +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/txas_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/balloch_txas_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
