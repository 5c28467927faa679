# Furling-LWC

Furling-LWC is the receive lane de-striping and link-width controller of a
PCIe 6.0 x16 root port. It sits between the PHY's PIPE interface and the link
layer: it registers sixteen 64-bit lane words per `pclk` cycle, descrambles
them and strips ordered sets, deskews each lane in its own two-clock SRAM,
reads the lanes in lockstep on the 1.5 GHz core clock, maps physical to
logical lanes and rebuilds the byte stream as 1,024-bit words on a valid/ready
bus. A controller smooths utilization, transmit-queue depth and idle-gap
length, changes the link width (x16 to x1) and requests low power, and a
16-bit daisy-chained ring configures the block. It is built flat as one level,
`furling_lwc`, in ASAP7 with 16 lanes and 16 `fakeregfile_64x64` macros, in
three modes: FULL (core 1.5 GHz, `pclk` 1.0 GHz), HALF (750 and 500 MHz) and
SHIFT (scan).

![Routed layout of release 1.5: 16 deskew SRAMs in eight columns, PIPE pins south, bus pins north](doc/layout.png)

The placed layout of release 1.5 is in [doc/layout_placed.png](doc/layout_placed.png), and
release 1.4's routed layout, with the two spare gates of its patch boxed, in
[doc/layout_release_1_4.png](doc/layout_release_1_4.png).

**Status: release 1.5, signed off.**

Release 1.5 is a derivative layout of release 1.4's RTL in an outline of its own.
Releases 1.0 to 1.4 kept the outline fixed at RTL freeze, which had fallen to 55.7%
starting utilization against the specification's 57%. Release 1.5 derives its die
from the synthesized area of release 1.4's RTL at 57%: 219.24 by 109.62 um (24,033.1
um2, was 221.94 by 110.97 um), 56.97% starting utilization ("Furling-LWC
specification", section "Outline"; `runs/outline_1.rst`). Its pins keep their edges and
their order and move to the new columns, so every hand-off view changes, the LEF
included. The function is release 1.4's. The rest of the layout is derived again from
the new core by the same scripts, and two weak points of release 1.3's layout are
worked at their cause: every port buffer now stands at its pin, which ends the
views' hold optimism at `sts_txq_depth`, and the read registers stay in their
channels, one cause of the global route overflow (the other is open, below).

One `make signoff` from a clean checkout of commit b8e339b (empty `build/`, empty
`HOME`) laid out release 1.5 and rebuilt releases 1.1 to 1.4 side by side, their
final DEFs byte for byte (`dcc18ed3...`, `8a97cfa3...`, `218bf34c...`, `22a64e3b...`),
gave SIGNOFF PASS on release 1.5's configuration (`signoff/furling_lwc.toml`) in FULL,
HALF and SHIFT at the slow, typical and fast corners with the lock and the die area
goal, 28 checks passed, and passed every one of the project's own checks on release
1.5: the equivalence tool's proof of its netlist, the scan shift simulation, the
four-state reset simulation, the clock report, the floorplan check and the port
buffer check among them ("Sign-off 10", `runs/signoff_10.rst`, 44 minutes; final DEF
`2795d7fe...`). `signoff run --release` on that build, beside the locked
specification, gave SIGNOFF PASS with 29 checks passed, the lock and record checks
among them, and no release bar failed ("Release 6", `runs/release_6.rst`, 35
minutes). CI (`.ci/run` on a fresh clone of ba8d45b, empty `HOME`) passed its 9
steps in 17 minutes and built release 1.5's final DEF byte for byte; it checks the
current release only, and the rebuilds of releases 1.1 to 1.4 are checked by `make
signoff` ("Sign-off 10"). The hand-off views were built from the same layout and read
back in every mode and corner ("Views 9", `runs/views_9.rst`).

Release 1.5: release 1.4's RTL (`rtl/`, into which `eco/release_1_4/rtl.patch` is
folded) laid out by the scripts and sign-off configuration of commit b8e339b. Later
commits add run records, documents and two CI steps; none changes a layout. The
bench and model in `tb/` and `model/` are release 1.4's, as the specification locks
them, and were not changed for this release. Figures below come from "Sign-off 10" (`runs/signoff_10.rst`), with
release 1.4's from "Sign-off 9" (commit f071394) beside them.

RTL: the RTL was frozen at commit 9669b72 for release 1.0. Release 1.1 changed it
for power, release 1.2 for the MARKER_ERR register and release 1.4 for the retrain
link-down, each after a design review of the change (`doc/design_review.rst`).
Release 1.5 does not change it.

Closed:

- The outline: derived by `make outline` from the flow's synthesis (`runs/outline_1.rst`),
  held by the floorplan settings, checked by the floorplan check at 56.97% (57% within
  half a point) and by sign-off's die area goal of release 1.5's configuration, beside
  the locked bound. Release 1.5's pending list, `signoff/pending_1_5`, has no row.
- The outline review before the layout, from the requirements and the plan alone: 16
  findings (O1 to O16) on the pins of each edge, the macro columns and
  channels, the strap pitch and drop, and the routing across the centre line, each
  answered by a run or left open with its reason (`doc/design_review.rst`, "Release
  1.5 outline review"; `runs/outline_review_1.rst`).
- Judged at placement and global route before detailed routing, with the same netlist
  on release 1.0's outline as the baseline (`runs/placement_2.rst`).
- Re-derived for the new outline, by query as in release 1.3: the macro columns and
  bands, the pins, the grid with an M7 pair over every SRAM column (pitch 9.024 um,
  141 tracks, offset 3.688 um, computed by the grid script; `make drop_straps`), the 54
  spare groups with their table regenerated (`doc/integration.rst`, "Spare cells"), the
  scan order by clock gate (48 chains) and the clock tree.
- Port buffers at their pins: each is made a BUFx4 beside its pin after global
  placement and stays fixed and untouched to the end; `scan_en` and `test_mode` get
  one too. Every signal port but the four clocks has its buffer within 8.5 um of its
  pin (`make port_buffers`, which fails on release 1.5's first build and on a moved
  buffer). The views' models now lie within 1.76 ps of flat timing at every port in
  every mode and corner, `sts_txq_depth[3]` at 1.13 ps where release 1.4 read 6.6 ps
  over the 5 ps bound (`runs/views_9.rst`).
- The read registers, which the placer had pulled out of their channels toward the
  crossbar so that the SRAMs' read words crossed the macro columns on M6, stay in
  their channels (`flow/read_registers.tcl`).
- The bars that release 1.3 closed, in the table below: FULL setup at SS at least
  +15 ps with the 20 ps recovery guard, hold in every mode at SS and FF, clock
  insertion and skew, SLVT share, static drop also at the SRAM view's power, workload
  power and cells and tree, 0 router violations.
- Releases 1.1 to 1.4 stay buildable from this checkout: release 1.3 from copies with
  release 1.4's patches taken out, release 1.1 from release 1.3's copy with release
  1.2's taken out, and their final DEFs rebuild byte for byte in `make signoff`.

Open and weak points, each with its reason:

- Global route overflow: 1,334 gcell edges in the final build against 788 in release
  1.3, 1,148 of them on M6 over and beside the four middle macro columns. The cause is
  traced: over a macro M6 is the one horizontal layer, and the crossbar sends each
  lane's word to all 16 slots, 1,024 wires, which the crossbar band alone cannot carry,
  so part of the broadcast and its repair buffers crosses the middle columns on M6.
  Keeping the read registers in their channels lowered the count to 707 and 730 in
  trial builds, but builds that differ only slightly read between 707 and 1,401, and
  no trial (read registers higher in the channel, the crossbar lifted, M6 straps at
  twice the pitch) lowered it repeatably. Detailed routing finishes with 0 violations.
  Release 1.0's outline with the same netlist reads 586 to 812 (`runs/placement_2.rst`).
- From the outline review, not answered by a run: the nets across the centre line were
  not classified (O10), the routed length of the lockstep enable was not measured (O12),
  no slack by slot or source lane was reported (O2, O13), the 1,024 SRAM write-mask
  pins keep a tie cell each and a mirrored upper SRAM was not tried (O4).
- On 13 PIPE data inputs the hold repair of the tree stage put a delay cell between the pin and the
  port buffer, within 8.5 um of the pin; the check counts that cell as the port's buffer.
- The bench and model are locked; no weakness of them was found in this release beyond
  those listed in `doc/verification.rst`.
- Release 1.4's open points stand, since release 1.5 has its RTL: a switch marker while
  the link is down leaves the width request standing (T1), a standing width request
  keeps release 1.3's retrain behaviour, the bounds on words in flight are measured,
  not proved, some rule cases are not run by the bench, and 23 mutant survivors of
  seeds 1 to 4 remain (12 argued equivalent).
- Release 1.3's weak points that the new layout does not change: thin hold and power
  margins, clock-first routing that marks nets special, the recovery stage's
  fragility, a typical-only SRAM view (macro paths and power are estimates), the
  `sts_core_edge` offset, the SHIFT exceptions, equivalence with `control_rule` off,
  cut protocol models, no metal fill, DRC on part of the die's windows as the command
  chooses them, and the clock report on the newest SPEF.

## Targets and results

Figures of release 1.5 are from "Sign-off 10" (`runs/signoff_10.rst`), the one `make
signoff` from a clean checkout of commit b8e339b, and from records of the same layout
where named. Release 1.4's are from "Sign-off 9" (`runs/signoff_9.rst`, commit f071394).

| Target | Specification | Release 1.5 (b8e339b) | Release 1.4 (f071394) | Check |
|---|---|---|---|---|
| Outline | 2:1 die at 57% starting utilization | 219.24 by 109.62 um, 24,033 um2; 56.97% | 221.94 by 110.97 um, 24,629 um2; 55.7% (open) | floorplan check, sign-off goals |
| Workload power, TT | at most 180 mW | 164.9 mW | 166.3 mW | sign-off power |
| Cells and clock tree | at most 58.0 mW | 56.5 mW | 57.6 mW | sign-off power |
| Setup, FULL, SS / TT / FF, 5% OCV | core 666.67 ps, `pclk` 1.0 ns; at SS at least +15 ps with the 20 ps recovery guard (release 1.3's bar) | +21.2 / +115.2 / +160.8 ps | +24.6 / +116.4 / +164.5 ps | sign-off slack |
| Setup, HALF, SS / TT / FF | core 1,333 ps, `pclk` 2.0 ns | +95.2 / +193.2 / +238.0 ps | +78.1 / +193.8 / +239.0 ps | sign-off slack |
| Hold at FF, FULL / HALF / SHIFT | 8 ps uncertainty, met | +10.1 / +10.1 / +10.1 ps | +9.2 / +9.2 / +10.6 ps | sign-off slack |
| Hold at SS, FULL / HALF / SHIFT | met | +29.2 / +29.2 / +29.2 ps | +25.6 / +25.6 / +29.8 ps | sign-off slack |
| Core insertion, FULL / HALF, SS | FULL 380 ps, HALF 450 ps | 307.5 ps, 385.5 ps | 301.8 ps, 377.2 ps | clock report |
| `pclk` insertion, SS | 380 ps | 275.4 ps | 278.5 ps | clock report |
| Skew, core / `pclk`, SS | 60 ps | 45.0 ps, 39.5 ps | 37.9 ps, 38.7 ps | clock report |
| SLVT share | at most 35% | 5.6% | 9.0% | `make slvt_share` |
| Static IR drop | 2% per rail | 1.29% VDD, 1.26% VSS | 1.36% VDD, 1.22% VSS | sign-off ir |
| Static drop at the SRAM view's power | 2% per rail | 1.660% VDD, 1.640% VSS | 1.642%, 1.625% (release 1.3) | `make drop_view_power` |
| Port buffers | at their pins (release 1.5) | every signal port but the clocks within 8.5 um | `sts_txq_depth` 44 to 69 um | `make port_buffers` |
| Global route overflow | (release 1.5: the cause fixed) | 1,334 gcell edges, 1,148 on M6 (open) | 788, 661 on M6 | flow report, "Placement 2" |
| Routing | M1 to M7 | 0 router violations | same | sign-off routing |
| DRC, LVS | no error class beyond a stock block's | 0 judged markers, LVS clean | same | sign-off drc, lvs |
| Port budgets | PIPE 400 ps, bus and status 300 ps, ring 1.6 ns | met | met | sign-off sdc, slack |
| Throughput at x16, FULL | at least 124.8 bytes/ns | 127.14 bytes/ns | 127.14 bytes/ns | testbench `workload` |
| Size | about 80,000 placed cells, 16 SRAMs | 59,415 at synthesis, 73,467 placed | 59,415, 74,471 | sign-off size, placement |
| Coverage | 90% of lines and branches | 99.6% and 97.6% | 99.6%, 97.6% | sign-off coverage |
| Mutants, default draw | 85% overall, 70% in control | 96.7% and 95.0% | 96.7%, 95.0% | sign-off mutants |
| Equivalence of the layout's netlist | proved | proved by the equivalence tool and by sign-off | sign-off only (tool: no answer) | `make equivalence`, sign-off equiv, rtl |
| Views | models within 5 ps optimistic of flat timing | within 1.76 ps at every port, `sts_txq_depth[3]` 1.13 ps | 6.6 ps at `sts_txq_depth[3]`, over the bound | "Views 9" |

## Release note

Release 1.5 is built from commit b8e339b. What a user sees change:

- A new block outline: 219.24 by 109.62 um, was 221.94 by 110.97 um. Every view
  changes: LEF, netlist, SPEF, timing models, constraints and GDS.
- The pins keep their edges, their layers and their order, and move to the new lane
  and slot columns: north and south pins by 0.096 to 2.592 um west, the centre groups
  by 1.344 um west, the west edge by 0.672 um south. The M7 supply straps, which are
  the supply pins, are now 9.024 um apart (were 9.152). The pin moves are listed by
  edge in `doc/integration.rst`, "Release 1.5".
- The function, the registers, the constraints and the port timing are release 1.4's.
  The timing models now agree with flat timing within the 5 ps bound at every port,
  `sts_txq_depth` included, so a top no longer needs the 10 ps of extra margin there.

Release 1.4 (commit f071394, "Sign-off 9", "Release 5") was a metal-only ECO on release
1.3 that takes the link down at a retrain commit. Release 1.3 (commit 2dafbb6, "Sign-off
8", "Release 4") laid out release 1.2's RTL afresh with scan chains in clock gate order,
the clock tree routed first, a 20 ps recovery guard, M7 straps over every SRAM column
and 54 spare groups. Release 1.2 (commit 7d9f695, "Sign-off 7", "Release 3") added
MARKER_ERR (0x17) as a functional ECO on release 1.1's routed database. Release 1.1
(commit 2f5c73d, "Sign-off 6", "Release 2") cut the workload power from 200.7 to
166.6 mW by clock gating and a power recovery stage. Release 1.0.1 (commit a979227,
"Sign-off 5") kept the test muxes whole in the clock tree and mended hold on routed
wires.

## Building and checking

| Command | What it does |
|---|---|
| `make ci` | the landing checks (`.ci/run` calls it): sign-off's lock, design, bench, coverage and mutant checks, synthesis, release 1.5's layout through detailed routing and its final database with the flow's checks, equivalence of its netlist, the floorplan check and its failing case, early sign-off. The rebuilds of releases 1.1 to 1.4 run in `make signoff`, not here |
| `make bench` | the twelve testbench runs on the RTL |
| `make synth` | synthesis of `rtl/` at the slow corner into `build/synth/` |
| `make outline` | the outline from the synthesized area, checked against the flow's settings |
| `make flow` | release 1.5: floorplan, placement with the port buffers at their pins, the read registers in their channels, the spare cells and the scan stitch, clock tree, clock routing, global and detailed routing, the routed repair, power recovery and the final database, into `build/flow/` |
| `make release_1_3`, `make release_1_4` | release 1.3 from copies of the sources with release 1.4's patches taken out, into `build/release_1_3/`, and release 1.4's metal-only stage on it, into `build/release_1_4/` |
| `make release_1_1`, `make release_1_2` | release 1.1, and the functional ECO of release 1.2 on it, into `build/release_1_2/` |
| `make views`, `make views_release_1_4` | hand-off views of release 1.5 with their read-back, model comparison and LEF comparison against release 1.4, or release 1.4's against release 1.3 |
| `make signoff` | release 1.5's layout and the rebuilds of releases 1.1 to 1.4 side by side, a check of the four earlier final DEFs against their releases, the sign-off command on release 1.5's configuration with `--record`, and the project's own checks on release 1.5 |
| `make check_own` | the project's own checks: scan shift, unknown outputs after reset, assertion runs of the bench, the mutation copies of `tests/cases`, clock gate duty and enables, clock insertion and skew, SLVT share, equivalence of the layout's netlist, the M7 straps, the floorplan check, the port buffers |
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
| [doc/specification.rst](doc/specification.rst) | the design: units, read pipeline, clocks, floorplan and outline, budgets, the layout changes of releases 1.3 and 1.5 |
| [doc/interface.rst](doc/interface.rst) | ports, formats, registers, resets and sequences, as verified |
| [doc/integration.rst](doc/integration.rst) | pin order and slot map, the pin moves of release 1.5, port timing per mode, acknowledge budget, bus contract, marker spacing, resets, clock insertion, power, test interface, hand-off views |
| [doc/verification.rst](doc/verification.rst) | the testbench runs and what each covers |
| [doc/models.rst](doc/models.rst) | the protocol models of the width change and the read pipeline |
| [doc/design_review.rst](doc/design_review.rst) | the review findings, their fixes and the tests or runs that answer them, with release 1.3's layout change review, release 1.4's retrain fix review and release 1.5's outline review |
| [runs/](runs/) | run records and the table of runs (`runs/runs.csv`) |
