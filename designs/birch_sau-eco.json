{
  "top": "birch_sau",
  "files": [
    "build/birch_sau-eco/src/rtl/birch_sau_pkg.sv",
    "build/birch_sau-eco/src/rtl/birch_sau.sv",
    "build/birch_sau-eco/src/rtl/clock_gate.sv",
    "build/birch_sau-eco/src/rtl/reset_sync.sv",
    "build/birch_sau-eco/src/rtl/reset_test_mux.sv",
    "build/birch_sau-eco/src/rtl/sau_admit.sv",
    "build/birch_sau-eco/src/rtl/sau_axi_regs.sv",
    "build/birch_sau-eco/src/rtl/sau_bank.sv",
    "build/birch_sau-eco/src/rtl/sau_bank_queue.sv",
    "build/birch_sau-eco/src/rtl/sau_lane.sv",
    "build/birch_sau-eco/src/rtl/sau_lane_index.sv",
    "build/birch_sau-eco/src/rtl/sau_lane_interp.sv",
    "build/birch_sau-eco/src/rtl/sau_lane_position.sv",
    "build/birch_sau-eco/src/rtl/sau_lane_rotate.sv",
    "build/birch_sau-eco/src/rtl/sau_lane_sqrt.sv",
    "build/birch_sau-eco/src/rtl/sau_lane_squares.sv",
    "build/birch_sau-eco/src/rtl/sau_lane_table.sv",
    "build/birch_sau-eco/src/rtl/sau_lane_windows.sv",
    "build/birch_sau-eco/src/rtl/sau_merge.sv",
    "build/birch_sau-eco/src/rtl/sau_part.sv",
    "build/birch_sau-eco/src/rtl/sau_pulse_decoder.sv",
    "build/birch_sau-eco/src/rtl/sau_reset.sv",
    "build/birch_sau-eco/src/rtl/sau_skid.sv",
    "build/birch_sau-eco/src/rtl/sau_sweep.sv",
    "build/birch_sau-eco/src/rtl/sau_tile_port.sv",
    "build/birch_sau-eco/src/rtl/sau_transport.sv",
    "build/birch_sau-eco/src/rtl/sau_windows.sv",
    "build/birch_sau-eco/src/rtl/sram_2p_256x32.sv",
    "build/birch_sau-eco/src/rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "axi_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "birch_sau_tb",
    "files": [
      "build/birch_sau-eco/src/tb/axi_checker.sv",
      "build/birch_sau-eco/src/tb/latency_checker.sv",
      "build/birch_sau-eco/src/tb/stream_checker.sv",
      "build/birch_sau-eco/src/tb/tile_checker.sv",
      "build/birch_sau-eco/src/tb/birch_sau_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=spread",
      "+test=random",
      "+test=unload",
      "+test=window",
      "+test=axi",
      "+test=pulse_errors",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_axi +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_access +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_window +verilator+rand+reset+2 +verilator+seed+13"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/birch_sau_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "sau_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/birch_sau.tcl",
    "sdc": [
      "constraints/birch_sau_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
