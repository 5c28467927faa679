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

**Status: release 1.2, signed off.** Release 1.2 adds one register, MARKER_ERR
(0x17), as a functional ECO on release 1.1's routed database. One `make signoff`
from a clean checkout of commit 7d9f695 (empty `build/`, empty `HOME`) rebuilt
release 1.1 to its final database, byte for byte Sign-off 6's, ran the ECO stage on
it, gave SIGNOFF PASS in FULL, HALF and SHIFT at the slow, typical and fast corners
with the `[frozen]` check applied, and passed the project's own checks ("Sign-off
7", `runs/signoff_7.rst`, 49 minutes). `signoff run --release` on that build then
gave SIGNOFF PASS with 30 checks passed, the frozen check among them, and no release
bar failed ("Release 3", `runs/release_3.rst`). CI (`.ci/run` on a fresh clone of
195554a, empty `HOME`) passed its 7 steps in 17 minutes and rebuilt release 1.1's
and release 1.2's final DEFs byte for byte. Figures below come from
Sign-off 7, with release 1.1's from "Sign-off 6" beside them.

Release 1.2: the RTL, constraints, flow and sign-off configuration of commit
7d9f695. Later commits add run records and documents, and one fix of the ECO
stage (d8d5241): at 7d9f695 the stage's proof sweep could list fewer changed
registers than it counted, which a CI run under load did and which its
equivalence step caught. The fixed stage rebuilds Sign-off 7's final DEF byte
for byte (`runs/eco_functional_1.rst`). `make flow` builds release
1.1 and then the ECO; `make release_1_1` builds release 1.1 alone from the same
checkout. The RTL change stands in `eco/marker_err.patch` against release 1.1's
RTL, and `rtl/` holds the patched RTL that synthesis, the bench and sign-off read
(`eco/README.rst`).

RTL: the RTL was frozen at commit 9669b72 for release 1.0. Release 1.1 changed it
for power, and release 1.2 for the MARKER_ERR register, each after a design review
of the change (`doc/design_review.rst`). The outline is fixed in the floorplan
settings: a die of 221.94 by 110.97 um (24,629 um2), with the core 1.08 um inside it
on every side (219.78 by 108.81 um, 23,914 um2). Its derivation is in
`doc/specification.rst`.

Closed: the RTL at full size with all sixteen lanes and macros, the testbench's
twelve runs on the RTL and on both netlists, coverage and mutants, equivalence of
the layout netlist with the patched RTL, 406 clock gates that shift opens and whose
enables come from registers of their own root (`make gate_enables`) and open no more
often than their class allows on the workload (`make gate_duty`), clock-domain
crossings, the layout in all three modes at every corner with hold at least 8 ps
positive at FF, clock insertion and skew, static drop, DRC and LVS, the hand-off
views (`make views`, read back in `runs/views_6.rst`) and the project's own checks.
The ECO changed no port, pin, pin order, outline, placed cell or clock tree cell of
release 1.1 beyond the 542 swept gates and 34 added flops that the frozen check's
except list names. Hold buffers are inserted only where an end misses the 12 ps
margin (`runs/hold_1.rst`). Every scan chain stays inside one clock tree, so no
lockup latch is needed. The timing models agree with flat timing of the layout
netlist within the bound that integration may rely on (`make views_load`), and the
SHIFT exceptions are exercised by the scan shift simulation, which drives every scan
flop's D input and every synchronizer first stage while it flushes the chains. The
power targets of release 1.1 hold: 164.8 mW of workload power and 56.0 mW in cells
and tree, against 180 and 58.0 mW.

Open and weak points, each with its reason:

- Setup at SS in FULL is +2.9 ps (+3.9 ps in release 1.1). The power recovery stage
  of release 1.1 sized every path with slack down to a 5 ps guard, which took FULL
  setup from +16.8 to +3.9 ps in sign-off's reading, and the ECO's new wires cost the
  worst path 1 ps of coupling, with the old cells locked. A guard of about 20 ps per
  path is planned for the next layout ("Paths 1").
- The `pclk` skew is 54.1 ps of its 60 ps limit. Its rise from 39.8 ps in release
  1.0.1 is traced to routing: one detoured net of the `pclk` root tree, feeding the
  record and write gates of five lanes, adds 16 to 27 ps over the tree stage's
  estimate. No tree setting tried held it near 40 ps on every placement
  (`runs/trace_tree.rst`).
- Hold buffers (3,622 in release 1.1, 16 more delay cells in the ECO) sit mostly on
  scan inputs whose chain hops cross between gated branches (7,767 hops). A stitch in
  clock gate order cut them to 1,842 on a scratch build; it is planned for the next
  layout.
- The views' LEF is not the same file as release 1.1's. Its size, pins and the
  netlist's port list are unchanged, but the obstructions on M2 to M7 and the
  threshold implant layers follow the ECO's wires and cells (`runs/views_6.rst`).
- Sign-off reads the SRAM through a typical-only timing view, so every path into or
  out of a macro carries a 10% derate and is an estimate, and so is the macro's
  power (108.8 mW of the 164.8 mW). The static drop counts 1.5 mW in each SRAM, as
  the specification asks. At the view's workload power the drop is 2.29% on VDD and
  2.21% on VSS on release 1.1 (`runs/drop_2.rst`), over the 2% limit. The routed
  grid holds every strap and via of its script; the smaller drop of the grid rebuilt
  alone (7.9 against 18.1 mV) was power lost in that scratch session. M7 straps at a
  pitch of 9.152 um, one pair over every SRAM column, gave 1.68% and 1.63% on a
  scratch build (`runs/trace_grid.rst`). The grid of the release was not changed.
- The marker drop logic holds no mutant of sign-off's draws; hand mutations stand in,
  and one of them (the drop term without the lane's clock enable) is not caught
  (`doc/verification.rst`). A case in which every active lane drops the same marker,
  so that the link stays up, rests on the design review's simulation, not on a bench
  run. The design review also saw `sts_link_up` stay high for about 119 ns after a
  retrain commit, on release 1.1 as well; it is outside the change and was left as it
  is.
- Mutant draws with `--seed 1` and `--seed 2` now catch 86.7% (80% with release
  1.1's bench), and seeds 3 and 4 catch 25 and 22 of 30, under the 85% bar, with their
  survivors not yet answered (`doc/verification.rst`).
- The timing model read-back in SHIFT reads about 1.8 ns more setup than sign-off,
  because the kit's clock gate Liberty passes no clock edge with `scan_en` held high
  in the open timer. The views' SDC is not the cause (`runs/trace_paths.rst`).
- The power recovery stage routes nothing when it swaps threshold voltages alone, and
  its last check failed on several scratch builds of release 1.1's flow (hold down
  to -33 ps, once a crash in its undo step). Release 1.1's own build passes it, and
  the fix is planned for the next layout (`runs/spare_cells.rst`,
  `runs/trace_tree.rst`).
- The flop behind `sts_core_edge` is listed under `[[timing.offset]]` as clocked
  apart from HALF's `core_pll` mean, because the divider and rate-mux flops at the
  pin pull that mean early; its port paths pass at every corner.
- In SHIFT the constraints hold the resets, disable the scan flops' check on their
  functional input and leave hold to the synchronizers' first stages unchecked. The
  scan shift simulation is zero-delay, so it is an assertion, not a timing proof.
  Sign-off still notes that false path as not proved.
- Alignment markers must be at least 32 words apart on a lane. Closer markers can
  drop records, which MARKER_ERR now reports.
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
- Floorplan starting utilization is 55.5% against 57% +-1, open in
  `signoff/pending`, since release 1.1 kept release 1.0's outline.

## Targets and results

Figures are from "Sign-off 7" (`runs/signoff_7.rst`), the one `make signoff` from a
clean checkout of commit 7d9f695, which runs the whole sign-off and the project's
own checks (`make check_own`) on the layout that it builds. Release 1.1's figures
are from "Sign-off 6" (`runs/signoff_6.rst`). The pictures are made by `make flow`
and `make doc/layout_placed.png`; the placed picture is release 1.1's placement,
which the ECO keeps.

| Target | Specification | Release 1.2 | Release 1.1 | Check |
|---|---|---|---|---|
| Workload power, TT | at most 180 mW (release 1.1) | 164.8 mW | 166.6 mW | sign-off power |
| Cells and clock tree (power less the SRAMs) | at most 58.0 mW (release 1.1) | 56.0 mW | 56.2 mW | sign-off power |
| SRAMs, estimate | (reported) | 108.8 mW | 110.4 mW | sign-off power |
| Setup, FULL, SS with 5% OCV | core 666.67 ps, `pclk` 1.0 ns | +2.9 ps worst | +3.9 ps | sign-off slack |
| Setup, HALF, SS | core 1,333 ps, `pclk` 2.0 ns | +43.7 ps worst | +44.0 ps | sign-off slack |
| Hold, every mode, SS and FF | 8 ps uncertainty, at least +8 ps at FF | +9.5 ps worst (FF, every mode) | +9.1 ps | sign-off slack |
| Shift, SS | `scan_clk` 10 ns | +7.30 ns setup | +7.31 ns | sign-off slack |
| Core insertion from `core_pll`, SS | FULL 380 ps (tree built to 360), HALF 450 ps | 309.5 ps, 382.4 ps | 309.5 ps, 382.3 ps | clock report |
| `pclk` insertion, SS | 380 ps | 307.9 ps | 307.4 ps | clock report |
| Skew per domain | 60 ps | core 47.0 ps, `pclk` 54.1 ps | 47.4 ps, 54.1 ps | clock report |
| Port budgets | PIPE 400 ps, bus and status 300 ps, ring 1.6 ns | met | met | sign-off sdc, slack |
| SLVT cells | at most 35% | 5.1% | 5.1% | SLVT share |
| Outline | 2:1 at 57% starting utilization, die at most 24,629 um2, fixed | 221.94 x 110.97 um die (24,629 um2); starting utilization 55.5%, open in `signoff/pending` | same | floorplan check, sign-off goals |
| Static IR drop, 1.5 mW per SRAM | 2% per rail | 1.33% (9.3 mV) | 1.33% (9.3 mV) | sign-off ir |
| Routing | M1 to M7 | M2 to M7, 0 router violations | same | sign-off routing |
| DRC, LVS | no error class beyond a stock block's | 0 judged markers, LVS clean | same | sign-off drc, lvs |
| Throughput at x16, FULL | at least 124.8 bytes/ns, no lower than 1.0 | 127.14 bytes/ns | 127.14 bytes/ns | testbench `workload` |
| FULL-HALF-FULL and x16-x4-x16 | within 50,000 core cycles, no byte lost | 7,383 core cycles, every byte checked | 7,383 | testbench `switch` |
| Size | about 80,000 placed cells, 16 SRAMs | 60,273 at synthesis, 74,887 placed | 59,262, 74,135 | sign-off size, placement |
| Coverage | 90% of lines and branches | 99.3% and 97.3% | 99.2%, 97.3% | sign-off coverage |
| Mutants | 85% overall, 70% in control | 96.7% and 95.0% | 96.7%, 95.0% | sign-off mutants |
| ECO (release 1.2's own targets) | no start cell moved or resized; ports, pins, pin order, outline, placement and clock tree frozen | cells_added 3,144, cells_removed 2,050, cells_resized 0, cells_moved 0, nets_rerouted 3,328; frozen check passed | - | sign-off frozen, goals |

The workload power of release 1.2 averages over a run 82 ns longer than release
1.1's, since every bench run now ends with a snapshot and a read of 0x17.

## Release note

Release 1.2 is built from commit 7d9f695, as a functional ECO on release 1.1's
routed database ("Functional ECO 1", `runs/eco_functional_1.rst`). It adds one
register and changes nothing else that a user can see:

- MARKER_ERR (0x17, read from the snapshot, reset 0). Bit p is set when physical
  lane p drops a marker record because its queue is full while the link is up.
  A snapshot that clears counters clears it. "Furling-LWC interface", section
  "Marker drops", gives the rules, the resets and the read during a snapshot. The
  change had one design review from the specification and the change alone (six
  faults in the text, no fault in the RTL, in `doc/design_review.rst`).
- The ECO stage (`make eco_functional`) finds the registers whose next state changed
  by proof (17 inputs of the ring node's output word, 34 new registers), copies their
  fan-in cones into release 1.1's routed database, sweeps 542 dead gates, places the
  new cells with every old cell locked, stitches the 32 new scan flops into the
  nearest chains of their tree, hangs them on existing clock leaves and gates,
  routes the 3,230 touched nets incrementally, repairs setup and hold on the changed
  cones only and fills. Its final DEF rebuilds byte for byte.
- The bench and model, open for this release, gained the MARKER_ERR cases (a lane
  dropping records under the worst `bus_ready` pattern with the others clear, a
  clearing and a non-clearing snapshot, each reset alone with the first read after
  it, a read of 0x17 during a snapshot, and 0x17 read as 0 at the end of every run),
  and tests for four survivors of the `--seed 1` and `--seed 2` draws. No existing
  check was loosened. The changes to existing bench code are listed in
  `doc/verification.rst`, section "Changes to the bench in release 1.2": lane words carry a marker index, the stream model tags bus
  words with their marker, the PHY model can turn one lane's SKP words into AMs,
  every run ends with a snapshot and the 0x17 check, the `ring` run's check of an
  unlisted address moved from 0x17 to 0x18, and the `map`, `upshift` and `resets`
  runs have more stimulus, with every earlier check kept.
- The views were rebuilt and read back with the comparison passing (`runs/views_6.rst`).
- Six figures of release 1.1 are traced to their causes, and the fixes stand in
  `doc/specification.rst`, section "Changes planned for the next layout", with a
  spare-cell plan (`runs/trace_tree.rst`, `runs/trace_paths.rst`,
  `runs/trace_grid.rst`, `runs/spare_cells.rst`).

Release 1.1 (commit 2f5c73d, "Sign-off 6", "Release 2") cut the workload power
from 200.7 to 166.6 mW by clock gating in the RTL (406 gates) and a power recovery
stage on the routed database. Release 1.0.1 (commit a979227, "Sign-off 5") kept the
test muxes whole in the clock tree, strengthened the `test_mode` port buffer, mended
hold on routed wires in the ECO, compared the timing models with flat timing,
extended the scan shift simulation over the SHIFT exceptions and analysed the static
drop at the SRAM view's power.

## Building and checking

| Command | What it does |
|---|---|
| `make ci` | the landing checks (`.ci/run` calls it): testbench, mutants, synthesis, layout through detailed routing and its checks, equivalence of the last netlist, floorplan check, early sign-off |
| `make bench` | the twelve testbench runs on the RTL |
| `make synth` | synthesis of the patched RTL at the slow corner into `build/synth/` (sign-off's `files.synth`) |
| `make flow` | release 1.1's floorplan, placement, clock tree, routing and final database, then synthesis of the patched RTL and the functional ECO of release 1.2, with the routed checks, into `build/flow/` (release 1.2's layout in `build/flow/eco/final/`) |
| `make release_1_1` | release 1.1 alone, from `rtl/` with the patches of `eco/` taken back out, into `build/flow/final/` |
| `make eco_functional` | the functional ECO stage on release 1.1's final database |
| `make views` | hand-off views (GDS with the SRAMs as black boxes, LEF, Liberty for FULL and HALF at SS, TT and FF, netlist, SPEF per corner, SDC per mode) into `build/views/`; `make views_load` compares the timing models with flat timing and reads the views back in the open timer |
| `make signoff` | rebuilds to GDS, runs the sign-off command with `--record` and the project's own checks |
| `make hold_buffers` | hold buffers by class in the databases of the clock tree, global route and routed stages |
| `make power_estimate` | workload power of a stage's database at TT, by class, unit and tree level |
| `make drop_view_power` | static drop with each SRAM at its view's workload power (outside sign-off) |
| `make check_own` | the project's own checks: scan shift, unknown outputs after reset, assertion runs of the bench, clock insertion and skew, SLVT share, equivalence |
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
| [doc/design_review.rst](doc/design_review.rst) | the review findings, their fixes and the tests that cover them |
| [runs/](runs/) | run records and the table of runs (`runs/runs.csv`) |
