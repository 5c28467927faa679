{
  "top": "furling_lwc",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "core_pll", "period_ns": 0.6667, "target_ns": 0.6667},
    {"port": "pclk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "pclk_rst_n", "active": "low", "sync": false},
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": null,
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": null,
  "goal": {"figure": "bench_bytes_per_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
