{
  "top": "ll_port",
  "files": [
    "rtl/ll_pkg.sv",
    "rtl/ll_sync.sv",
    "rtl/ll_reset_sync.sv",
    "rtl/ll_clock_gate.sv",
    "rtl/ll_sram_route.sv",
    "rtl/ll_sram_replay.sv",
    "rtl/ll_rf_ingress.sv",
    "rtl/ll_lane_rx.sv",
    "rtl/ll_elastic_buf.sv",
    "rtl/ll_deskew.sv",
    "rtl/ll_flit_check.sv",
    "rtl/ll_route.sv",
    "rtl/ll_ingress_buf.sv",
    "rtl/ll_link_ctrl.sv",
    "rtl/ll_egress_arb.sv",
    "rtl/ll_tx.sv",
    "rtl/ll_tx_protect.sv",
    "rtl/ll_tx_fifo.sv",
    "rtl/ll_tx_lane.sv",
    "rtl/ll_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9433,
      "target_ns": 0.9433
    },
    {
      "port": "rx_lclk0",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_lclk1",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_lclk2",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_lclk3",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_tx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ll_port_tb",
    "files": [
      "tests/cases/ll_flit_vectors.sv",
      "tb/ll_ref_pkg.sv",
      "tb/ll_score_pkg.sv",
      "tb/ll_lanes_pkg.sv",
      "tb/ll_partner_pkg.sv",
      "tb/ll_crossbar_pkg.sv",
      "tb/ll_port_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=one_vc",
      "+test=fec",
      "+test=replay",
      "+test=config",
      "+test=resets",
      "+test=reset_min",
      "+test=init",
      "+test=abort",
      "+test=skew",
      "+test=l1",
      "+test=slip"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ll_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_flit",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
