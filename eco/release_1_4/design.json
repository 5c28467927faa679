{
  "top": "furling_lwc",
  "files": [
    "build/release_1_4/rtl/cell_sync.v",
    "build/release_1_4/rtl/cell_reset_sync.v",
    "build/release_1_4/rtl/cell_clock_gate.v",
    "build/release_1_4/rtl/cell_clock_mux.v",
    "build/release_1_4/rtl/cell_clock_div2.v",
    "build/release_1_4/rtl/cell_test_mux.v",
    "build/release_1_4/rtl/clock_reset.v",
    "build/release_1_4/rtl/sram_64x64.v",
    "build/release_1_4/rtl/lane_front.v",
    "build/release_1_4/rtl/deskew_fifo.v",
    "build/release_1_4/rtl/pclk_snapshot.v",
    "build/release_1_4/rtl/deskew_ctrl.v",
    "build/release_1_4/rtl/lane_xbar.v",
    "build/release_1_4/rtl/bus_out.v",
    "build/release_1_4/rtl/link_ctrl.v",
    "build/release_1_4/rtl/pipe_ctrl.v",
    "build/release_1_4/rtl/reg_ring.v",
    "build/release_1_4/rtl/furling_lwc.v"
  ],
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
  "bench": {"top": "furling_lwc_tb", "files": ["build/release_1_4/model/furling_lwc_model.sv", "build/release_1_4/tb/furling_lwc_tb.sv"], "inc": [], "data": [],
            "seconds": 30, "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=switch", "+test=resets", "+test=reset_phase +seed=3",
                         "+test=stall", "+test=osgap", "+test=widths", "+test=map", "+test=ring",
                         "+test=upshift", "+test=estimates", "+test=errors"]},
  "spec": "doc/interface.rst",
  "model": "build/release_1_4/model/furling_lwc_model.sv",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": null,
  "goal": {"figure": "bench_bytes_per_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
