# Furling-LWC

Furling-LWC is the receive lane de-striping and link-width controller of a
PCIe 6.0 x16 root port. It sits between the PHY's PIPE interface and the link
layer: it registers sixteen 64-bit lane words per `pclk` cycle, descrambles
them and strips ordered sets, deskews each lane in its own two-clock SRAM,
reads the lanes in lockstep on the core clock (1.5 GHz, or 1.6 GHz in the faster grade), maps physical to
logical lanes and rebuilds the byte stream as 1,024-bit words on a valid/ready
bus. A controller smooths utilization, transmit-queue depth and idle-gap
length, changes the link width (x16 to x1) and requests low power, and a
16-bit daisy-chained ring configures the block. It is built flat as one level,
`furling_lwc`, in ASAP7 with 16 lanes and 16 `fakeregfile_64x64` macros, in
three modes: FULL (core 1.6 GHz from release 1.7, 1.5 GHz in release 1.6; `pclk`
1.0 GHz), HALF (800 or 750 and 500 MHz) and SHIFT (scan).

![Routed layout of release 1.8 (Sign-off 15): 16 deskew SRAMs in eight columns, PIPE pins south, bus pins north](doc/layout.png)

The placed layout of release 1.8 is in [doc/layout_placed.png](doc/layout_placed.png), and
release 1.4's routed layout, with the two spare gates of its patch boxed, in
[doc/layout_release_1_4.png](doc/layout_release_1_4.png).

**Status: release 1.8, the repaired 1.6 GHz grade, laid out and judged; not signed off (SIGNOFF
OPEN).** One `make signoff` from a clean checkout of commit 4ab5ab1 laid out release 1.8 (final
DEF `b0c997ec...`) and gave SIGNOFF OPEN: 24 checks passed, among them slack in FULL, HALF and
SHIFT at every corner, clocks, electrical, constrained, exceptions, crossings, power, static IR
drop (0.856% on VDD, 0.848% on VSS), DRC and LVS; bench, coverage, mutants and gatesim are open on
the listed `stall` run, and nothing else is open ("Sign-off 15", `runs/signoff_15.rst`). All 18 of
the project's own checks passed, the clock report among them (core skew 50.1 ps at SS).

Release 1.8 repairs release 1.7's RTL and constraints and is laid out afresh in release 1.7's die,
pins and M7 straps. The faults and their fixes are listed in `doc/design_review.rst` (section
"Release 1.8 repairs"):

- the ring node kept no frame through a ring reset, and refused its first accesses after one;
- a clearing snapshot left the counters of a lane in P1 uncleared;
- a retrain brought the link up while a masked lane slept;
- a wake counted an AM that the lane took before it slept;
- a snapshot read during a reset of its source domain could mix old and cleared bits;
- reset assertions through a synchronizer's clear arc were not timed, and `pclk_rst_n` was
  bounded by the `pclk` period although it reaches a `core_pll` synchronizer.

Each has a bench run or check that fails on release 1.7 and passes on release 1.8 ("Bench 1.8",
`runs/bench_1_8.rst`). The five new runs stand as an extra bench of the sign-off configuration,
since sign-off takes twelve runs at most in the design description; `make bench_extra` passes them
in sign-off's bench check and `bench_assert` with the RTL assertions. The interface states the
repaired rules, and the documents also carry the corrections of the bus contract's floor (1.5 GHz,
not 4/3 of `pclk`), of `LANES` below 16 and of the interface's open rules.

The tree stage of the layout has three rules of its own ("Furling-LWC specification", section
"Layout changes of release 1.8"; "Feed 1", `runs/feed_1.rst`):

- every cell that drives a clock net stands at most 1.35 um outside the outermost M5 stripe of each
  rail in its row segment, and each tree's root buffer, the FULL gate and the rate mux stand on a
  stripe pair, since beyond a segment's outermost stripe the rails feed a cell from one side only;
- the useful-skew step delays a register only while it stays within 50 ps of the domain's earliest
  sink, SRAM clock pins included, which the 60 ps skew bar counts;
- a scan enable load that the tree builder left more than 20 um from its leaf buffer hangs on the
  nearest leaf buffer.

The rebuilds of releases 1.1 to 1.7 and the ECO stages of releases 1.2 and 1.4 are outside the
build and CI: their patches and scripts stay in the tree, and they run at commit d30c8c9
(`eco/README.rst`). Release 1.7 was built from d30c8c9 and release 1.6 from 7ebb3e8, unchanged.

Figures below are from "Sign-off 15" (clean build of 4ab5ab1); later commits add records and
documents only, so `make flow` at this commit builds the same layout: CI (`.ci/run` on a fresh
clone of 4ab5ab1, empty `HOME`) passed its 16 steps with final DEF `b0c997ec...` ("CI 19" in
`runs/runs.csv`).

Closed in release 1.8:

- The six reported faults, each at its cause and with its test (above). The RTL changes sit in
  `reg_ring`, `pclk_snapshot`, `link_ctrl`, `deskew_ctrl` and `lane_front`.
- Reset assertions are timed through the synchronizers' clear arcs in FULL and HALF; sign-off's
  slack, constrained and exceptions checks pass with them ("Furling-LWC specification", section
  "Resets"). On release 1.7's layout the same constraints missed by 213 ps on the core reset tree,
  which the flow now repairs.
- Static drop is within 2% on both rails (0.856% and 0.848%), with the worst points over the SRAMs
  of lanes 15 and 14; no clock cell stands beyond the feed reach (`make check_clock_feed`, which
  fails on release 1.8's first layout with 161 of 1,426 clock cells over).
- Skew is within 60 ps in both domains at both corners: core 50.1 ps and `pclk` 38.1 ps at SS.
- No SE pin stands more than 19.8 um from its leaf buffer (134 um before), and the block's worst
  slew at SS is 0.269 ns at a repair buffer (0.305 ns at lane 11's `pclk` gate before).
- Power recovery version 4 checks the slew round's new routes, which on a first build left SHIFT
  hold at FF under the flow's margin ("Layout 1.8", `runs/layout_1_8.rst`).
- Stand-ins at 1.5 GHz on the same RTL and bench (`make bench_stand`): bench 18 of 18, coverage
  99.585% of lines and 97.664% of branches, mutants 29 of 30 and control 19 of 20.

Open and weak points, each with its reason:

- Not signed off. The `stall` run fails at 625 ps in sign-off's simulator (two-state, random
  start) and passes in the project's (four-state), so coverage, mutants and the gate-level runs of
  `stall` stay open; the stand-ins above cover them at 1.5 GHz only. `signoff run --release` was
  not run on this layout; it cannot pass while anything is open.
- Nothing orders the pclk reset's notice to the core before the reset of the FIFO write pointers
  beyond the 625 ps bound; a stale word could still be read in the cycle between them.
- The five new runs are not run on the netlists (sign-off's gatesim takes the design
  description's twelve). A synchronizer that releases one edge late, and a torn read, cannot be
  shown in simulation.
- The lockstep enable reaches 140.8 um against the plan's 120 um, and its longest routed way is
  220.0 um (166.3 um on release 1.8's first layout); its paths pass.
- The timing views and the LEF of this layout were not built. Its die, pins and straps come from
  the same floorplan scripts and placement as release 1.8's first layout, whose LEF had release
  1.7's 2,347 signal pins, straps and size with 0 differences; the new tree stage moves no pin.
- The skew window's 10 ps for routing rests on one layout's measure (Sign-off 14's: SRAM read
  clocks up to 12 ps earlier once routed, delayed registers 2.5 ps earlier); a placement where
  routing moves them further apart would need a smaller window.
- CI took about 43 minutes against its 30-minute aim ("CI 19"): the function step with the
  seventeen runs took 12, the layout 14 and early sign-off 10, most of it the audit of the reset
  exceptions, which is also the longest part of the whole sign-off.
- Earlier weak points stand: the +35 ps global-route aim, the SLVT cells kept from the closure, the
  spread of builds, TICK_LEN's T2 bound, the write-mask tie estimate, and release 1.4's and 1.3's
  points.

## Targets and results

Release 1.8 from "Sign-off 15" (`runs/signoff_15.rst`), release 1.7 from "Sign-off 13".

| Target | Specification | Release 1.8 (4ab5ab1) | Release 1.7 (d30c8c9) | Check |
|---|---|---|---|---|
| Core clock | `core_pll` 625 ps, `core_div2` 1.25 ns | 625 ps, goal met | 625 ps | sign-off goals, sdc |
| Outline | 2:1 die at 57% starting utilization, release 1.7's die, pins, straps | 219.24 by 109.62 um; 57.07%; die, pins and straps from release 1.7's scripts (LEF not built) | 57.21% | floorplan check, "Layout 1.8" |
| Setup, FULL, SS / TT / FF | at SS at least +15 ps | +22.8 / +99.1 / +137.8 ps | +22.3 / +97.5 / +140.8 ps | sign-off slack |
| Setup, HALF, SS / TT / FF | met | +41.6 / +198.7 / +289.4 ps | +50.4 / +164.2 / +202.7 ps | sign-off slack |
| Hold at FF / SS, every mode | met | +11.2 / +26.0 ps | +9.5 / +24.4 ps | sign-off slack |
| Reset assertion through the synchronizers | bounded by one period of the fastest clock reached | timed and met in FULL and HALF | not timed | sign-off slack, constrained |
| Core insertion, FULL / HALF, SS | 380 / 450 ps | 319.3 / 390.3 ps | 316.6 / 380.2 ps | clock report |
| `pclk` insertion, SS | 380 ps | 279.0 ps | 285.0 ps | clock report |
| Skew, core / `pclk`, SS | 60 ps | 50.1 / 38.1 ps | 56.2 / 34.8 ps | clock report |
| SLVT share | at most 35% | 19.2% | 16.6% | `make slvt_share` |
| Static IR drop | 2% per rail | 0.856% VDD, 0.848% VSS | 1.206% | sign-off ir |
| Workload power, TT | at most 180 mW | 167.5 mW | 168.7 mW | sign-off power |
| Routing, DRC, LVS | M1 to M7, clean | 0 router violations, DRC and LVS passed | same | sign-off routing, drc, lvs |
| Routed demand across the centre line | beside release 1.7's 76% | 2,240 of 2,838 usable tracks (79%), M4 105% | 76%, M4 103% | `make centre_line` |
| Port buffers | first cell on the pin's net | every signal port but the clocks, at most 6.38 um | same | `make port_buffers` |
| Scan enable | whole from its port buffer | 15,585 of 15,585 SE pins | 15,566 of 15,566 | `make check_scan_enable` |
| Clock cells against the stripes | within 1.35 um of the segment's outermost stripes ("Layout changes of release 1.8") | 1,434 cells, the farthest 1.344 um | not judged | `make check_clock_feed` |
| Throughput at x16, FULL | at least 124.8 bytes/ns | 127.20 bytes/ns | 127.20 bytes/ns | testbench `workload` |
| Bench | every run passes | 17 of 18 items, `stall` open; the five new runs pass | 17 of 18 | sign-off bench, `make bench_extra` |
| Coverage, mutants | 90% lines and branches; 85% and 70% | open at 625 ps; 99.585/97.664%, 96.7/95.0% at 1.5 GHz | open; 99.58/97.61%, 96.7/95.0% | sign-off; `make bench_stand` |
| Size | about 80,000 placed cells, 16 SRAMs | 59,478 at synthesis, 74,081 placed | 60,055, 75,606 | sign-off size, placement |
| Equivalence | proved | proved by the equivalence tool and by sign-off | same | `make equivalence`, sign-off equiv, rtl |

## Release note

Release 1.8 is built from commit 4ab5ab1. What a user sees change from release 1.7:

- The ring node keeps its frame through a ring reset: it takes valid words from the third
  `ring_clk` edge after `ring_rst_n` rises, drops a frame begun before it whole and refuses nothing
  in its first cycle for the reset alone ("Furling-LWC interface", section "Configuration ring").
- A core or `pclk` reset makes that domain's snapshot registers read 0 until the next snapshot,
  never a mix; a clearing snapshot clears the counters of a lane in P1 at once (section
  "Snapshots").
- A retrain keeps the link down until the AM after the restart that ends its wait, and a wake for
  a wider width counts only an AM sent since the wake (sections "Retraining", "Width requests").
- The bus contract holds at x16 with `core_pll` at 1.5 GHz or above (section "Core bus and
  status").
- Die, pins and M7 straps are release 1.7's. The netlist, timing models, SPEF, SDCs (the
  `pclk_rst_n` bound is now 625 ps, and the SDCs enable the clear arcs), LEF obstructions and GDS
  must be taken again (`doc/integration.rst`, "Release 1.8"). The timing views and LEF of this
  layout were not built.
- Not signed off (see above).

Release 1.7 (commit d30c8c9, "Sign-off 13") was the 1.6 GHz grade of release 1.6, not signed off
on the `stall` run. Release 1.6 (commit 7ebb3e8, "Sign-off 11", "Release 7") made the tick a ring
register, TICK_LEN. Release 1.5 (commit b8e339b, "Sign-off 10") laid out release 1.4's RTL in an
outline derived at 57%. Release 1.4 (commit f071394, "Sign-off 9") was a metal-only ECO on release
1.3 that takes the link down at a retrain commit. Release 1.3 (commit 2dafbb6, "Sign-off 8") laid
out release 1.2's RTL afresh. Release 1.2 (commit 7d9f695, "Sign-off 7") added MARKER_ERR as a
functional ECO on release 1.1. Release 1.1 (commit 2f5c73d, "Sign-off 6") cut the workload power
by clock gating and power recovery. Release 1.0.1 (commit a979227, "Sign-off 5").

## Building and checking

| Command | What it does |
|---|---|
| `make ci` | the landing checks (`.ci/run` calls it): sign-off's lock, design, bench, coverage and mutant checks (open on the listed `stall` run), the extra bench in sign-off's bench check, synthesis, the layout through detailed routing and its final database with the flow's checks, equivalence of its netlist, the floorplan check, the port buffer check, the centre-line report, the scan enable check and the clock feed check with their failing cases, early sign-off |
| `make bench` | the twelve testbench runs of the design description on the RTL |
| `make bench_extra` | the five runs of the extra bench in sign-off's bench check |
| `make bench_stand` | the bench, coverage and mutants at 1.5 GHz on the same RTL, the stand-in for the checks that `stall` keeps open |
| `make synth` | synthesis of `rtl/` at the slow corner into `build/synth/` |
| `make outline` | the outline from the synthesized area, checked against the flow's settings |
| `make flow` | release 1.8 at 625 ps: floorplan, placement with the port buffers at their pins, the read registers in their channels, the shared write-mask ties, the spare cells and the scan stitch, clock tree with the whole scan enable, the clock cells held to the stripes, the scan enable loads beside their leaves, the closure's SLVT and useful skew within the skew bar and the port nets kept from the repairs, clock routing, global and detailed routing, the routed repair, power recovery and the final database, into `build/flow/` |
| `make views`, `make views_lef_compare` | hand-off views at 625 ps with their read-back and model comparison, and the LEF against release 1.7's (whose final database make flow writes at commit d30c8c9 into `build/release_1_7`) |
| `make signoff` | the layout, the sign-off command on it with `--record`, the extra bench and the project's own checks. The rebuilds of releases 1.1 to 1.7 run at commit d30c8c9 |
| `make check_own` | the project's own checks: scan shift, unknown outputs after reset, assertion runs of every bench run, the mutation copies of `tests/cases`, clock gate duty and enables, clock insertion and skew, SLVT share, equivalence of the layout's netlist, the M7 straps, the floorplan check, the port buffers and their check's failing cases, the centre-line report, the scan enable tree and its check's failure on a split made on the layout, the clock cells against the stripes and that check's failure on a leaf buffer moved to a segment's end |
| `make centre_line` | the nets across the centre line by class against the usable tracks, the global route overflow and the lockstep enable's reach, on a build's global route and final database |
| `make class_report` | setup by path class, slot and source lane of any build against the committed constraints, with the port registers' clock arrival against the mean |
| `make check_scan_enable`, `make scan_enable_arrival` | the scan enable tree against its port, and its arrival at the SE pins in SHIFT |
| `make check_clock_feed`, `make check_clock_feed_fails` | every cell that drives a clock net within the feed reach of its row segment's outermost M5 stripes, and the check's failure on a moved leaf buffer |
| `make speed_trial`, `make speed_report` | "Speed trial 1": release 1.6 at 625 ps with release 1.6's scripts (a record) |
| `make spread_builds`, `make spread_fresh` | "Spread 1": the trial's builds again, the tree stage alone, the global route stage's report against a fresh read |
| `make hold_buffers`, `make scan_report`, `make spare_report` | hold buffers by class, scan chains and spare cells at each stage of `make flow` |
| `make power_estimate`, `make drop_view_power`, `make drop_straps` | workload power by class, static drop at the SRAM view's power, the M7 pair over every SRAM column |
| `make model` | the two protocol models (outside CI) |

Every stage redoes its work only when the content of its inputs changes.
`build/` may be a link to a cache folder.

The project needs the `signoff` command (the project's sign-off; only
`SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD, Verilator, Yosys and KLayout, plus the synthesis, layout, simulation
and equivalence tools named with their versions in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. `make model` needs `rumur`.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the design: units, read pipeline, controller and tick, clocks and resets, floorplan and outline, budgets, the speed grades, the layout changes of releases 1.3, 1.5, 1.6, 1.7 and 1.8 |
| [doc/interface.rst](doc/interface.rst) | ports, speed grades, formats, registers, resets and sequences, as verified |
| [doc/integration.rst](doc/integration.rst) | pin order and slot map, the tick length setting, the pin moves of release 1.5, what releases 1.6 to 1.8 change for a top, port timing per mode, acknowledge budget, bus contract, marker spacing, resets, clock insertion, power, test interface, hand-off views |
| [doc/verification.rst](doc/verification.rst) | the testbench runs and what each covers, the bench at the 1.6 GHz grade and the runs of release 1.8's repairs |
| [doc/models.rst](doc/models.rst) | the protocol models of the width change and the read pipeline |
| [doc/design_review.rst](doc/design_review.rst) | the review findings, their fixes and the tests or runs that answer them, with release 1.3's layout change review, release 1.4's retrain fix review, release 1.5's outline review, release 1.6's tick review and release 1.8's repairs |
| [runs/](runs/) | run records and the table of runs (`runs/runs.csv`) |
