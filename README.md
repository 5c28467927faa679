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

**Status: release 1.1, signed off.** One `make signoff` from a clean checkout
of commit 2f5c73d (empty `build/`, empty `HOME`) rebuilt the block to GDS, gave
SIGNOFF PASS in FULL, HALF and SHIFT at the slow, typical and fast corners
("Sign-off 6", `runs/signoff_6.rst`, 43 minutes), and passed the project's own
checks. `signoff run --release` on that build then gave SIGNOFF PASS with no
release bar failed ("Release 2", `runs/release_2.rst`). CI (`.ci/run` on a
fresh clone of 6fdc48f, empty `HOME`) passed its 7 steps and rebuilt the same
final DEF. Figures below come from Sign-off 6, with release 1.0's from
"Sign-off 4" beside them.

Release 1.1: the RTL, constraints, flow and sign-off configuration of commit
2f5c73d. Later commits up to the release add run records, documents, a hook
that only the timing model sessions read (`make views`), and the floorplan
check's reading of `signoff/pending` with the one open row; `make flow` at the
release builds the same final DEF, byte for byte. Release 1.1 cuts the workload
power from 200.7 to 166.6 mW by clock gating and a power recovery stage (see
the release note and `runs/power_2.rst`).

RTL: the RTL was frozen at commit 9669b72 for release 1.0. Release 1.1 changed
it for power alone, with "Power 1" as the reason and a design review of the
gating plan before the change (`doc/design_review.rst`). Later RTL changes need
a reason from a report, a review or a failing test. The outline is fixed in the
floorplan settings: a die of 221.94 by 110.97 um (24,629 um2), with the core
1.08 um inside it on every side (219.78 by 108.81 um, 23,914 um2). Its
derivation is in `doc/specification.rst`.

Closed: the RTL at full size with all sixteen lanes and macros, the
testbench's twelve runs on the RTL and on both netlists, coverage and mutants
(five of the seven earlier survivors now have directed tests), equivalence of
the layout netlist with the gated RTL, 406 clock gates that shift opens and
whose enables come from registers of their own root (`make gate_enables`) and
open no more often than their class allows on the workload (`make gate_duty`),
clock-domain crossings, the layout in all three modes at every corner with
hold at least 8 ps positive at FF, clock insertion and skew, static drop, DRC
and LVS, the hand-off views (`make views`, read back in the open timer in
`runs/views_5.rst`) and the project's own checks. Hold buffers are inserted
only where an end misses the 12 ps margin (`runs/hold_1.rst`). Every scan
chain stays inside one clock tree, so no lockup latch is needed. The protocol
models pass (`make model`, run again on release 1.1). The timing models agree
with flat timing of the layout netlist within the bound that integration may
rely on (`make views_load`, `runs/views_5.rst`), and the SHIFT exceptions are
exercised by the scan shift simulation, which drives every scan flop's D input
and every synchronizer first stage while it flushes the chains. The power
targets of release 1.1 are met: 166.6 mW of workload power and 56.2 mW in
cells and tree, against 180 and 58.0 mW.

Open and weak points, each with its reason:

- Sign-off reads the SRAM through a typical-only timing view, so every path
  into or out of a macro carries a 10% derate and is an estimate. The macro's
  power (110.4 mW of the 166.6 mW workload power) comes from that view alone
  and is an estimate too. The static drop counts 1.5 mW in each SRAM, as the
  specification asks. At the view's workload power the drop was over budget
  on the 1.0.1 candidate: 2.59% on VDD and 2.50% on VSS over lane 11's SRAM
  (`make drop_view_power`, `runs/drop_1.rst`), and with the SRAM clocks
  gated it is still over on release 1.1: 2.29% on VDD and 2.21% on VSS over
  the same SRAM (`runs/drop_2.rst`). An M7
  strap pitch of 5.4 um would bring it to about 1.7% by a scratch-grid
  estimate; the grid was not changed. That analysis also found the routed
  grid dropping more than the same grid rebuilt alone (18.1 against 7.9 mV),
  for a cause not traced.
- The flop behind `sts_core_edge` is listed under `[[timing.offset]]` as
  clocked apart from HALF's `core_pll` mean (36 ps after it at SS in
  `runs/signoff_2.rst`), because the divider and rate-mux flops at the pin
  pull that mean early; its port paths pass at every corner.
- In SHIFT the constraints hold the resets, disable the scan flops' check on
  their functional input and leave hold to the synchronizers' first stages
  unchecked. The scan shift simulation now holds every first stage unknown
  (or random in every cycle) and changes every scan flop's D input in every
  cycle, and every chain still shifts intact with every `scan_out` bit known;
  it fails on a chain stitched through a first stage and on a flop whose scan
  enable is tied low. It is zero-delay and applies each change once a cycle,
  half a period before the edge, so it is an assertion, not a timing proof.
  Sign-off still notes that false path as not proved.
- Two mutants survive at sign-off's own draw (an unused bit of a lane number,
  and a release term that is always true when it is taken). The reasons in
  `doc/verification.rst` rest on reasoning, not on a proof. Two other draws
  (`--seed 1` and `--seed 2`) catch only 80% of all mutants, under the 85%
  bar, on the gated RTL and on release 1.0's RTL alike; the bench is locked,
  so the survivors there are answered by RTL assertions where a bench run
  reaches them, and the rest are listed with reasons in
  `doc/verification.rst`.
- Alignment markers must be at least 32 words apart on a lane; a probe found
  data loss at 17 words or fewer under the worst `bus_ready` pattern.
- The equivalence check runs with several clocks, so glitches and crossings are
  not judged there (sign-off's crossings check covers the structure).
- The protocol models are cut to two lanes and a four-word FIFO, and the
  read-pipeline model's deadlock check is a bound rather than a liveness proof
  (`doc/models.rst`).
- No metal fill is drawn, since the platform has no fill rules; only filler
  cells fill the rows. Sign-off's DRC deck ran on 56 of the die's 276 windows.
- The timing models leave out exceptions given with `-to` and fold the clock
  insertion into every arc, so a top must add the `scan_out` bound and correct
  its latency-free bounds as `doc/integration.rst` gives them. With those
  lines the reset and scan ports are up to 330 ps pessimistic. The hand-off
  SDC counts each port budget from one register for all three corners, which
  gave the earlier SHIFT hold gap of 7.8 ps (`runs/views_3.rst`). The views'
  SHIFT setup reads 1.9 ns above sign-off's on release 1.1, for a cause not
  traced (`runs/views_5.rst`).
- Setup at SS in FULL is +3.9 ps. The power recovery stage sizes every path
  with slack down to a 5 ps guard, so many paths end near zero, and the `pclk`
  skew is 54.1 ps of its 60 ps limit (39.8 ps in release 1.0.1, not analysed).
- Hold buffers rose from 2,617 to 3,622 with the gating, nearly all on scan
  inputs whose chain hops cross between gated branches. A stitch in clock gate
  order was not tried (`runs/power_2.rst`).
- The clock report of `make check_own` takes the newest SPEF that sign-off
  wrote, whatever its corner. The platform has one set of RC rules, so the
  corners' SPEFs carry the same parasitics.

## Targets and results

Figures are from "Sign-off 6" (`runs/signoff_6.rst`), the one `make signoff`
from a clean checkout of commit 2f5c73d, which runs the whole sign-off and the
project's own checks (`make check_own`) on the layout that it builds. Release
1.0's figures are from "Sign-off 4" (`runs/signoff_4.rst`). The pictures are
made by `make final` and `make doc/layout_placed.png`.

| Target | Specification | Release 1.1 | Release 1.0 | Check |
|---|---|---|---|---|
| Workload power, TT | at most 180 mW (release 1.1) | 166.6 mW | 200.7 mW | sign-off power |
| Cells and clock tree (power less the SRAMs) | at most 58.0 mW (release 1.1) | 56.2 mW | 66.0 mW | sign-off power |
| SRAMs, estimate | (reported) | 110.4 mW | 134.7 mW | sign-off power |
| Setup, FULL, SS with 5% OCV | core 666.67 ps, `pclk` 1.0 ns | +3.9 ps worst | +14.1 ps | sign-off slack |
| Setup, HALF, SS | core 1,333 ps, `pclk` 2.0 ns | +44.0 ps worst | +74.9 ps | sign-off slack |
| Hold, every mode, SS and FF | 8 ps uncertainty, at least +8 ps at FF | +9.1 ps worst (FF, every mode) | +8.6 ps | sign-off slack |
| Shift, SS | `scan_clk` 10 ns | +7.31 ns setup | +7.45 ns | sign-off slack |
| Core insertion from `core_pll`, SS | FULL 380 ps (tree built to 360), HALF 450 ps | 309.5 ps, 382.3 ps | 313.1 ps, 393.2 ps | clock report |
| `pclk` insertion, SS | 380 ps | 307.4 ps | 270.3 ps | clock report |
| Skew per domain | 60 ps | core 47.4 ps, `pclk` 54.1 ps | 42.8 ps, 47.4 ps | clock report |
| Port budgets | PIPE 400 ps, bus and status 300 ps, ring 1.6 ns | met | met | sign-off sdc, slack |
| SLVT cells | at most 35% | 5.1% | 12.6% | SLVT share |
| Outline | 2:1 at 57% starting utilization, die at most 24,629 um2, fixed | 221.94 x 110.97 um die (24,629 um2); starting utilization 55.5%, open in `signoff/pending` | same die, 56.94% | floorplan check, sign-off goals |
| Static IR drop, 1.5 mW per SRAM | 2% per rail | 1.33% (9.3 mV) | 1.49% (10.4 mV) | sign-off ir |
| Routing | M1 to M7 | M2 to M7, 0 router violations | same | sign-off routing |
| DRC, LVS | no error class beyond a stock block's | 0 judged markers, LVS clean | same | sign-off drc, lvs |
| Throughput at x16, FULL | at least 124.8 bytes/ns, no lower than 1.0 | 127.14 bytes/ns | 127.14 bytes/ns | testbench `workload` |
| FULL-HALF-FULL and x16-x4-x16 | within 50,000 core cycles, no byte lost | 7,383 core cycles, every byte checked | 7,383 | testbench `switch` |
| Size | about 80,000 placed cells, 16 SRAMs | 59,262 at synthesis, 74,135 placed | 63,722, 78,260 | sign-off size, placement |
| Coverage | 90% of lines and branches | 99.2% and 97.3% | 99.2%, 97.2% | sign-off coverage |
| Mutants | 85% overall, 70% in control | 96.7% and 95.0% | 96.7%, 95.0% | sign-off mutants |

## Release note

Release 1.1 is built from commit 2f5c73d. It keeps every target of release
1.0 and cuts the workload power at TT from 200.7 to 166.6 mW, the cells and
clock tree from 66.0 to 56.2 mW (`runs/power_1.rst` for the causes,
`runs/power_2.rst` for the levers):

- Clock gating in the RTL. Each SRAM's read clock runs only in cycles that
  read and its write clock only in cycles that write, through a gate beside
  each clock pin. The read register, output register, skid entries, slot
  selects, marker record heads and queue, counter snapshot and lane maps load
  through gates of their own: 406 gates in all, against 226. The plan had one
  design review before its RTL (five faults, each fixed and covered, in
  `doc/design_review.rst`). The locked bench passes unchanged with the same
  cycle counts, coverage and mutants are at their release 1.0 levels, and the
  layout netlist is proved equal to the new RTL. New own checks hold every
  gate's duty on the workload and every gate enable's source.
- A power recovery stage on the routed database sizes cells down and moves
  them to slower threshold voltages where paths have slack (0.7 mW), at the
  cost of setup margin (+3.9 ps at SS in FULL).
- The timing model sessions time each gate input on its own, as sign-off's
  timer does, which removed a 15 ps hold pessimism on one status input.
- The hand-off views were built again and read back, with the model
  comparison of 1.0.1 passing (`runs/views_5.rst`).
- The outline is unchanged. Its starting utilization fell to 55.5%, outside
  the floorplan check's 57% +-1, and stands open in `signoff/pending`.

Release 1.0.1 (commit a979227, "Sign-off 5") kept the test muxes whole in the
clock tree, strengthened the `test_mode` port buffer, mended hold on routed
wires in the ECO, compared the timing models with flat timing, extended the
scan shift simulation over the SHIFT exceptions and analysed the static drop at
the SRAM view's power.

## Building and checking

| Command | What it does |
|---|---|
| `make ci` | the landing checks (`.ci/run` calls it): testbench, mutants, synthesis, layout through detailed routing and its checks, equivalence of the last netlist, floorplan check, early sign-off |
| `make bench` | the twelve testbench runs on the RTL |
| `make synth` | synthesis at the slow corner into `build/synth/` |
| `make flow` | floorplan, placement, clock tree, routing, GDS and the routed checks into `build/flow/` |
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
