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

**Status: release 1.0.1, signed off.** One `make signoff` from a clean
checkout of commit a979227 (empty `build/`, empty `HOME`) rebuilt the block to
GDS, gave SIGNOFF PASS in FULL, HALF and SHIFT at the slow, typical and fast
corners ("Sign-off 5", `runs/signoff_5.rst`, 40 minutes), and passed the
project's own checks. Figures below come from Sign-off 5. The release run
(`signoff run --release`) was not repeated for 1.0.1; "Release 1" covers 1.0.

Release 1.0.1: the RTL, constraints, flow and sign-off configuration of commit
a979227. Later commits up to the release add only run records and documents,
and `make flow` at the release builds the same final DEF, byte for byte. The
layout changed from 1.0 (see the release note).

RTL freeze: the RTL is frozen at commit 9669b72 (`rtl/` and `models/` as
there). Later RTL changes need a reason from a report, a review or a failing
test. The outline is fixed from then on in the floorplan settings: a die of
221.94 by 110.97 um (24,629 um2), with the core 1.08 um inside it on every
side (219.78 by 108.81 um, 23,914 um2). Its derivation is in
`doc/specification.rst`.

Closed: the RTL at full size with all sixteen lanes and macros, the
testbench's twelve runs on the RTL and on both netlists, coverage and mutants
(five of the seven earlier survivors now have directed tests), equivalence of
the layout netlist with the RTL, clock-domain crossings, the layout in all
three modes at every corner with hold at least 8 ps positive at FF, clock
insertion and skew, static drop, DRC and LVS, the hand-off views
(`make views`, read back in the open timer in `runs/views_2.rst`) and the
project's own checks. Hold buffers are inserted only where an end misses the
12 ps margin (3,055, against 7,239 before; `runs/hold_1.rst`). Every scan chain
stays inside one clock tree, so no lockup latch is needed. The protocol models
pass (`make model`). The timing models agree with flat timing of the layout
netlist within the bound that integration may rely on (`make views_load`,
`runs/views_4.rst`), and the SHIFT exceptions are exercised by the scan shift
simulation, which drives every scan flop's D input and every synchronizer first
stage while it flushes the chains.

Open and weak points, each with its reason:

- Sign-off reads the SRAM through a typical-only timing view, so every path
  into or out of a macro carries a 10% derate and is an estimate. The macro's
  power (134.7 mW of the 200.2 mW workload power) comes from that view alone
  and is an estimate too. The static drop counts 1.5 mW in each SRAM, as the
  specification asks. At the view's workload power (about 8.4 mW each) the
  drop is over budget: 2.59% on VDD and 2.50% on VSS over lane 11's SRAM on
  the candidate layout (`make drop_view_power`, `runs/drop_1.rst`). An M7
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
- Two mutants survive (an unused bit of a lane number, and a release term
  that is always true when it is taken). The reasons in
  `doc/verification.rst` rest on reasoning, not on a proof.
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
  lines the reset and scan ports are up to 340 ps pessimistic. `bus_ready`'s
  hold through the model is 9.6 ps pessimistic, within 0.4 ps of the bound.
  The hand-off SDC counts each port budget from one register for all three
  corners, which gave the earlier SHIFT hold gap of 7.8 ps (`runs/views_3.rst`).
- The power recovery stage (`flow/recover.tcl`, `runs/recover_1.rst`) is not
  part of the 1.0.1 flow.

## Targets and results

Figures are from "Sign-off 5" (`runs/signoff_5.rst`), the one `make signoff`
from a clean checkout of commit a979227, which runs the whole sign-off and the
project's own checks (`make check_own`) on the layout that it builds. The
pictures are made by `make final` and `make doc/layout_placed.png`.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Setup, FULL, SS with 5% OCV | core 666.67 ps, `pclk` 1.0 ns | +31.0 ps worst | sign-off slack |
| Setup, HALF, SS | core 1,333 ps, `pclk` 2.0 ns | +59.7 ps worst | sign-off slack |
| Hold, every mode, SS and FF | 8 ps uncertainty | +10.2 ps worst (FF, every mode) | sign-off slack |
| Shift, SS | `scan_clk` 10 ns | +7.23 ns setup | sign-off slack |
| Core insertion from `core_pll`, SS | FULL 380 ps (tree built to 360), HALF 450 ps | 297.8 ps, 376.6 ps | clock report |
| `pclk` insertion, SS | 380 ps | 299.4 ps | clock report |
| Skew per domain | 60 ps | core 39.3 ps, `pclk` 39.8 ps | clock report |
| Port budgets | PIPE 400 ps, bus and status 300 ps, ring 1.6 ns | met | sign-off sdc, slack |
| SLVT cells | at most 35% | 8.0% | SLVT share |
| Outline | 2:1 at 57% starting utilization, die at most 24,629 um2 | 221.94 x 110.97 um die (24,629 um2), 56.94% | floorplan check, sign-off goals |
| Static IR drop, 1.5 mW per SRAM | 2% per rail | 1.43% (10.0 mV) | sign-off ir |
| Routing | M1 to M7 | M2 to M7, 0 router violations | sign-off routing |
| DRC, LVS | no error class beyond a stock block's | 0 judged markers, LVS clean | sign-off drc, lvs |
| Throughput at x16, FULL | at least 124.8 bytes/ns | 127.14 bytes/ns | testbench `workload` |
| FULL-HALF-FULL and x16-x4-x16 | within 50,000 core cycles, no byte lost | 7,383 core cycles, every byte checked | testbench `switch` |
| Size | about 80,000 placed cells, 16 SRAMs | 63,722 at synthesis, 77,584 placed | sign-off size, placement |
| Coverage | 90% of lines and branches | 99.2% and 97.2% | sign-off coverage |
| Mutants | 85% overall, 70% in control | 96.7% and 95.0% | sign-off mutants |
| Workload power, TT | (reported) | 200.2 mW, SRAMs 134.7 mW as an estimate | sign-off power |

## Release note

Release 1.0.1 is built from commit a979227. Against release 1.0 (commit
4828fa5, "Sign-off 4" and "Release 1") the RTL is unchanged and the layout
changed:

- The tree builder keeps the clock network's gates whole. It had copied the
  core test mux into two cells and the ring test mux into 21, and the worst
  FULL setup path launched through one copy and captured through the other
  (`runs/cts_2.rst`). With the muxes whole, FULL setup at SS rose from
  +14.1 to +31.0 ps, and hold buffers fell from 3,055 to 2,617.
- The `test_mode` port buffer is a BUFx12f, since the stronger select slew
  that the new placement needed at the `pclk` test mux failed sign-off once.
- The routed ECO repairs slew before hold, then mends hold on the routed
  wires where the repair passed an end that extraction misses.
- The timing models are compared with flat timing of the layout netlist in
  `make views_load`, with a bound stated in `doc/integration.rst` and a
  failing case (`make views_compare_fails`).
- The scan shift simulation drives every scan flop's D input and every
  synchronizer first stage, with two failing cases (`make
  scan_sim_sync_fails`, `make scan_sim_capture_fails`).
- The static drop at the SRAM view's power is analysed (`make
  drop_view_power`, `runs/drop_1.rst`): it is over 2% on both rails.
- A power estimate for any stage (`make power_estimate`, `runs/power_1.rst`)
  and a power recovery stage (`runs/recover_1.rst`) were added for release
  1.1 and are not part of the 1.0.1 flow.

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
