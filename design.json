{
  "top": "serow_rue",
  "files": [
    "rtl/serow_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_bank.sv",
    "rtl/hist_bank.sv",
    "rtl/ingress.sv",
    "rtl/scan_seq.sv",
    "rtl/read_mux.sv",
    "rtl/filter_lane.sv",
    "rtl/peak_picker.sv",
    "rtl/pairing.sv",
    "rtl/egress.sv",
    "rtl/ring_node.sv",
    "rtl/cfg_sync.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/serow_rue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "serow_tb",
    "files": [
      "model/serow_model.sv",
      "tb/serow_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 150,
    "plusargs": [
      "+test=workload",
      "+test=low_counts,bin_counts",
      "+test=full_queue,saturate",
      "+test=saturated_bit,same_word",
      "+test=wrap",
      "+test=pairing",
      "+test=backpressure,malformed",
      "+test=ring",
      "+test=reset_ports,resets",
      "+test=bist",
      "+test=random",
      "+test=ready_race"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/serow_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/serow_rue.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
