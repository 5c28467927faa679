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

![Placed layout: 16 deskew SRAMs in eight columns, PIPE pins south, bus pins north](doc/layout_placed.png)

The routed layout of release 1.4, with the two spare gates that its patch uses
boxed, is in [doc/layout_release_1_4.png](doc/layout_release_1_4.png), and
release 1.3's in [doc/layout.png](doc/layout.png).

**Status: release 1.4, signed off.**

Release 1.4 is a metal-only ECO on release 1.3's routed database. A commit with a
non-zero RETRAIN mask now takes the link down in every state but one:
`sts_link_up` is low from the third core cycle after the controller takes the
commit ("Furling-LWC interface", section "Retraining"). In releases 1.1 to 1.3 it
fell in the fourth cycle only when the controller was idle and a masked lane was
awake; with every masked lane in P1 the link stayed up, and a commit that also
changed the rate or the lane map left it up until the quiesce applied the change,
80 to 141 ns later (`runs/retrain_1.rst`). While a width request stands the commit
behaves as in release 1.3, so that a switch marker in flight is not flushed. The
change is two spare gates of release 1.3's layout (`spare_ring_nor2_0`,
`spare_control_1_ao22_0`), wired in by a scripted stage that adds, removes, moves
and resizes no cell and routes eight nets again on M2 to M4 (`runs/eco_metal_1.rst`).
`rtl/`, `tb/` and `model/` keep release 1.3's sources, so `make flow` still
rebuilds release 1.3's database. The RTL, model and bench changes stand in
`eco/release_1_4/` as patches that `make release_1_4` applies to copies
(`eco/README.rst`).

One `make signoff` from a clean checkout of commit f071394 (empty `build/`, empty
`HOME`) rebuilt releases 1.1, 1.2 and 1.3 byte for byte (final DEFs `dcc18ed3...`,
`8a97cfa3...`, `218bf34c...`), ran the metal-only stage (`22a64e3b...`), gave SIGNOFF
PASS on release 1.4's configuration (`signoff/furling_lwc_eco.toml`) in FULL, HALF
and SHIFT at the slow, typical and fast corners with the lock and the `[frozen]`
check against release 1.3's final DEF, and passed the bench, coverage and mutant
checks of release 1.3's configuration with the bench of `tb/` ("Sign-off 9",
`runs/signoff_9.rst`, 60 minutes). Its own checks failed on one item, the
equivalence tool's proof of the ECO's netlist, which gave no answer; sign-off's
`equiv` and `rtl` checks prove that netlist, and the tool's proof stays as a
listed miss (below). `signoff run --release` on that build, beside the locked
specification, gave SIGNOFF PASS with 30 checks passed, the lock, frozen and record
checks among them, and no release bar failed; the own checks of release 1.4 then
passed without the equivalence tool ("Release 5", `runs/release_5.rst`, 35 minutes).
CI (`.ci/run` on a fresh clone of f65ee0d, empty `HOME`) passed its 10 steps in 29
minutes and rebuilt release 1.3's and release 1.4's final DEFs byte for byte.
Figures below come from Sign-off 9, with release 1.3's from "Sign-off 8" beside
them.

Release 1.4: the RTL of release 1.3 with `eco/release_1_4/rtl.patch`, built by the
scripts and sign-off configuration of commit f071394. Later commits change the own
checks and CI of release 1.4 only in how the ECO's netlist is proved equal (f65ee0d)
and add a picture rule, run records and documents; none changes a layout.

RTL: the RTL was frozen at commit 9669b72 for release 1.0. Release 1.1 changed it
for power, release 1.2 for the MARKER_ERR register and release 1.4 for the retrain
link-down, each after a design review of the change (`doc/design_review.rst`).
The outline is fixed in the floorplan settings: a die of 221.94 by 110.97 um
(24,629 um2), with the core 1.08 um inside it on every side. Its derivation is in
`doc/specification.rst`.

Closed:

- The retrain rule, traced (`runs/retrain_1.rst`), stated in the interface and
  reviewed before the RTL patch (`doc/design_review.rst`, "Release
  1.4 retrain fix review", T1 to T4). T3 (a fault of the model patch) and T4 (a
  fault that the first plan added) are fixed, T2 is stated in the rule.
- The model patch first, then the RTL patch (one term into `restart`), then the
  netlist patch on spares. `sts_link_up` falls in cycle 3 where release 1.3 gave 4
  (masked lane awake), never (every masked lane in P1), or 105 to 127 cycles (with
  a rate or map change), and in cycle 4 as before with a width request standing.
- The fix's tests, in `eco/release_1_4/tb.patch`, at the end of the `errors` run:
  every case of the rule at FULL and HALF, checking the fall, `bus_valid` while the
  link is down and every byte. They fail on release 1.3's RTL with 19 errors and
  pass on the patched RTL and, in sign-off's gate-level runs, on the ECO's final
  netlist (`doc/verification.rst`).
- The metal-only stage: spares found by query, dont_touch lifted from the two used
  cells alone, 132 um of new wire on M2 to M4, six masks changed (V1 to V3, M2 to
  M4), M1, V0 and every layer from V4 up unchanged; 52 of 54 spare groups remain
  whole and the spare flops and chains are untouched.
- The path through the patch: `restart` setup at FULL and SS +119.2 ps on sign-off's
  parasitics (release 1.3 +169.8), hold at FF +79.4 ps (+80.3); no other figure of
  the design moved by more than 1.3 ps.
- The open verification items of release 1.3: seeds 3 and 4 of sign-off's mutant
  draws now catch 29 and 26 of 30 (were 25 and 22), 14 survivors of seeds 1 to 4 are
  caught by new tests, each shown on a copy of the RTL (`make bench_mutations`), and
  the hand mutation of the marker drop term is caught by `stall` (`runs/mutants_3.rst`).
- The views rebuilt from the ECO's database and read back in every mode and corner
  within 1.1 ps of release 1.3's; the LEF is release 1.3's byte for byte, signal and
  supply pins included (`runs/views_8.rst`). The models' hold optimism at
  `sts_txq_depth` is traced to its cause, the long port nets of release 1.3's layout.
- Everything release 1.3 closed stands unchanged (`runs/signoff_8.rst`): clock
  insertion and skew, hold at FF, power, static drop, DRC and LVS, scan shift.

Open and weak points, each with its reason:

- The equivalence tool gave no answer on the ECO's netlist ("no relation between the
  registers was found") with the stages of either synthesis, since the netlist is
  release 1.3's synthesis with two gates wired in. `make equivalence_1_4` stays as a
  listed miss and is left out of release 1.4's own checks and CI, where sign-off's
  `equiv` and `rtl` checks of the ECO's configuration prove the netlist instead.
- A switch marker that reaches the block while the link is down is not taken, and
  the width request then stands until a later switch marker (review finding T1).
  This is release 1.3's behaviour. The rule asks the link layer to send no switch
  marker while `sts_link_up` is low and to send it again afterwards; a marker sent
  up to 20 ns before a retrain commit of an awake lane can be lost in the same way.
  A cure in logic needs more spares than the patch had.
- While a width request stands, a retrain commit keeps release 1.3's behaviour:
  low from cycle 4 with an awake masked lane, and no link-down at all if every
  masked lane is in P1.
- Words already read at the commit are still offered after `sts_link_up` falls, at
  most eight of them, and `bus_valid` is low from cycle 8 with `bus_ready` high.
  These bounds were measured and reasoned, not proved.
- Not run by the bench: a lane idled by a switch during its retrain (a 10.4 us
  wait), a switch marker while the link is down, an overflow or `pclk` reset aimed
  at the commit's cycle 1; the core and ring reset cases are checked without the
  model's cycle count. The bench's cycle 0 allows no extra synchronizer cycle.
- 23 survivors of seeds 1 to 4 remain, each listed with its reason: 12 argued
  equivalent from the logic (not proved), 5 not reached, 2 caught by assertions
  only, 4 not caught (`doc/verification.rst`, "Mutants of release 1.4"). The test
  that catches the hand mutation depends on a two-cycle timing margin.
- The model comparison of the views still fails at `sts_txq_depth[3]` (hold 6.6 ps
  optimistic against the 5 ps bound): release 1.3 placed those ports' buffers 44 to
  69 um from their pins, and a model cut at the pin times that wire from an ideal
  edge. A metal-only ECO keeps the buffers there, so a top takes 10 ps of hold margin
  at `sts_txq_depth`; against sign-off's parasitics the models read up to 13.9 ps
  optimistic at the `bus_data` slots (`runs/views_8.rst`, `doc/integration.rst`).
- The frozen check keeps M1 only with the eight touched nets excepted, because it
  counts each new VIA12 as an M1 shape; the stage's GDS comparison finds the M1
  mask unchanged. The router reshaped 46 old shapes of the touched nets.
- Release 1.3's weak points stand: supply pins moved against release 1.2, hold at FF
  +9.2 ps and cells and tree 57.6 of 58.0 mW with little margin, SLVT 9.0%, global
  route overflow 788 edges, clock-first routing that marks nets special, the
  recovery stage's fragility, a typical-only SRAM view (macro paths and power are
  estimates), the `sts_core_edge` offset, the SHIFT exceptions, equivalence with
  `control_rule` off, cut protocol models, no metal fill, DRC on 56 of 276 windows,
  the clock report on the newest SPEF, and starting utilization 55.7% against 57 +-1,
  open in `signoff/pending` (`runs/signoff_8.rst`).

## Targets and results

Figures are from "Sign-off 9" (`runs/signoff_9.rst`), the one `make signoff` from a
clean checkout of commit f071394, and from records of the same layout where named.
Release 1.3's figures are from "Sign-off 8" (`runs/signoff_8.rst`, commit 2dafbb6).

| Target | Specification | Release 1.4 | Release 1.3 | Check |
|---|---|---|---|---|
| `sts_link_up` after a retrain commit | low by a stated cycle in every case (release 1.4) | cycle 3; cycle 4 with a width request standing | cycle 4 with an awake masked lane; never with every masked lane in P1; 105 to 127 with a rate or map change | bench `errors` (patched), "Retrain 1" |
| Metal-only change | no cell added, removed, moved or resized; base layers, placement, clock tree, ports, pins, pin order, outline kept | 0, 0, 0, 0; 8 nets rerouted, 132 um on M2 to M4; frozen passes | - | sign-off frozen, goals |
| Spares used | from the nearest groups | NOR2 of `ring`, AO22 of `control_1`; 52 of 54 groups whole | none | "Metal ECO 1" |
| Workload power, TT | at most 180 mW | 166.3 mW | 166.3 mW | sign-off power |
| Cells and clock tree | at most 58.0 mW | 57.6 mW | 57.6 mW | sign-off power |
| Setup, FULL, SS / TT / FF, 5% OCV | core 666.67 ps, `pclk` 1.0 ns | +24.6 / +116.4 / +164.5 ps | +24.6 / +117.7 / +163.7 ps | sign-off slack |
| Setup, HALF, SS / TT / FF | core 1,333 ps, `pclk` 2.0 ns | +78.1 / +193.8 / +239.0 ps | +79.3 / +193.8 / +239.0 ps | sign-off slack |
| `restart` through the patch, FULL | | setup +119.2 ps at SS, hold +79.4 ps at FF | +169.8, +80.3 ps | sign-off's parasitics, "Metal ECO 1" |
| Hold at FF, FULL / HALF / SHIFT | 8 ps uncertainty, at least +8 ps | +9.2 / +9.2 / +10.6 ps | same | sign-off slack |
| Core insertion, FULL / HALF, SS | FULL 380 ps, HALF 450 ps | 301.8 ps, 377.2 ps | same | clock report |
| `pclk` insertion, SS | 380 ps | 278.5 ps | same | clock report |
| Skew, core / `pclk`, SS | 60 ps | 37.9 ps, 38.7 ps | same | clock report |
| Port budgets | PIPE 400 ps, bus and status 300 ps, ring 1.6 ns | met; `sts_link_up`'s path unchanged | met | sign-off sdc, slack |
| Static IR drop | 2% per rail | 1.36% VDD | 1.36% VDD, 1.22% VSS | sign-off ir |
| Routing | M1 to M7 | 0 router violations | same | sign-off routing |
| DRC, LVS | no error class beyond a stock block's | 0 judged markers, LVS clean; no new marker in the patch's box | same | sign-off drc, lvs |
| Pins, LEF | unchanged by a metal-only ECO | LEF byte for byte release 1.3's | - | `make views_release_1_4` |
| Throughput at x16, FULL | at least 124.8 bytes/ns | 127.14 bytes/ns | 127.14 bytes/ns | testbench `workload` |
| Size | about 80,000 placed cells, 16 SRAMs | 59,415 at synthesis of the patched RTL, 74,471 placed | 60,273, 74,471 | sign-off size, placement |
| Coverage | 90% of lines and branches | 99.6% and 97.6% | 99.3%, 97.3% | sign-off coverage |
| Mutants, default draw | 85% overall, 70% in control | 96.7% and 95.0% | 96.7%, 95.0% | sign-off mutants |
| Mutants, seeds 1 to 4, bench of `tb/` | the bars at every seed (release 1.4) | 27, 27, 29, 26 of 30; control 15, 18, 16, 19 of 20 | 26, 26, 25, 22; 15, 15, 16, 18 | "Mutants 3" |
| Views | models within 5 ps optimistic of flat timing | read-back within 1.1 ps of 1.3; models 6.6 ps optimistic at `sts_txq_depth[3]`, over the bound | same failure | "Views 8" |

## Release note

Release 1.4 is built from commit f071394 as a metal-only ECO on release 1.3. What a
user sees change:

- A commit with a non-zero RETRAIN mask takes the link down in the third core cycle
  after the commit is taken, also when every masked lane is in P1 and when the
  commit also changes the rate or the lane map. While a width request stands it
  behaves as before. The words already read are delivered; the words in the FIFOs
  are lost, also at a commit that changes the rate or the map, where release 1.3
  drained them. The interface's section "Retraining" gives the whole rule.
- Integration takes release 1.4's netlist, SPEF, timing models and GDS again. The
  LEF, the pins and the constraints are release 1.3's (`doc/integration.rst`,
  "Release 1.4").
- Two spare cells are used; 52 of the 54 spare groups remain whole.

Release 1.3 (commit 2dafbb6, "Sign-off 8", "Release 4") laid out release 1.2's RTL
afresh with scan chains in clock gate order, the clock tree routed first, a 20 ps
recovery guard, M7 straps over every SRAM column and 54 spare groups. Release 1.2
(commit 7d9f695, "Sign-off 7", "Release 3") added MARKER_ERR (0x17) as a functional
ECO on release 1.1's routed database. Release 1.1 (commit 2f5c73d, "Sign-off 6",
"Release 2") cut the workload power from 200.7 to 166.6 mW by clock gating and a
power recovery stage. Release 1.0.1 (commit a979227, "Sign-off 5") kept the test
muxes whole in the clock tree and mended hold on routed wires.

## Building and checking

| Command | What it does |
|---|---|
| `make ci` | the landing checks (`.ci/run` calls it): testbench, mutants and coverage of both configurations, synthesis, release 1.3's layout through detailed routing and its checks, equivalence of its netlist, release 1.4's metal-only stage and sign-off's proof of its netlist, floorplan check, early sign-off |
| `make bench` | the twelve testbench runs on the RTL |
| `make synth` | synthesis of `rtl/` at the slow corner into `build/synth/` |
| `make flow` | release 1.3: floorplan, placement with the spare cells and the scan stitch, clock tree, clock routing, global and detailed routing, the routed hold repair, power recovery and the final database, into `build/flow/` |
| `make release_1_4` | release 1.4: the patches of `eco/release_1_4/` applied to copies of `rtl/`, `tb/` and `model/`, synthesis of the patched RTL, and the metal-only stage on `build/flow/final`, into `build/release_1_4/` |
| `make release_1_1`, `make release_1_2` | release 1.1, and the functional ECO of release 1.2 on it, into `build/release_1_2/` |
| `make views`, `make views_release_1_4` | hand-off views of release 1.3, or of release 1.4 with their read-back, model comparison and LEF comparison against release 1.3 |
| `make signoff` | rebuilds releases 1.3, 1.1, 1.2 and 1.4, runs the sign-off command on release 1.4's configuration with `--record`, the bench, coverage and mutant checks of release 1.3's configuration, and the project's own checks on release 1.4 |
| `make check_own`, `make check_own_1_4` | the project's own checks: scan shift, unknown outputs after reset, assertion runs of the bench, the mutation copies of `tests/cases`, clock gate duty and enables, clock insertion and skew, SLVT share, equivalence (release 1.3 only), the M7 straps |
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
| [doc/specification.rst](doc/specification.rst) | the design: units, read pipeline, clocks, floorplan, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, formats, registers, resets and sequences, as verified |
| [doc/integration.rst](doc/integration.rst) | pin order and slot map, port timing per mode, acknowledge budget, bus contract, marker spacing, resets, clock insertion, power, test interface, hand-off views |
| [doc/verification.rst](doc/verification.rst) | the testbench runs and what each covers |
| [doc/models.rst](doc/models.rst) | the protocol models of the width change and the read pipeline |
| [doc/design_review.rst](doc/design_review.rst) | the review findings, their fixes and the tests or runs that answer them, with release 1.3's layout change review and release 1.4's retrain fix review |
| [runs/](runs/) | run records and the table of runs (`runs/runs.csv`) |
