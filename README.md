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
three modes: FULL (core 1.6 GHz in release 1.7, 1.5 GHz in release 1.6; `pclk`
1.0 GHz), HALF (800 or 750 and 500 MHz) and SHIFT (scan).

![Routed layout of release 1.7: 16 deskew SRAMs in eight columns, PIPE pins south, bus pins north](doc/layout.png)

The placed layout of release 1.7 is in [doc/layout_placed.png](doc/layout_placed.png), and
release 1.4's routed layout, with the two spare gates of its patch boxed, in
[doc/layout_release_1_4.png](doc/layout_release_1_4.png).

**Status: release 1.7, the 1.6 GHz grade, laid out and judged; not signed off (SIGNOFF
OPEN).** One `make signoff` from a clean checkout gave SIGNOFF OPEN on release 1.7's
configuration: 24 checks passed, among them slack in FULL, HALF and SHIFT at every corner,
clocks, electrical, power, drop, DRC, LVS and the goals, and the only open checks are the
locked bench's `stall` run at 625 ps and the three checks that need it. Release 1.6, the 1.5 GHz grade, stays signed off, and it
rebuilds byte for byte from this checkout.

Release 1.7 is the faster speed grade of release 1.6: the same RTL, bench and model, the
same die, pins and M7 straps, with `core_pll` at 625 ps (1.6 GHz) and `core_div2` at
1.25 ns in HALF. The reset and crossing bounds are set again by their reason, one cycle
of the faster clock of each pair, to 625 ps; the port budgets are absolute and stay as
locked, so the bus and status ports keep about 325 ps inside the block ("Furling-LWC
specification" and "Furling-LWC interface", sections "Speed grades"). The classes that
"Speed trial 1" found tight are worked at their causes in the flow, and three faults of
release 1.6's flow are fixed: the scan enable now hangs whole from its port buffer, the
tree builder no longer grows a larger tree on some placements, and the global route
stage's report now equals a fresh read of its database. The RTL, bench and model are
unchanged, so no design review was needed.

The locked bench does not pass at the grade's period. Its `stall` run ends with the
model unable to decide a marker drop ("the model cannot tell from the ports whether a
record was dropped"), while every value read lies in the model's range. The run passes
at 0.64 and 0.62 ns and fails at 0.63 and 0.625 ns, so the failure follows where the
run's stalls fall against the clocks ("Bench 1.7", `runs/bench_1_7.rst`). It stays in,
at 625 ps, as a listed miss in `tb/pending`, with coverage, mutants and the gate-level
runs of `stall`, which need every run to pass. The same RTL, bench and model pass all
four in release 1.6's configuration at 1.5 GHz, which stands in for them.

One `make signoff` from a clean checkout of commit d30c8c9 (empty `build/`, empty `HOME`)
laid out release 1.7 (final DEF `736ec6a9...`) and rebuilt releases 1.1 to 1.6 in two
lanes beside it, their final DEFs byte for byte (`dcc18ed3...`, `8a97cfa3...`,
`218bf34c...`, `22a64e3b...`, `2795d7fe...`, `13c06dc9...`), gave SIGNOFF OPEN as above
with the lock and the goals (die area, `period_ns` 0.625, throughput), and passed every
one of the project's own checks, among them the equivalence tool's proof of the fresh
netlist, the clock report, the floorplan check, the port buffer check, the centre-line
report and the scan enable check with its failure on a split made in release 1.6's
layout ("Sign-off 13", `runs/signoff_13.rst`, about 75 minutes). The target itself ended
in failure: release 1.2's ECO lane stopped when the equivalence tool's list of changed
registers came out short under load (48 of 53 in six sweeps), and the lane, run twice
more in the same checkout, listed all 53 and rebuilt release 1.2 byte for byte. An
earlier run on commit b8a01fb failed sign-off's electrical check on two pins that power
recovery left over the slew limit ("Sign-off 12"), fixed at the cause in d30c8c9.
`signoff run --release` on that build failed, as a release may leave nothing open: 25
checks passed, the lock and record checks among them, and the four open checks failed
("Release 8", `runs/release_8.rst`). CI (`.ci/run` on a fresh clone of 0dc78d4, empty `HOME`) passed its 13
steps in 22 minutes; a first run on adff0d5 failed the centre-line report's failing case,
whose input had stopped being bad, and 0dc78d4 gives it a database without a global route
again. The hand-off views were built from the released layout, read back in every mode and
corner and compared ("Views 12", `runs/views_12.rst`).

Release 1.7: the RTL, bench and model of release 1.6 with the constraints and design
description of commit d30c8c9, laid out by its scripts and sign-off configuration. Its
change to release 1.6 stands in `eco/release_1_7/` as patches (constraints and design
description), which make takes out of copies to rebuild release 1.6 in
`build/release_1_6`, against which releases 1.1 to 1.6 are built. Release 1.6: commit
7ebb3e8 ("Sign-off 11", "Release 7"), unchanged; its configuration,
`signoff/furling_lwc_1_6.toml`, reads its own design description and SDCs from those
copies and still judges it at 666.67 ps. Later commits add run records, documents and
the centre-line report's failing case (0dc78d4); none changes a layout or a source. Figures below come from "Sign-off 12"
(`runs/signoff_12.rst`), with release 1.6's from "Sign-off 11" beside them.

RTL: the RTL was frozen at commit 9669b72 for release 1.0. Release 1.1 changed it
for power, release 1.2 for the MARKER_ERR register, release 1.4 for the retrain
link-down and release 1.6 for TICK_LEN, each after a design review of the change
(`doc/design_review.rst`). Release 1.7 does not change it.

Closed in release 1.7:

- The grade's constraints and description: `core_pll` 625 ps in FULL and HALF, the reset
  and crossing bounds at 625 ps by their reasons, the design description at 0.625 ns
  (the bench programs TICK_LEN 0x1000), the `estimates` run at 1.5 GHz by its own
  period (15 cycles and 8-7 at the reset value), and the sign-off goal `period_ns` at
  most 0.625. Throughput at x16 in FULL: 127.20 bytes/ns at 1.6 GHz, 127.14 at 1.5 GHz.
- Closure at the causes ("Closure 2", `runs/closure_2.rst`; "Layout 1.7",
  `runs/layout_1_7.rst`). The tight classes ended at the repair's 20 ps margin in RVT
  and LVT cells, which the repair on global routes sized back; `bus_ready` lost 45 to
  55 ps to derating between a late reference and an early capture, and its capture
  registers and port buffer were RVT; the broadcast started at RVT read registers with
  137 to 182 ps from clock to output. The tree stage now takes to SLVT the port buffers
  of the bus and status ports, the registers behind `bus_ready`, the read registers and
  each end's four worst paths under 50 ps on a global route of its own, keeps them from
  later sizing, and clocks one buffer later the registers whose paths out keep 20 ps
  more than their paths in, within 20 ps of the mean for port registers. On release
  1.7's netlist FULL setup at SS reads -3.8 ps at the global route without it, and
  +18.9 ps with it (+17.7 ps with another placer seed), +45.0 ps and +36.7 ps routed.
- The spread between builds traced ("Spread 1", `runs/spread_1.rst`): build B's tree
  (1,872 buffers against C's 1,154 from one netlist) came from the tree builder meeting
  its own slew aim, which the move of the logic clock gates to their sinks triggered,
  and padding every register behind the 20 ps SRAM and PIPE requests. Only the SRAM
  gates now move. The grt stage's report differed from a fresh read because the saved
  guides rebuild other routes; the stage now times a copy of its saved database, and
  the two agree line for line.
- The scan enable built whole ("Scan enable 1", `runs/scan_enable_1.rst`): placement
  repair leaves cells beside the port buffer on `scan_en`'s port net, and the tree hung
  only behind one. The tree stage now gathers every load through every repair cell and
  hangs all 15,566 SE pins from one tree of four levels at the port buffer, and stops if
  anything else is left on the port net. `make check_scan_enable` passes on release
  1.7 and fails on a split made in release 1.6's layout. In SHIFT on release 1.7's final
  database the enable reaches all 15,566 SE pins at 298.0 to 490.7 ps at SS (spread
  192.7 ps) and 145.7 to 291.9 ps at FF, with no pin over a slew or load limit
  (`make scan_enable_arrival`), where split builds spread 1.26 to 1.45 ns at SS.
- Each release's configuration reads its own design description and SDCs: release 1.6's
  (`signoff/furling_lwc_1_6.toml`, slack 72 of 72 at 666.67 ps, coverage and mutants
  passing) and release 1.4's (`signoff/furling_lwc_eco.toml`, release 1.5's design
  description, which names release 1.4's sources).
- Hand-off views at 625 ps built from the released layout and read back in every mode
  and corner; the models within 1.86 ps optimistic and 1.74 ps pessimistic of flat
  timing at every port; the LEF against release 1.6's: 2,347 pins, no pin or strap moved
  ("Views 12", `runs/views_12.rst`, after "Views 11" on the layout of b8a01fb).
- The bars in the table below, met at sign-off but for the open items; power recovery
  now keeps slew within the limit (version 3, "Sign-off 12").
- Releases 1.1 to 1.6 stay buildable from this checkout, and their final DEFs rebuild
  byte for byte in `make signoff`.

Open and weak points, each with its reason:

- Not signed off: sign-off of release 1.7 is SIGNOFF OPEN on the locked `stall` run at
  625 ps and the three checks that need it (coverage, mutants, the gate-level runs of
  `stall`), and `signoff run --release` fails, since a release may leave nothing open
  ("Release 8"). The bench and model are locked as released in 1.6.
- The grade's aim of +35 ps at the global route is not met (+18.9 and +17.7 ps); the
  margin comes from routing (+45.0 and +36.7 ps routed). Sign-off reads +22.3 ps of FULL setup at SS
  (bar +15 ps), after power recovery spent the routed margin down to its 20 ps guard.
- About 5,000 cells that the closure took to SLVT are dont_touch, so the routed repair
  and power recovery cannot resize them. Useful skew moves some worst ends onto the
  delayed registers' outgoing paths. The grade's closure was judged on two placements.
- The spread fix removes the trigger seen on six placements; the builder's choice is
  internal, and no check flags a tree built to the unrelaxed aim.
- The scan enable fix cost 10 to 12 ps of FULL setup in both of its matched pairs,
  within the spread of builds, and was not settled. The port buffer step still adopts a
  placement repair buffer on `scan_en` as its port buffer, and the tree stage's guard
  against cells left on the port net has not been seen to fire.
- Release 1.6's flow could split the scan enable: in the trial's build C only 8,787 of
  the 15,566 SE pins hung from its tree, and the rest kept placement repair's chain, with
  25 slew violations in SHIFT that no mode's repair sees. Release 1.6's signed-off layout
  happens to be whole (`make check_scan_enable` passes on final DEF `13c06dc9...`). This
  is a weak point of release 1.6 as released, and release 1.7 fixes it.
- Global route overflow as a count stays unsteady; the demand across the centre line is
  given in its place (table below).
- The lockstep enable's reach grew: its farthest read enable lies 146.8 um from the enable
  register, with 215.4 um of routed way (126.0 and 169.0 um in release 1.6), against the
  plan's 120 um; its paths pass sign-off at every corner ("Sign-off 13").
- Core skew reads 56.2 ps at SS against the 60 ps bar in the own clock report (the SRAM
  clock pins, 20 ps early by design, against the latest register), and the report reads
  the slow corner's SPEF at both corners.
- `make signoff` ended in failure in "Sign-off 13": release 1.2's ECO lists its changed
  registers through the equivalence tool, whose list is drawn against a time budget and
  came out short under load in two runs of the lane; its third run rebuilt release 1.2
  byte for byte. Nothing in the flow yet makes that list independent of the load.
- TICK_LEN: the bound on a run of ticks across a rate change (T2) is not tested. The
  block is timed at 1.5 and 1.6 GHz.
- The write-mask tie's load is an estimate; a mirrored upper SRAM was not tried (O4).
  The LEF's obstructions differ from release 1.6's; pins, straps and size are the same.
- Release 1.4's functional open points and release 1.3's layout weak points stand.

## Targets and results

Figures of release 1.7 are from "Sign-off 13" (`runs/signoff_13.rst`), the one `make
signoff` from a clean checkout of commit d30c8c9, and from records of the same layout
where named. Release 1.6's are from "Sign-off 11" (`runs/signoff_11.rst`, commit 7ebb3e8).
Release 1.7's bars are those of the 1.6 GHz grade; where they differ from release 1.6's,
both are given.

| Target | Specification | Release 1.7 (d30c8c9) | Release 1.6 (7ebb3e8) | Check |
|---|---|---|---|---|
| Core clock | 1.6 GHz grade: `core_pll` 625 ps, `core_div2` 1.25 ns; 1.5 GHz: 666.67 ps | 625 ps, sign-off goal `period_ns` at most 0.625 met | 666.67 ps | sign-off goals, sdc |
| Outline | 2:1 die at 57% starting utilization, release 1.6's die, pins and straps | 219.24 by 109.62 um, 24,033 um2; 57.21%; LEF pins and straps as release 1.6's | 219.24 by 109.62 um; 57.07% | floorplan check, sign-off goals, "Views 12" |
| Workload power, TT | at most 180 mW | 168.7 mW at 1.6 GHz | 164.7 mW at 1.5 GHz | sign-off power |
| Cells and clock tree | 1.7: at most 62.0 mW; 1.6: 58.0 mW | 60.3 mW | 56.3 mW | sign-off power |
| Setup, FULL, SS / TT / FF, 5% OCV | at SS at least +15 ps with the 20 ps recovery guard | +22.3 / +97.5 / +140.8 ps | +20.0 / +116.7 / +164.2 ps | sign-off slack |
| Setup, HALF, SS / TT / FF | met at every corner | +50.4 / +164.2 / +202.7 ps | +85.6 / +184.3 / +231.3 ps | sign-off slack |
| Hold at FF, FULL / HALF / SHIFT | 8 ps uncertainty, met | +9.5 / +9.5 / +9.5 ps | +9.6 / +9.6 / +10.1 ps | sign-off slack |
| Hold at SS, every mode | met | +24.4 ps | +30.5 ps | sign-off slack |
| Core insertion, FULL / HALF, SS | FULL 380 ps, HALF 450 ps | 316.6 ps, 380.2 ps | 331.7 ps, 418.4 ps | clock report |
| `pclk` insertion, SS | 380 ps | 285.0 ps | 266.4 ps | clock report |
| Skew, core / `pclk`, SS | 60 ps | 56.2 ps, 34.8 ps | 37.0 ps, 33.2 ps | clock report |
| Port registers against the mean | sign-off's clock check | passed, 27 of 27 | passed | sign-off clocks |
| SLVT share | at most 35% | 16.6% | 5.3% | `make slvt_share` |
| Static IR drop | 2% per rail | 1.206% | 0.911% VDD, 1.100% VSS | sign-off ir |
| Static drop at the SRAM view's power | 2% per rail | 1.659% VDD, 1.638% VSS | 1.661% VDD, 1.640% VSS | `make drop_view_power` |
| Port buffers | first cell on the pin's net | every signal port but the clocks, at most 6.38 um from its pin | same | `make port_buffers` |
| Write-mask ties | shared | 256 ties for 1,024 pins | same | "Layout 1" |
| Scan enable | whole from its port buffer (release 1.7) | 15,566 of 15,566 SE pins on the tree | whole in the released layout; the flow could split it | `make check_scan_enable` |
| Global route overflow | reported beside release 1.6's | 827 gcell edges, 747 tracks over on M6 | 1,429, 1,237 on M6 | `make centre_line` |
| Routed demand across the centre line | beside release 1.6's 80% | 2,145 of 2,838 usable tracks (76%), M4 103% | 2,267 (80%), M4 104% | `make centre_line` |
| Routing | M1 to M7 | 0 router violations | same | sign-off routing |
| DRC, LVS | as release 1.6 | 0 judged markers, LVS clean | same | sign-off drc, lvs |
| Port budgets | PIPE 400 ps, bus and status 300 ps, ring 1.6 ns, absolute | met | met | sign-off sdc, slack |
| Throughput at x16, FULL | at least 124.8 bytes/ns | 127.20 bytes/ns at 1.6 GHz, 127.14 at 1.5 GHz | 127.14 bytes/ns | testbench `workload`; "Bench 1.7" |
| Bench | every run passes | 17 of 18 items: the locked `stall` run fails at 625 ps (listed) | 18 of 18 | sign-off bench |
| Coverage | 90% of lines and branches | cannot run at 625 ps (listed); 99.58% and 97.61% on the same RTL at 1.5 GHz | 99.58% and 97.61% | sign-off coverage; "Bench 1.7" |
| Mutants, default draw | 85% overall, 70% in control | cannot run at 625 ps (listed); 96.7% and 95.0% on the same RTL at 1.5 GHz | 96.7% and 95.0% | sign-off mutants; "Bench 1.7" |
| Size | about 80,000 placed cells, 16 SRAMs | 60,055 at synthesis, 75,606 placed | 59,692, 73,323 | sign-off size, placement |
| Equivalence of the layout's netlist | proved | proved by the equivalence tool and by sign-off | same | `make equivalence`, sign-off equiv, rtl |
| Views | models within 5 ps optimistic of flat timing | within 1.86 ps; LEF pins and straps as release 1.6's | within 1.60 ps | "Views 12", "Views 10" |

## Release note

Release 1.7 is built from commit d30c8c9. What a user sees change from release 1.6:

- The 1.6 GHz grade: `core_pll` at up to 1.6 GHz (625 ps), `core_div2` at 800 MHz in
  HALF. Write TICK_LEN 0x1000 and COMMIT for 1.6 GHz ("Furling-LWC interface", section
  "Tick"). The bus contract holds with `core_pll` at 4/3 of `pclk` or above
  ("Furling-LWC interface", section "Speed grades").
- Port budgets are absolute and unchanged at the pins: 300 ps outside at the bus and
  status ports (about 325 ps stay inside), 400 ps at PIPE, 1.6 ns at the ring.
- A drop-in for release 1.6: die, pins and M7 straps are release 1.6's. The netlist, the
  timing models (now at 625 ps), the SPEF, the SDCs and the GDS must be taken again, and
  the LEF for its obstructions (`doc/integration.rst`, "Release 1.7").
- Not signed off: sign-off is open on the locked bench's `stall` run at 625 ps and the
  checks that need it (see above).

Release 1.6 (commit 7ebb3e8, "Sign-off 11", "Release 7") made the tick a ring register,
TICK_LEN, in release 1.5's outline, pins and straps, kept port nets from the repairs and
shared the write-mask ties. Release 1.5 (commit b8e339b, "Sign-off 10", "Release 6")
laid out release 1.4's RTL in an outline derived at 57% (219.24 by 109.62 um), with new
pins and LEF, port buffers at their pins and the read registers in their channels.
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
| `make ci` | the landing checks (`.ci/run` calls it): sign-off's lock, design, bench, coverage and mutant checks (open on the listed `stall` run), synthesis, release 1.7's layout through detailed routing and its final database with the flow's checks, equivalence of its netlist, the floorplan check, the port buffer check, the centre-line report and the scan enable check with their failing cases, early sign-off. The rebuilds of releases 1.1 to 1.6 run in `make signoff`, not here |
| `make bench` | the twelve testbench runs on the RTL |
| `make synth` | synthesis of `rtl/` at the slow corner into `build/synth/` |
| `make outline` | the outline from the synthesized area, checked against the flow's settings |
| `make flow` | release 1.7 at 625 ps: floorplan, placement with the port buffers at their pins, the read registers in their channels, the shared write-mask ties, the spare cells and the scan stitch, clock tree with the whole scan enable, the closure's SLVT and useful skew and the port nets kept from the repairs, clock routing, global and detailed routing, the routed repair, power recovery within the slew limit and the final database, into `build/flow/` |
| `make release_1_6` | release 1.6 at 1.5 GHz from copies of the constraints and design description with release 1.7's patches taken out, into `build/release_1_6/` |
| `make release_1_5` | release 1.5 from release 1.6's copies with release 1.6's patches taken out, into `build/release_1_5/` |
| `make release_1_3`, `make release_1_4` | release 1.3 from release 1.5's copies with release 1.4's patches taken out, into `build/release_1_3/`, and release 1.4's metal-only stage on it, into `build/release_1_4/` |
| `make release_1_1`, `make release_1_2` | release 1.1, and the functional ECO of release 1.2 on it, into `build/release_1_2/` |
| `make views`, `make views_release_1_6`, `make views_release_1_4` | hand-off views of release 1.7 at 625 ps with their read-back, model comparison and LEF comparison against release 1.6, or release 1.6's at its own grade, or release 1.4's against release 1.3 |
| `make signoff` | release 1.7's layout and the rebuilds of releases 1.1 to 1.6 in two lanes side by side, a check of the six earlier final DEFs against their releases, the sign-off command on release 1.7's configuration with `--record`, and the project's own checks on release 1.7. `signoff/furling_lwc_1_6.toml` and `signoff/furling_lwc_eco.toml` judge releases 1.6 and 1.4 from their own design descriptions and SDCs |
| `make check_own` | the project's own checks: scan shift, unknown outputs after reset, assertion runs of the bench, the mutation copies of `tests/cases`, clock gate duty and enables, clock insertion and skew, SLVT share, equivalence of the layout's netlist, the M7 straps, the floorplan check, the port buffers and their check's failure on release 1.5's final DEF, the centre-line report, the scan enable tree and its check's failure on a split made in release 1.6's layout |
| `make centre_line` | the nets across the centre line by class against the usable tracks, the global route overflow and the lockstep enable's reach, on a build's global route and final database |
| `make class_report` | setup by path class, slot and source lane of any build against the committed constraints, with the port registers' clock arrival against the mean |
| `make check_scan_enable`, `make scan_enable_arrival` | the scan enable tree against its port, and its arrival at the SE pins in SHIFT |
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
| [doc/specification.rst](doc/specification.rst) | the design: units, read pipeline, controller and tick, clocks, floorplan and outline, budgets, the speed grades, the layout changes of releases 1.3, 1.5, 1.6 and 1.7 |
| [doc/interface.rst](doc/interface.rst) | ports, speed grades, formats, registers, resets and sequences, as verified |
| [doc/integration.rst](doc/integration.rst) | pin order and slot map, the tick length setting, the pin moves of release 1.5, the views of releases 1.6 and 1.7, port timing per mode, acknowledge budget, bus contract, marker spacing, resets, clock insertion, power, test interface, hand-off views |
| [doc/verification.rst](doc/verification.rst) | the testbench runs and what each covers, and the bench at the 1.6 GHz grade |
| [doc/models.rst](doc/models.rst) | the protocol models of the width change and the read pipeline |
| [doc/design_review.rst](doc/design_review.rst) | the review findings, their fixes and the tests or runs that answer them, with release 1.3's layout change review, release 1.4's retrain fix review, release 1.5's outline review and release 1.6's tick review |
| [runs/](runs/) | run records and the table of runs (`runs/runs.csv`) |
