{
  "top": "klaipeda_gbx",
  "files": [
    "build/release_1_2/src/rtl/common/*.sv",
    "build/release_1_2/src/rtl/port/*.sv",
    "build/release_1_2/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hrx_clk_0", "period_ns": 1.1294, "target_ns": 1.1294},
    {"port": "hrx_clk_1", "period_ns": 1.1294, "target_ns": 1.1294},
    {"port": "hrx_clk_2", "period_ns": 1.1294, "target_ns": 1.1294},
    {"port": "hrx_clk_3", "period_ns": 1.1294, "target_ns": 1.1294},
    {"port": "hrx_clk_4", "period_ns": 1.1294, "target_ns": 1.1294},
    {"port": "hrx_clk_5", "period_ns": 1.1294, "target_ns": 1.1294},
    {"port": "hrx_clk_6", "period_ns": 1.1294, "target_ns": 1.1294},
    {"port": "hrx_clk_7", "period_ns": 1.1294, "target_ns": 1.1294},
    {"port": "htx_clk_0", "period_ns": 1.1294, "target_ns": 1.1294},
    {"port": "htx_clk_1", "period_ns": 1.1294, "target_ns": 1.1294},
    {"port": "htx_clk_2", "period_ns": 1.1294, "target_ns": 1.1294},
    {"port": "htx_clk_3", "period_ns": 1.1294, "target_ns": 1.1294},
    {"port": "lrx_clk_0", "period_ns": 1.1294, "target_ns": 1.1294},
    {"port": "lrx_clk_1", "period_ns": 1.1294, "target_ns": 1.1294},
    {"port": "lrx_clk_2", "period_ns": 1.1294, "target_ns": 1.1294},
    {"port": "lrx_clk_3", "period_ns": 1.1294, "target_ns": 1.1294},
    {"port": "ltx_clk_0", "period_ns": 1.1294, "target_ns": 1.1294},
    {"port": "ltx_clk_1", "period_ns": 1.1294, "target_ns": 1.1294},
    {"port": "ltx_clk_2", "period_ns": 1.1294, "target_ns": 1.1294},
    {"port": "ltx_clk_3", "period_ns": 1.1294, "target_ns": 1.1294},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hrx_rst_n_0", "active": "low", "sync": false},
    {"port": "hrx_rst_n_1", "active": "low", "sync": false},
    {"port": "hrx_rst_n_2", "active": "low", "sync": false},
    {"port": "hrx_rst_n_3", "active": "low", "sync": false},
    {"port": "hrx_rst_n_4", "active": "low", "sync": false},
    {"port": "hrx_rst_n_5", "active": "low", "sync": false},
    {"port": "hrx_rst_n_6", "active": "low", "sync": false},
    {"port": "hrx_rst_n_7", "active": "low", "sync": false},
    {"port": "htx_rst_n_0", "active": "low", "sync": false},
    {"port": "htx_rst_n_1", "active": "low", "sync": false},
    {"port": "htx_rst_n_2", "active": "low", "sync": false},
    {"port": "htx_rst_n_3", "active": "low", "sync": false},
    {"port": "lrx_rst_n_0", "active": "low", "sync": false},
    {"port": "lrx_rst_n_1", "active": "low", "sync": false},
    {"port": "lrx_rst_n_2", "active": "low", "sync": false},
    {"port": "lrx_rst_n_3", "active": "low", "sync": false},
    {"port": "ltx_rst_n_0", "active": "low", "sync": false},
    {"port": "ltx_rst_n_1", "active": "low", "sync": false},
    {"port": "ltx_rst_n_2", "active": "low", "sync": false},
    {"port": "ltx_rst_n_3", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "klaipeda_gbx_tb",
    "files": [
      "build/power_window/release_1_2/src/tb/gbx_tb_pkg.sv",
      "build/power_window/release_1_2/src/tb/gbx_tb_clock.sv",
      "build/power_window/release_1_2/src/tb/gbx_tb_host_source.sv",
      "build/power_window/release_1_2/src/tb/gbx_tb_stream_checker.sv",
      "build/power_window/release_1_2/src/tb/gbx_tb_loopback.sv",
      "build/power_window/release_1_2/src/tb/gbx_tb_reset_checks.sv",
      "build/power_window/release_1_2/src/tb/klaipeda_gbx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=standby",
      "+test=reset_core",
      "+test=reset_serdes",
      "+test=skew",
      "+test=gate",
      "+test=marker_errors+sticky_markers+sticky_reset",
      "+test=cfg",
      "+test=phases",
      "+test=host_order",
      "+test=marker_limits",
      "+test=positions"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/release_1_2/src/model/gbx_model.py",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": [
        "build/release_1_2/src/rtl/macros/fakeregfile_128x64.sv"
      ]
    },
    {
      "name": "gbx_port",
      "model": [
        "build/release_1_2/src/rtl/common/*.sv",
        "build/release_1_2/src/rtl/port/*.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/klaipeda_gbx/config.mk",
    "sdc": [
      "constraints/klaipeda_gbx/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
