{
  "top": "dslash_tile",
  "files": [
    "rtl/dslash_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/test_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/version_ties.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/apb_regs.sv",
    "rtl/config_sync.sv",
    "rtl/neighbor_agu.sv",
    "rtl/read_crossbar.sv",
    "rtl/link_reader.sv",
    "rtl/mac_lane.sv",
    "rtl/output_stage.sv",
    "rtl/fill_unit.sv",
    "rtl/site_sequencer.sv",
    "rtl/dslash_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk0",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk1",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk2",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk3",
      "period_ns": 10.0,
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
    "top": "dslash_tile_tb",
    "files": [
      "tb/dslash_scoreboard_pkg.sv",
      "tb/dslash_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=stalls+last_group_hold",
      "+test=backpressure+link_ahead",
      "+test=neighbors",
      "+test=neighbor_load",
      "+test=sweeps",
      "+test=cases",
      "+test=apb",
      "+test=reset_clk+reset_pclk",
      "+test=reset_both",
      "+test=reset_config",
      "+test=shift"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/dslash_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_site_cycles",
    "claimed": 1728
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
