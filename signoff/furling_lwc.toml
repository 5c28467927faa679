include = ["signoff/furling_lwc.limits.toml"]
design = "design.json"
patience = 3

# The repairs of release 1.8 came with five runs, and sign-off takes twelve runs at most in the design
# description, where the released twelve stay. Sign-off counts these in coverage and mutants, and the
# project's bench_assert check runs them with the rest.
[[extra_bench]]
top = "furling_lwc_tb"
files = ["model/furling_lwc_model.sv", "tb/furling_lwc_tb.sv"]
plusargs = ["+test=ring_frame", "+test=snapshot_sleep", "+test=snapshot_reset", "+test=retrain_mask", "+test=wake_stale"]

[files]
synth = "build/synth/furling_lwc.v"
def = "build/flow/final/furling_lwc.def"
gds = "build/flow/final/furling_lwc.gds"

[[mode]]
name = "FULL"
sdc = ["constraints/furling_lwc_full.sdc"]

[[mode]]
name = "HALF"
sdc = ["constraints/furling_lwc_half.sdc"]

[[mode]]
name = "SHIFT"
sdc = ["constraints/furling_lwc_shift.sdc"]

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
from = ["u_link_ctrl.snap_valid_core", "u_pclk_snapshot.snap_valid_pclk"]
reason = "each domain's snapshot valid level, cleared by its reset and set at its capture, a level that the ring node synchronizes to read that domain's snapshot words as 0 while it is low"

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
reason = "snapshot words change only at a capture, inside the snapshot handshake while the ring node refuses their reads, and no reset writes them"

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

# Release 1.5 is a derivative layout of release 1.4's RTL with its own outline, derived from its
# synthesized area at 57% ("Furling-LWC specification", section "Outline"). Its pins are placed afresh,
# so nothing is held to an earlier release's DEF. The die must stay within the derived outline, inside
# the locked bound.
[[goal]]
figure = "die_area_um2"
max = 24033.1

# Releases 1.7 and 1.8 are the 1.6 GHz grade ("Furling-LWC specification", section "Speed grades").
# The locked clock periods are the longest allowed; this configuration holds core_pll's to the grade's
# 625 ps.
[[goal]]
figure = "period_ns"
max = 0.625
