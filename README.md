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

The routed layout is in [doc/layout.png](doc/layout.png).

**Status: release 1.3, signed off.**

Release 1.3 lays out release 1.2's RTL afresh with the fixes that the trace
records of release 1.1 planned: scan chains in clock gate order, the clock tree
routed ahead of the signals, a power recovery stage with a 20 ps guard per path,
M7 supply straps over every SRAM column, 54 groups of spare cells, and a
read-back of the timing views that times the clock gates in SHIFT. Function,
RTL, limits, outline and the signal pins are those of release 1.2.

One `make signoff` from a clean checkout of commit 2dafbb6 (empty `build/`, empty
`HOME`) laid out release 1.3, rebuilt releases 1.1 and 1.2 byte for byte as the
frozen check's start, gave SIGNOFF PASS in FULL, HALF and SHIFT at the slow, typical
and fast corners with the `[frozen]` check applied, and passed the project's own
checks ("Sign-off 8", `runs/signoff_8.rst`, 46 minutes). `signoff run --release` on that build, from a checkout beside
the locked specification so that the lock check ran, gave SIGNOFF PASS with 30 checks
passed, the lock, frozen and record checks among them, and no release bar failed
("Release 4", `runs/release_4.rst`, 32 minutes). CI (`.ci/run` on a fresh clone of 58d3b15, empty `HOME`) passed its 7
steps in 18 minutes and rebuilt Sign-off 8's final DEF byte for byte. An earlier CI
attempt started with an emptied environment stopped at synthesis for want of
`FLOW_HOME`, which the make include now exports (58d3b15).
Figures below come from Sign-off 8, with release 1.2's from "Sign-off 7"
beside them.

Release 1.3: the RTL, constraints, flow and sign-off configuration of commit
2dafbb6. Later commits add run records and documents, the views' LEF comparison
(a1c3d11), which reads the build and changes no layout, the reason text of the
starting utilization row in `signoff/pending` (adf534d), whose key is unchanged, and
an export of the flow's install path to synthesis (58d3b15), which changes no output. `make flow`
builds release 1.3 into `build/flow/`. `make release_1_1` and `make release_1_2`
build the earlier releases into `build/release_1_2/` from the same checkout, with
release 1.1's layout settings (Makefile, "layout settings of each release"); in
the Sign-off 8 build both final DEFs came out byte for byte those of Sign-off 7
(`dcc18ed3...` and `8a97cfa3...`). The RTL change of release 1.2 stands in
`eco/marker_err.patch` against release 1.1's RTL, and `rtl/` holds the patched RTL
(`eco/README.rst`).

RTL: the RTL was frozen at commit 9669b72 for release 1.0. Release 1.1 changed it
for power, and release 1.2 for the MARKER_ERR register, each after a design review
of the change (`doc/design_review.rst`). Release 1.3 changes no RTL. The outline is
fixed in the floorplan settings: a die of 221.94 by 110.97 um (24,629 um2), with the
core 1.08 um inside it on every side (219.78 by 108.81 um, 23,914 um2). Its
derivation is in `doc/specification.rst`.

Closed: the RTL at full size with all sixteen lanes and macros, the testbench's
twelve runs on the RTL and on both netlists, coverage and mutants, equivalence of
the layout netlist with the RTL, 406 clock gates that shift opens and whose enables
come from registers of their own root (`make gate_enables`) and open no more often
than their class allows on the workload (`make gate_duty`), clock-domain crossings,
the layout in all three modes at every corner with hold at least 8 ps positive at
FF, clock insertion and skew, static drop, DRC and LVS, the hand-off views' read-back
in every mode and corner, and the project's own checks. Ports, signal pins, pin order and outline are those of release
1.2's final DEF (sign-off's frozen check, and `make views_lef_compare` for the LEF).
The six changes of release 1.3 meet their targets on the Sign-off 8 layout:

- `pclk` skew 38.7 ps (target at most 45 ps, release 1.2 54.1 ps) and core skew
  37.9 ps (at most 47.0 ps), with the clock tree routed ahead of the signals
  (`runs/clock_route_1.rst`).
- FULL setup at SS +24.6 ps after recovery (at least +15 ps), HALF
  +79.3 ps, hold at FF +9.2 ps or more in every mode (at least +8 ps),
  cells and tree 57.6 mW (at most 58.0 mW) and the workload 166.3 mW (at most
  180 mW) (`runs/recover_2.rst`).
- Chains in clock gate order: 634 hops across gated branches in place of 7,796,
  2,248 hold buffers in the routed design in place of 3,622, and the scan shift
  simulation passing through all 48 chains (`runs/scan_chains_1.rst`).
- An M7 VDD and VSS pair over every SRAM column (`make drop_straps`), sign-off's
  drop 1.36% on VDD and 1.22% on VSS, and the drop at the SRAM view's power 1.64% and 1.63%
  (`make drop_view_power`; release 1.2 2.25% and 2.18%) (`runs/grid_1.rst`).
- 54 groups of 18 spare cells, none removed, resized, moved or buffered by any
  repair, listed for a metal-only ECO in `doc/integration.rst`, "Spare cells"
  (`runs/spare_cells_2.rst`).
- The views' read-back in SHIFT times the clock gates as sign-off does
  (`runs/views_shift.rst`, `runs/views_7.rst`).

Open and weak points, each with its reason:

- The supply pins moved. The M7 straps are the block's supply pins, and at the
  new pitch each rail has 24 straps in place of 21, so the LEF's VDD and VSS
  shapes differ from release 1.2's while every signal pin, the size and the port
  list are unchanged (`make views_lef_compare`). Sign-off's frozen check leaves
  supply pins out, so it does not show this. A top grid that lines its own vias
  up with the old pitch must move them (`doc/integration.rst`, "Power").
- Hold at FF is +9.2 ps, with 8 ps required, and the cells and tree draw
  57.6 mW of their 58.0 mW. Both targets are met with little to spare.
- The comparison of the timing models with flat timing fails at one port: the
  models read hold at `sts_txq_depth[3]` up to 6.6 ps optimistic at SS, over the 5
  ps bound, for a cause not yet traced; every other port is within the bounds. Until
  it is fixed a top must take 7 ps of hold margin at `sts_txq_depth`
  (`runs/views_7.rst`, `doc/integration.rst`). Release 1.2's models were within 2.4
  ps.
- The SHIFT read-back of the views falls within a few ps of FULL's and HALF's
  bounds, not inside them, and every remaining gap comes from the views' own
  parasitics (`runs/views_7.rst`). A top that times SHIFT must read the sequential
  libraries with the clock gates' open-gate condition removed; the views do not
  carry those copies, which `flow/views_gate_liberty.py` writes.
- The power recovery stage does not hold HALF exactly in the flow's reading (it
  lost up to 11 ps on one scratch placement), its sizing took itself back on one
  placement, and it peaks near 10 GB (`runs/recover_2.rst`). On the candidate
  layout it took the scan enable tree's upper buffers down to BUFx3 and broke the
  slew limit, which the build commit fixes by holding them.
- Routing moves the worst FULL path by tens of ps between placements; the routed
  setup repair of the hold repair stage now brings it back to the 20 ps margin,
  and no placement seed was swept.
- Global route ends with 788 gcell edges over the adjusted capacity (827 tracks,
  661 on M6), against 756 (787, 641) in release 1.2; the router left no violation.
  Routing the clock tree first marks the other nets special for one step, which
  another router might not honour (`runs/clock_route_1.rst`).
- Each spare flop sits in a chain behind a delay cell and a buffer of the stitch's
  own (108 cells); two hold buffers sit outside them on spare hops. No metal-only
  patch was tried on the layout.
- The marker drop logic holds no mutant of sign-off's draws, and one hand mutation
  (the drop term without the lane's clock enable) is not caught. Mutant draws with
  `--seed 3` and `--seed 4` catch 25 and 22 of 30, under the 85% bar. The design
  review saw `sts_link_up` stay high for about 119 ns after a retrain commit. The
  testbench and model are locked as released in 1.2, so these stay open
  (`doc/verification.rst`).
- Sign-off reads the SRAM through a typical-only timing view, so every path into
  or out of a macro carries a 10% derate and is an estimate, and so is the macro's
  power.
- The flop behind `sts_core_edge` is listed under `[[timing.offset]]` as clocked
  apart from HALF's `core_pll` mean; its port paths pass at every corner.
- In SHIFT the constraints hold the resets, disable the scan flops' check on their
  functional input and leave hold to the synchronizers' first stages unchecked. The
  scan shift simulation is zero-delay, so it is an assertion, not a timing proof.
- Alignment markers must be at least 32 words apart on a lane. Closer markers can
  drop records, which MARKER_ERR reports.
- The equivalence check runs with several clocks, so glitches and crossings are not
  judged there (sign-off's crossings check covers the structure).
- The protocol models are cut to two lanes and a four-word FIFO, and the
  read-pipeline model's deadlock check is a bound rather than a liveness proof
  (`doc/models.rst`).
- No metal fill is drawn, since the platform has no fill rules. Sign-off's DRC deck
  ran on 56 of the die's 276 windows.
- The timing models leave out exceptions given with `-to` and fold the clock
  insertion into every arc, so a top must add the `scan_out` bound and correct its
  latency-free bounds as `doc/integration.rst` gives them.
- The clock report of `make check_own` takes the newest SPEF that sign-off wrote,
  whatever its corner. The platform has one set of RC rules, so the corners' SPEFs
  carry the same parasitics.
- Floorplan starting utilization is 55.7% against 57% +-1, open in
  `signoff/pending`, since the outline stays fixed.

## Targets and results

Figures are from "Sign-off 8" (`runs/signoff_8.rst`), the one `make signoff` from a
clean checkout of commit 2dafbb6, which runs the whole sign-off and the project's own
checks (`make check_own`) on the layout that it builds, and from records of the same
layout where named. Release 1.2's figures are from "Sign-off 7" (`runs/signoff_7.rst`)
and its records. The pictures are made by `make flow`.

| Target | Specification | Release 1.3 | Release 1.2 | Check |
|---|---|---|---|---|
| Workload power, TT | at most 180 mW (release 1.1) | 166.3 mW | 164.8 mW | sign-off power |
| Cells and clock tree (power less the SRAMs) | at most 58.0 mW (release 1.1) | 57.6 mW | 56.0 mW | sign-off power |
| SRAMs, estimate | (reported) | 108.7 mW | 108.8 mW | sign-off power |
| Setup, FULL, SS / TT / FF, 5% OCV | core 666.67 ps, `pclk` 1.0 ns; at least +15 ps at SS after recovery (release 1.3) | +24.6 / +117.7 / +163.7 ps | +2.9 ps at SS | sign-off slack |
| Setup, HALF, SS / TT / FF | core 1,333 ps, `pclk` 2.0 ns; held (release 1.3) | +79.3 / +193.8 / +239.0 ps | +43.7 ps at SS | sign-off slack |
| Hold at FF, FULL / HALF / SHIFT | 8 ps uncertainty, at least +8 ps | +9.2 / +9.2 / +10.6 ps | +9.5 ps in every mode | sign-off slack |
| Hold at SS, FULL / HALF / SHIFT | | +25.6 / +25.6 / +29.8 ps | +33.7 / +33.7 / +26.9 ps | sign-off slack |
| Shift, SS | `scan_clk` 10 ns | +7.37 ns setup | +7.30 ns | sign-off slack |
| Core insertion from `core_pll`, SS | FULL 380 ps (tree built to 360), HALF 450 ps | 301.8 ps, 377.2 ps | 309.5 ps, 382.4 ps | clock report |
| `pclk` insertion, SS | 380 ps | 278.5 ps | 307.9 ps | clock report |
| Skew, core / `pclk`, SS | 60 ps; `pclk` at most 45 ps and core at most 47.0 ps (release 1.3) | 37.9 ps, 38.7 ps | 47.0 ps, 54.1 ps | clock report |
| Port budgets | PIPE 400 ps, bus and status 300 ps, ring 1.6 ns | met | met | sign-off sdc, slack |
| SLVT cells | at most 35% | 9.0% | 5.1% | SLVT share |
| Hold buffers, routed design | (reported) | 2,248 | 3,622 | `make hold_buffers` |
| Scan hops across gated branches | (reported) | 634 | 7,796 | `make scan_report` |
| Spare cells | 54 groups, none removed, resized or buffered (release 1.3) | 54 groups, 972 cells, none touched | none | `make spare_report` |
| Outline | 2:1 at 57% starting utilization, die at most 24,629 um2, fixed | 221.94 x 110.97 um die (24,629 um2); starting utilization 55.7%, open in `signoff/pending` | same die; 55.5% | floorplan check, sign-off goals |
| Pins | ports, pins, pin order and outline of release 1.2 (release 1.3) | unchanged; supply pins moved with the M7 straps | - | sign-off frozen, `make views_lef_compare` |
| Static IR drop, 1.5 mW per SRAM | 2% per rail | 1.36% (9.5 mV) VDD, 1.22% VSS | 1.33%, 1.31% | sign-off ir |
| Drop at the SRAM view's power | 2% per rail (release 1.3) | 1.64% VDD, 1.63% VSS | 2.25%, 2.18% ("Grid 1") | `make drop_view_power` |
| Global route overflow | (reported) | 788 gcell edges, 827 tracks (661 on M6) | 756, 787 (641) | global route report |
| Routing | M1 to M7 | M2 to M7, 0 router violations | same | sign-off routing |
| DRC, LVS | no error class beyond a stock block's | 0 judged markers, LVS clean | same | sign-off drc, lvs |
| Throughput at x16, FULL | at least 124.8 bytes/ns, no lower than 1.0 | 127.14 bytes/ns | 127.14 bytes/ns | testbench `workload` |
| FULL-HALF-FULL and x16-x4-x16 | within 50,000 core cycles, no byte lost | 7,383 core cycles, every byte checked | 7,383 | testbench `switch` |
| Size | about 80,000 placed cells, 16 SRAMs | 60,273 at synthesis, 74,471 placed | 60,273, 74,887 | sign-off size, placement |
| Coverage | 90% of lines and branches | 99.3% and 97.3% | 99.3%, 97.3% | sign-off coverage |
| Mutants | 85% overall, 70% in control | 96.7% and 95.0% | 96.7%, 95.0% | sign-off mutants |
| Views | models within 5 ps optimistic and 10 ps pessimistic of flat timing; SHIFT read-back within FULL's and HALF's bounds (release 1.3) | read-back passes, SHIFT within 11.8 ps of sign-off in setup and 1.6 ps in hold; models 6.6 ps optimistic at one port, over the bound | models within 2.4 ps; SHIFT 1.9 ns off | `make views_load`, "Views 7" |

The drop at the SRAM view's power of release 1.2 is 2.25% and 2.18% with the current
bench ("Grid 1"); "Drop 2" read 2.29% and 2.21% on release 1.1 with release 1.1's bench.

## Release note

Release 1.3 is built from commit 2dafbb6. It is a new layout of release 1.2's RTL,
so its function, registers and ports are those of release 1.2, and integration's
pins and outline stay where they were. The layout changes, each behind a setting
whose release 1.1 value gives the old commands:

- Scan chains stitched in clock gate order, in groups of at most 32 flops, and cut
  into chains of equal length (326 or 327 flops on the core tree, 309 or 310 on
  `pclk`, 196 on `ring_clk`), with the 54 spare flops in them. Hops across gated
  branches fell from 7,796 to 634 and the routed design's hold buffers from 3,622
  to 2,248 ("Scan chains 1").
- The clock tree above its leaves, with double width and spacing on M4 to M7, and
  the upper levels of the scan enable tree are routed globally and in detail before
  every other net ("Clock route 1"). The detour of the `pclk` root net is gone.
- The power recovery stage keeps a guard of 20 ps per path: ends under it are held
  and the rest is sized. Cells that change threshold voltage alone keep their
  wires, nets left without wires are routed again, and the failures seen on new
  placements are fixed at their causes ("Recover 2"). The setup repairs after the
  tree and on global routes aim at 20 ps, the routed hold repair stage first
  repairs setup on the routed wires to 20 ps, and its hold buffers keep 20 ps of
  setup.
- M7 supply straps at a pitch of 9.152 um, a pair over every SRAM column ("Grid
  1"). The supply pins move with them.
- 54 groups of 18 spare cells at the middle of their units, kept from every repair
  and listed in the integration notes ("Spare cells 2").
- The views' read-back times the clock gates in SHIFT as sign-off does, one session
  for each mode and corner ("SHIFT read-back", "Views 7"), and `make
  views_lef_compare` checks the LEF's pins against release 1.2's.
- Two faults that the first 1.3 layout showed in the routed hold repair are fixed:
  the delay cells ahead of the `sts_core_edge` flop counted the enable's path and
  ran to their limit, and a hold buffer on the trunk of `bus_ready` took 47 ps of
  FULL setup. The rate mux's cells are locked beside the tree's root once legal,
  since the repairs had moved the HALF gate 28 um away. The recovery stage holds
  the scan enable tree's buffers.
- An interaction review of the change list was written before the first run
  (`doc/design_review.rst`, "Release 1.3 layout change review", L1 to L12), and
  each finding is answered by a run.

Release 1.2 (commit 7d9f695, "Sign-off 7", "Release 3") added MARKER_ERR (0x17) as
a functional ECO on release 1.1's routed database. Release 1.1 (commit 2f5c73d,
"Sign-off 6", "Release 2") cut the workload power from 200.7 to 166.6 mW by clock
gating in the RTL (406 gates) and a power recovery stage. Release 1.0.1 (commit
a979227, "Sign-off 5") kept the test muxes whole in the clock tree and mended hold
on routed wires.

## Building and checking

| Command | What it does |
|---|---|
| `make ci` | the landing checks (`.ci/run` calls it): testbench, mutants, synthesis, layout through detailed routing and its checks, equivalence of the last netlist, floorplan check, early sign-off |
| `make bench` | the twelve testbench runs on the RTL |
| `make synth` | synthesis of the patched RTL at the slow corner into `build/synth/` (sign-off's `files.synth`) |
| `make flow` | release 1.3: floorplan, placement with the spare cells and the scan stitch, clock tree, clock routing, global and detailed routing, the routed hold repair, power recovery and the final database, with the routed checks, into `build/flow/` |
| `make release_1_1` | release 1.1 alone, from `rtl/` with the patches of `eco/` taken back out and release 1.1's layout settings, into `build/release_1_2/final/` |
| `make release_1_2` | release 1.1 and then the functional ECO of release 1.2 on it, into `build/release_1_2/eco/final/` |
| `make views` | hand-off views (GDS with the SRAMs as black boxes, LEF, Liberty for FULL and HALF at SS, TT and FF, netlist, SPEF per corner, SDC per mode) into `build/views/`; `make views_load` compares the timing models with flat timing and reads the views back in the open timer; `make views_lef_compare` compares the LEF's size and pins with release 1.2's |
| `make signoff` | rebuilds release 1.3 to GDS and release 1.2 as the frozen check's start, runs the sign-off command with `--record` and the project's own checks |
| `make hold_buffers` | hold buffers by class in the databases of the clock tree, global route and routed stages |
| `make scan_report`, `make spare_report` | the scan chains traced against the chain table with hops by clock branch, and every spare cell checked against its creation, at each stage; the spare table of the integration notes |
| `make power_estimate` | workload power of a stage's database at TT, by class, unit and tree level |
| `make drop_view_power`, `make drop_straps` | static drop with each SRAM at its view's workload power (outside sign-off, failing above 2%), and the M7 pair over every SRAM column |
| `make check_own` | the project's own checks: scan shift, unknown outputs after reset, assertion runs of the bench, clock insertion and skew, SLVT share, equivalence, the M7 straps over the SRAM columns |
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
| [doc/design_review.rst](doc/design_review.rst) | the review findings, their fixes and the tests or runs that answer them, release 1.3's layout change review among them |
| [runs/](runs/) | run records and the table of runs (`runs/runs.csv`) |
