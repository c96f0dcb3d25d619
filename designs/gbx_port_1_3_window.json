{
  "top": "gbx_port",
  "files": [
    "build/release_1_2/src/rtl/common/*.sv",
    "build/release_1_2/src/rtl/port/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hrx_clk_0", "period_ns": 1.1294, "target_ns": 1.1294},
    {"port": "hrx_clk_1", "period_ns": 1.1294, "target_ns": 1.1294},
    {"port": "htx_clk", "period_ns": 1.1294, "target_ns": 1.1294},
    {"port": "lrx_clk", "period_ns": 1.1294, "target_ns": 1.1294},
    {"port": "ltx_clk", "period_ns": 1.1294, "target_ns": 1.1294},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hrx_rst_n_0", "active": "low", "sync": false},
    {"port": "hrx_rst_n_1", "active": "low", "sync": false},
    {"port": "htx_rst_n", "active": "low", "sync": false},
    {"port": "lrx_rst_n", "active": "low", "sync": false},
    {"port": "ltx_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "klaipeda_gbx_tb",
    "files": [
      "build/release_1_2/src/rtl/top/*.sv",
      "build/release_1_2/src/rtl/macros/fakeregfile_128x64.sv",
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
    "instance": "dut.u_port_0",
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
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gbx_port/config.mk",
    "sdc": [
      "constraints/gbx_port/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
