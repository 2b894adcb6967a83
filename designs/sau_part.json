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
    "top": "sau_part_tb",
    "files": [
      "tb/sau_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/part_cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+case=workload",
      "+case=lanes",
      "+case=edges",
      "+case=reuse",
      "+case=bank",
      "+case=forward",
      "+case=reset +verilator+rand+reset+2 +verilator+seed+3",
      "+case=reset_late +verilator+rand+reset+2 +verilator+seed+5"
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
