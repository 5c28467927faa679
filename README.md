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

![Routed layout of release 1.6: 16 deskew SRAMs in eight columns, PIPE pins south, bus pins north](doc/layout.png)

The placed layout of release 1.6 is in [doc/layout_placed.png](doc/layout_placed.png), and
release 1.4's routed layout, with the two spare gates of its patch boxed, in
[doc/layout_release_1_4.png](doc/layout_release_1_4.png).

**Status: release 1.6, signed off.**

Release 1.6 makes the 10 ns tick of the controller's timers a setting. The tick came
from an accumulator that counted to 15 core cycles, which is 10 ns only at a
`core_pll` of 1.5 GHz. A ring register, TICK_LEN (0x0E), now holds the tick's length
in `core_pll` cycles with 8 fraction bits, so that the hold-offs, the P1 time, the
wake and retrain limits and the estimates' sampling keep their time at any `core_pll`
from 1.0 to 2.0 GHz ("Furling-LWC interface", section "Tick"). Its reset value, 15.0,
gives release 1.5's ticks cycle for cycle. The bench and model were opened for the
change and follow it. Release 1.6 is laid out in release 1.5's outline, pins and M7
straps, so it is a drop-in for release 1.5: the LEF keeps every pin and strap, and
only the netlist, the timing views and the GDS change. Two weak points of release
1.5's layout are worked at their cause: no repair puts a cell between a pin and its
port buffer, and the SRAM write-mask pins share their tie cells. A placed and routed
trial of the same RTL at 625 ps measures what a 1.6 GHz grade needs ("Speed trial 1",
a record, not a release).

One `make signoff` from a clean checkout of commit 7ebb3e8 (empty `build/`, empty
`HOME`) laid out release 1.6 and rebuilt releases 1.1 to 1.5 in two lanes beside it,
their final DEFs byte for byte (`dcc18ed3...`, `8a97cfa3...`, `218bf34c...`,
`22a64e3b...`, `2795d7fe...`), gave SIGNOFF PASS on release 1.6's configuration
(`signoff/furling_lwc.toml`) in FULL, HALF and SHIFT at the slow, typical and fast
corners with the lock and the die area goal, 28 checks passed, and passed every one
of the project's own checks on release 1.6, among them the equivalence tool's proof
of its fresh netlist, the scan shift simulation, the four-state reset simulation, the
clock report, the floorplan check, the tightened port buffer check and its failure on
release 1.5's final DEF, and the centre-line report ("Sign-off 11",
`runs/signoff_11.rst`, 70 minutes; final DEF `13c06dc9...`). `signoff run
--release` on that build, beside the locked specification, gave SIGNOFF PASS with 29
checks passed, the lock and record checks among them, and no release bar failed
("Release 7", `runs/release_7.rst`, 47 minutes). CI (`.ci/run` on a fresh clone of 962677a, empty
`HOME`) passed its 11 steps in 21.5 minutes and built release 1.6's final DEF byte for
byte; it checks the current release only, and the rebuilds of releases 1.1 to 1.5 are
checked by `make signoff`. The hand-off views were built from the same layout and read back in every
mode and corner ("Views 10", `runs/views_10.rst`).

Release 1.6: the RTL, bench and model of commit 7ebb3e8, laid out by its scripts and
sign-off configuration. Release 1.6's change to release 1.5's sources stands in
`eco/release_1_6/` as patches, which make takes out of copies to rebuild release 1.5.
Later commits add run records and documents; none changes a layout or a source.
Figures below come from "Sign-off 11" (`runs/signoff_11.rst`), with release 1.5's from
"Sign-off 10" (commit b8e339b) beside them.

RTL: the RTL was frozen at commit 9669b72 for release 1.0. Release 1.1 changed it
for power, release 1.2 for the MARKER_ERR register, release 1.4 for the retrain
link-down and release 1.6 for TICK_LEN, each after a design review of the change
(`doc/design_review.rst`).

Closed:

- TICK_LEN: a ring shadow committed with the others into a live length, an
  accumulator with 8 fraction bits that steps 1.0 in FULL and 2.0 in HALF, a floor at
  4.0, and a restart only at a commit that changes the length. For every `core_pll`
  from 1.0 to 2.0 GHz in 10 MHz steps, TICK_LEN = round(2560 x f / 1 GHz) gives a mean
  tick within 0.02% of 10 ns and a spacing that varies by one core cycle at most
  (`runs/tick_rtl_1.rst`). The project's synthesis gives 59,746 cells, 315 more than release
  1.5's, and sign-off's count is 59,692.
- The review of the change, from the requirements, the specification and the change
  alone: six findings (T1 to T6), one in the RTL (the floor, raised from 2.0 to 4.0) and
  five in the specification's wording, each with its fix and the test that answers it
  (`doc/design_review.rst`, "Release 1.6 tick review").
- The bench programs TICK_LEN for the period it runs at and judges tick spacing and
  every timer bound from the programmed length. At 1.5 GHz it still sees exactly 15
  cycles and the 8-7 pattern. `widths` runs at 1.55 GHz (0x0F80) and `upshift` at
  1.6 GHz (0x1000), within the twelve runs and 23.9 s, and both fail on release 1.5's
  RTL, with `estimates`, `ring` and `resets` ("Tick 1", `runs/tick_1.rst`). The model
  follows the register. Throughput at x16 in FULL: 127.14 bytes/ns at 1.5 GHz and
  127.20 at 1.6 GHz.
- Mutants at the default draw and seeds 1 to 4 pass the bars, and every survivor is one
  of an earlier release; coverage 99.58% of lines and 97.61% of branches ("Mutants 4",
  `runs/mutants_4.rst`).
- A drop-in for release 1.5: the same die, pins and M7 straps, the LEF compared with
  release 1.5's shape for shape with no move of a pin or strap; the views' models
  within 1.60 ps optimistic and 1.82 ps pessimistic of flat timing at every port
  ("Views 10"). The floorplan check reads 57.07% starting utilization, within half a
  point of 57%.
- Port nets kept from the repairs: the net between each signal port and its buffer is
  marked dont_touch at the tree stage, so hold delay goes behind the buffer. The port
  buffer check now requires the port buffer to be the first cell on the pin's net,
  and it fails on release 1.5's final DEF at its 13 PIPE inputs ("Layout 1",
  `runs/layout_1_6.rst`).
- The write-mask ties shared: four neighbouring pins to a tie within 10 um, 256 ties in
  place of 1,024, under a load derived from the tie's output device ("Layout 1").
- The nets across the centre line classed by source and kind (broadcast, selects,
  repair buffers, control, clocks, scan, other), with their demand against the tracks
  usable across the line by layer: on release 1.6's routed build 2,267 crossings on
  2,838 usable tracks (80%), M4 at 104% (`make centre_line`, "Centre line 1" for
  release 1.5 at 78%). The lockstep enable's tree is measured: the farthest read
  enable lies 126.0 um from the enable register with 169.0 um of routed way in
  release 1.6 (133.8 and 197.0 um in release 1.5), against the plan's 120 um.
- "Speed trial 1" at `core_pll` 625 ps: FULL setup at SS +10.0 ps on the global route
  and +20.1 ps routed in detail with 0 router violations, HALF +54.3 ps, every class
  passing; slack by slot (+11.2 to +21.1 ps, each limited by `bus_ready`) and by source
  lane; 14.8% SLVT; 167.8 mW workload power before recovery (`runs/speed_trial_1.rst`).
- The bars of release 1.5, in the table below.
- Releases 1.1 to 1.5 stay buildable from this checkout, and their final DEFs rebuild
  byte for byte in `make signoff`.

Open and weak points, each with its reason:

- Global route overflow: 1,429 gcell edges as the flow reports them in release 1.6's
  build (679 after the repairs on global routes), beside release 1.5's 1,334. Builds of
  this outline that differ only slightly read 707 to 1,401, so the count is no steady
  figure, and the demand against the tracks across the centre line (80%, above) is
  given in its place. Detailed routing finishes with 0 violations.
- The lockstep enable's routed way is over the plan's 120 um on lanes 12 to 15; its
  paths pass sign-off's setup at every corner.
- "Speed trial 1" is a trial: the routed repair, power recovery, sign-off and views
  were not run at 625 ps, earlier builds of the same RTL read -28.0 and -8.4 ps on
  the global route, the reset and crossing bounds stay at 666 ps, and the grade's
  throughput at 1.0 GHz `pclk` holds only above 4/3 of it.
- TICK_LEN: the bound on a run of ticks holds at a constant rate, and across a rate
  change a run can be up to 4 `core_pll` cycles off it (T2), which no test measures.
  The rest of the block is specified and timed at 1.5 GHz alone (T3).
- The write-mask tie's load is an estimate from its device size, since its library
  view gives no limit. A mirrored upper SRAM was not tried (O4).
- The LEF's obstructions follow the new routing and differ from release 1.5's; only
  pins, straps and size are held the same.
- `signoff/furling_lwc_eco.toml`, release 1.4's configuration, reads the project's
  `design.json`, which from release 1.6 names release 1.6's sources, so it no longer
  judges release 1.4 as it stands.
- Release 1.4's functional open points stand, since release 1.6 keeps that RTL apart
  from the tick: a switch marker while the link is down leaves the width request
  standing, a standing width request keeps release 1.3's retrain behaviour, the
  bounds on words in flight are measured, not proved, and some rule cases are not
  run by the bench.
- Release 1.3's weak points that the layout does not change: thin hold and power
  margins, clock-first routing that marks nets special, the recovery stage's
  fragility, a typical-only SRAM view (macro paths and power are estimates), the
  `sts_core_edge` offset, the SHIFT exceptions, equivalence with `control_rule` off,
  cut protocol models, no metal fill, DRC on part of the die's windows as the command
  chooses them, and the clock report on the newest SPEF.

## Targets and results

Figures of release 1.6 are from "Sign-off 11" (`runs/signoff_11.rst`), the one `make
signoff` from a clean checkout of commit 7ebb3e8, and from records of the same layout
where named. Release 1.5's are from "Sign-off 10" (`runs/signoff_10.rst`, commit b8e339b).

| Target | Specification | Release 1.6 (7ebb3e8) | Release 1.5 (b8e339b) | Check |
|---|---|---|---|---|
| Outline | 2:1 die at 57% starting utilization | 219.24 by 109.62 um, 24,033 um2; 57.07% | 219.24 by 109.62 um, 24,033 um2; 56.97% | floorplan check, sign-off goals |
| Workload power, TT | at most 180 mW | 164.7 mW | 164.9 mW | sign-off power |
| Cells and clock tree | at most 58.0 mW | 56.3 mW | 56.5 mW | sign-off power |
| Setup, FULL, SS / TT / FF, 5% OCV | core 666.67 ps, `pclk` 1.0 ns; at SS at least +15 ps with the 20 ps recovery guard (release 1.3's bar) | +20.0 / +116.7 / +164.2 ps | +21.2 / +115.2 / +160.8 ps | sign-off slack |
| Setup, HALF, SS / TT / FF | core 1,333 ps, `pclk` 2.0 ns | +85.6 / +184.3 / +231.3 ps | +95.2 / +193.2 / +238.0 ps | sign-off slack |
| Hold at FF, FULL / HALF / SHIFT | 8 ps uncertainty, met | +9.6 / +9.6 / +10.1 ps | +10.1 / +10.1 / +10.1 ps | sign-off slack |
| Hold at SS, FULL / HALF / SHIFT | met | +30.5 / +30.5 / +30.5 ps | +29.2 / +29.2 / +29.2 ps | sign-off slack |
| Core insertion, FULL / HALF, SS | FULL 380 ps, HALF 450 ps | 331.7 ps, 418.4 ps | 307.5 ps, 385.5 ps | clock report |
| `pclk` insertion, SS | 380 ps | 266.4 ps | 275.4 ps | clock report |
| Skew, core / `pclk`, SS | 60 ps | 37.0 ps, 33.2 ps | 45.0 ps, 39.5 ps | clock report |
| SLVT share | at most 35% | 5.3% | 5.6% | `make slvt_share` |
| Static IR drop | 2% per rail | 0.911% VDD, 1.100% VSS | 1.29% VDD, 1.26% VSS | sign-off ir |
| Static drop at the SRAM view's power | 2% per rail | 1.661% VDD, 1.640% VSS | 1.660% VDD, 1.640% VSS | `make drop_view_power` |
| Port buffers | first cell on the pin's net (release 1.6) | every signal port but the clocks, at most 6.38 um from its pin | 13 PIPE inputs behind a delay cell, at most 8.5 um | `make port_buffers` |
| Write-mask ties | shared (release 1.6) | 256 ties for 1,024 pins | 1,024 | "Layout 1" |
| Global route overflow | reported beside release 1.5's | 1,429 gcell edges, 1,237 tracks over on M6; 80% of the usable tracks across the centre line | 1,334, 1,148 on M6; 78% | `make centre_line` |
| Routing | M1 to M7 | 0 router violations | same | sign-off routing |
| DRC, LVS | no error class beyond a stock block's | 0 judged markers, LVS clean | 0 judged markers, LVS clean | sign-off drc, lvs |
| Port budgets | PIPE 400 ps, bus and status 300 ps, ring 1.6 ns | met | met | sign-off sdc, slack |
| Throughput at x16, FULL | at least 124.8 bytes/ns | 127.14 bytes/ns (127.20 at 1.6 GHz) | 127.14 bytes/ns | testbench `workload`, `upshift` |
| Tick | 10 ns within 0.1%, spacing within one core cycle, 1.0 to 2.0 GHz (release 1.6) | within 0.02% at every 10 MHz step; 15 and 8-7 at 1.5 GHz | 15 and 8-7 at 1.5 GHz only | "Tick RTL 1", testbench |
| Size | about 80,000 placed cells, 16 SRAMs | 59,692 at synthesis, 73,323 placed | 59,415, 73,467 | sign-off size, placement |
| Coverage | 90% of lines and branches | 99.58% and 97.61% | 99.6%, 97.6% | sign-off coverage |
| Mutants, default draw | 85% overall, 70% in control | 96.7% and 95.0% | 96.7%, 95.0% | sign-off mutants |
| Equivalence of the layout's netlist | proved | proved by the equivalence tool and by sign-off | same | `make equivalence`, sign-off equiv, rtl |
| Views | models within 5 ps optimistic of flat timing | within 1.60 ps; LEF pins and straps as release 1.5's | within 1.76 ps | "Views 10" |

## Release note

Release 1.6 is built from commit 7ebb3e8. What a user sees change:

- A new ring register, TICK_LEN (0x0E, reset 0x0F00 = 15.0 `core_pll` cycles, 8
  fraction bits), sets the length of the tick that the timers count. For a `core_pll`
  of f, write round(2560 x f / 1 GHz) and then COMMIT: 0x0F00 at 1.5 GHz, 0x0F80 at
  1.55 GHz, 0x1000 at 1.6 GHz. The commit restarts the tick once and needs no quiesce.
  Values below 4.0 act as 4.0. Left at its reset value the block behaves as release
  1.5 ("Furling-LWC interface", section "Tick"; `doc/integration.rst`, "Tick length").
- A drop-in for release 1.5: die, pins and M7 straps are release 1.5's. The netlist,
  the timing models, the SPEF, the SDCs and the GDS must be taken again, and the LEF
  for its obstructions.
- The timing and port budgets are release 1.5's, at `core_pll` 1.5 GHz.

Release 1.5 (commit b8e339b, "Sign-off 10", "Release 6") laid out release 1.4's RTL in
an outline derived at 57% (219.24 by 109.62 um), with new pins and LEF, port buffers at
their pins and the read registers in their channels.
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
| `make ci` | the landing checks (`.ci/run` calls it): sign-off's lock, design, bench, coverage and mutant checks, synthesis, release 1.6's layout through detailed routing and its final database with the flow's checks, equivalence of its netlist, the floorplan check, the port buffer check and the centre-line report with their failing cases, early sign-off. The rebuilds of releases 1.1 to 1.5 run in `make signoff`, not here |
| `make bench` | the twelve testbench runs on the RTL |
| `make synth` | synthesis of `rtl/` at the slow corner into `build/synth/` |
| `make outline` | the outline from the synthesized area, checked against the flow's settings |
| `make flow` | release 1.6: floorplan, placement with the port buffers at their pins, the read registers in their channels, the shared write-mask ties, the spare cells and the scan stitch, clock tree with the port nets kept from the repairs, clock routing, global and detailed routing, the routed repair, power recovery and the final database, into `build/flow/` |
| `make release_1_5` | release 1.5 from copies of the sources with release 1.6's patches taken out, into `build/release_1_5/` |
| `make release_1_3`, `make release_1_4` | release 1.3 from release 1.5's copies with release 1.4's patches taken out, into `build/release_1_3/`, and release 1.4's metal-only stage on it, into `build/release_1_4/` |
| `make release_1_1`, `make release_1_2` | release 1.1, and the functional ECO of release 1.2 on it, into `build/release_1_2/` |
| `make views`, `make views_release_1_4` | hand-off views of release 1.6 with their read-back, model comparison and LEF comparison against release 1.5, or release 1.4's against release 1.3 |
| `make signoff` | release 1.6's layout and the rebuilds of releases 1.1 to 1.5 in two lanes side by side, a check of the five earlier final DEFs against their releases, the sign-off command on release 1.6's configuration with `--record`, and the project's own checks on release 1.6 |
| `make check_own` | the project's own checks: scan shift, unknown outputs after reset, assertion runs of the bench, the mutation copies of `tests/cases`, clock gate duty and enables, clock insertion and skew, SLVT share, equivalence of the layout's netlist, the M7 straps, the floorplan check, the port buffers and their check's failure on release 1.5's final DEF, the centre-line report |
| `make centre_line` | the nets across the centre line by class against the usable tracks, the global route overflow and the lockstep enable's reach, on a build's global route and final database |
| `make speed_trial`, `make speed_report` | the 1.6 GHz trial: release 1.6 synthesized and laid out with `core_pll` at 625 ps to the global route, and its setup by path class, slot and source lane |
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
| [doc/specification.rst](doc/specification.rst) | the design: units, read pipeline, controller and tick, clocks, floorplan and outline, budgets, the layout changes of releases 1.3, 1.5 and 1.6 |
| [doc/interface.rst](doc/interface.rst) | ports, formats, registers, resets and sequences, as verified |
| [doc/integration.rst](doc/integration.rst) | pin order and slot map, the tick length setting, the pin moves of release 1.5, the views of release 1.6, port timing per mode, acknowledge budget, bus contract, marker spacing, resets, clock insertion, power, test interface, hand-off views |
| [doc/verification.rst](doc/verification.rst) | the testbench runs and what each covers |
| [doc/models.rst](doc/models.rst) | the protocol models of the width change and the read pipeline |
| [doc/design_review.rst](doc/design_review.rst) | the review findings, their fixes and the tests or runs that answer them, with release 1.3's layout change review, release 1.4's retrain fix review, release 1.5's outline review and release 1.6's tick review |
| [runs/](runs/) | run records and the table of runs (`runs/runs.csv`) |
