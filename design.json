{
  "top": "furling_lwc",
  "files": [
    "rtl/cell_sync.v",
    "rtl/cell_reset_sync.v",
    "rtl/cell_clock_gate.v",
    "rtl/cell_clock_mux.v",
    "rtl/cell_clock_div2.v",
    "rtl/cell_test_mux.v",
    "rtl/clock_reset.v",
    "rtl/sram_64x64.v",
    "rtl/lane_front.v",
    "rtl/deskew_fifo.v",
    "rtl/pclk_snapshot.v",
    "rtl/deskew_ctrl.v",
    "rtl/lane_xbar.v",
    "rtl/bus_out.v",
    "rtl/link_ctrl.v",
    "rtl/pipe_ctrl.v",
    "rtl/reg_ring.v",
    "rtl/furling_lwc.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_pll", "period_ns": 0.625, "target_ns": 0.625},
    {"port": "pclk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "pclk_rst_n", "active": "low", "sync": false},
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {"top": "furling_lwc_tb", "files": ["model/furling_lwc_model.sv", "tb/furling_lwc_tb.sv"], "inc": [], "data": [],
            "seconds": 30, "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=switch", "+test=resets", "+test=reset_phase +seed=3",
                         "+test=stall", "+test=osgap", "+test=widths +period_ns=0.64516", "+test=map", "+test=ring",
                         "+test=upshift +period_ns=0.625", "+test=estimates +period_ns=0.6667", "+test=errors"]},
  "spec": "doc/interface.rst",
  "model": "model/furling_lwc_model.sv",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": null,
  "goal": {"figure": "bench_bytes_per_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
