# Release 1.4 is a metal-only ECO on release 1.3's routed database (flow/release_1_4.mk), which make
# release_1_3 rebuilds in build/release_1_3. It is judged
# as the same level, furling_lwc, against the same limits, so rows of tb/pending keyed furling_lwc
# cover it, and it runs in build/signoff/furling_lwc-eco. Its design description is release 1.5's
# (release 1.4's RTL, bench and model), copied by make release_1_5_copies with the paths of the copied
# sources, and its constraints are release 1.6's copies, the 1.5 GHz grade.
include = ["signoff/furling_lwc.limits.toml"]
name = "furling_lwc-$variant"
design = "build/release_1_5/design.signoff.json"
patience = 3

[vars]
variant = "eco"

[files]
synth = "build/release_1_5/synth/furling_lwc.v"
def = "build/release_1_4/final/furling_lwc.def"
gds = "build/release_1_4/final/furling_lwc.gds"

[[mode]]
name = "FULL"
sdc = ["build/release_1_6/constraints/furling_lwc_full.sdc"]

[[mode]]
name = "HALF"
sdc = ["build/release_1_6/constraints/furling_lwc_half.sdc"]

[[mode]]
name = "SHIFT"
sdc = ["build/release_1_6/constraints/furling_lwc_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched in clock gate order after global placement, spare flops included"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_fifo.write_gray", "g_lane[*].u_fifo.record_wgray", "g_lane[*].u_fifo.record_rgray"]
reason = "Gray-coded pointers of the deskew FIFOs and their marker record queues, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_front.elec_idle_q"]
reason = "registered electrical idle of each lane, a level that the controller synchronizes"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_ring.commit_req", "u_reg_ring.snap_req", "u_link_ctrl.commit_ack", "u_link_ctrl.snap_ack_core", "u_pclk_snapshot.snap_ack_pclk", "u_link_ctrl.pipe_cfg_toggle"]
reason = "four-phase request and acknowledge levels of the commit and snapshot handshakes, and the toggle that announces new PIPE settings"

[[crossing]]
scheme = "synchroniser"
from = ["u_deskew_ctrl.running"]
reason = "the link state, a level taken to pclk through a two-flop synchronizer for the marker drop report"

[[crossing]]
scheme = "qualified"
from = ["u_reg_ring.commit_cfg", "u_reg_ring.snap_clear"]
reason = "the commit buffer and the snapshot clear are loaded before their request rises and held until it falls"

[[crossing]]
scheme = "qualified"
from = ["u_link_ctrl.snap_status", "u_link_ctrl.snap_est_util", "u_link_ctrl.snap_est_txq", "u_link_ctrl.snap_est_idle", "u_link_ctrl.snap_deskew_err", "u_link_ctrl.snap_link_err", "u_pclk_snapshot.g_lane[*].err_held", "u_pclk_snapshot.g_lane[*].idle_held", "u_pclk_snapshot.g_lane[*].marker_held"]
reason = "snapshot words are captured before the acknowledge rises and held until the next request"

[[crossing]]
scheme = "qualified"
from = ["u_link_ctrl.pipe_cfg_power_down", "u_link_ctrl.pipe_cfg_rate", "u_link_ctrl.pipe_cfg_logical"]
reason = "PIPE settings are stable for at least 8 core cycles after each toggle and are taken on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_fifo.g_record[*].record_mem"]
reason = "a marker record is written before the record write pointer that publishes it passes its synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "pclk_rst_n", "ring_rst_n"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer on its own clock, and core_rst_n also returns the rate mux to core_pll"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_pclk_rst_sync.stage2"]
reason = "the synchronized pclk reset reaches the core domain through a two-flop synchronizer"

# shift has no port budget in the specification; scan ports and the held functional ports get 2 ns of the 10 ns scan_clk period
[[timing.port]]
name = ["*"]
modes = ["SHIFT"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# outside drivers and loads, as the constraints set them
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sts_core_edge is launched on core_pll in both modes. In HALF its flop is the only register on a
# core_pll port path, and the mean arrival there also takes in the divider and rate-mux flops, which
# are clocked at the core_pll pin ahead of the tree; the flop sits on the core tree, where FULL needs
# it, 36 ps after that mean. Its port paths pass setup and hold at every corner in both modes.
[[timing.offset]]
name = ["u_clock_reset.core_edge*"]
reason = "the phase output's flop sits on the core tree for FULL, 36 ps after HALF's core_pll mean, which the flops at the pin pull early"

# load enables kept behind their clock gates as crossing qualifiers
[[coverage.exclude]]
module = "deskew_fifo"
text = ["if (head_load) begin"]
reason = "the record head gate opens only with head_load, so the branch without it is taken only in shift, which the bench does not run"

[[coverage.exclude]]
module = "link_ctrl"
text = ["end else if (map_commit) begin"]
reason = "the pending map gate opens only with map_commit or in reset, so the branch without either is taken only in shift, which the bench does not run"

# A metal-only change: every cell of release 1.3's final DEF, as make rebuilds it, stays in its place
# with its master, and so do the clock tree, ports, pins, pin order and outline. The cells draw V0
# and M1, so both are kept. The new wiring is held to M2 to M4 with V1 to V3 (flow/release_1_4.mk),
# so V4 and every layer from M5 up are kept too.
[frozen]
start = "build/release_1_3/final/furling_lwc.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["_014135_", "_023040_", "_039417_", "_056525_", "commit_retrains", "restart_next", "spare_control_1_low", "spare_ring_low"]
reason = "the eight nets that the ECO routes again; the check counts a via as a shape of both its metals, so each VIA12 that the ECO adds or takes off shows on M1, but every one lands inside the M1 pin that it joins (flow/eco_metal_route.tcl) and the stage's comparison of the two GDS files finds M1 unchanged (flow/eco_metal_masks.py); on the other kept layers these nets have no new or removed shape"

# the ECO's own targets
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
