{
  "top": "sau_part",
  "files": [
    "rtl/birch_sau_pkg.sv",
    "rtl/sau_part.sv",
    "rtl/sau_lane.sv",
    "rtl/sau_lane_windows.sv",
    "rtl/sau_lane_position.sv",
    "rtl/sau_lane_squares.sv",
    "rtl/sau_lane_sqrt.sv",
    "rtl/sau_lane_index.sv",
    "rtl/sau_lane_table.sv",
    "rtl/sau_lane_interp.sv",
    "rtl/sau_lane_rotate.sv",
    "rtl/sau_bank.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_test_mux.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "birch_sau_tb",
    "files": [
      "rtl/birch_sau.sv",
      "rtl/reset_sync.sv",
      "rtl/sau_admit.sv",
      "rtl/sau_axi_regs.sv",
      "rtl/sau_bank_queue.sv",
      "rtl/sau_merge.sv",
      "rtl/sau_pulse_decoder.sv",
      "rtl/sau_reset.sv",
      "rtl/sau_skid.sv",
      "rtl/sau_sweep.sv",
      "rtl/sau_tile_port.sv",
      "rtl/sau_transport.sv",
      "rtl/sau_windows.sv",
      "rtl/sync_2ff.sv",
      "tb/axi_checker.sv",
      "tb/latency_checker.sv",
      "tb/stream_checker.sv",
      "tb/tile_checker.sv",
      "tb/birch_sau_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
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
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sau_part.tcl",
    "sdc": [
      "constraints/sau_part_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
