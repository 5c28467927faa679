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

**Status: release 1.0, signed off.** One `make signoff` from a clean checkout
of commit 4828fa5 (empty `build/`, empty `HOME`) rebuilt the block to GDS, gave
SIGNOFF PASS in FULL, HALF and SHIFT at the slow, typical and fast corners
("Sign-off 4", `runs/signoff_4.rst`, 42 minutes), and passed the project's own
checks. `signoff run --release` on that build then gave SIGNOFF PASS with no
release bar failed ("Release 1", `runs/release_1.rst`). Figures below come from
Sign-off 4.

Release 1.0: the RTL, constraints, flow and sign-off configuration of commit
4828fa5. Later commits up to the release add only run records, documents and
a report target (`make hold_buffers`), and `make flow` at the release builds
the same final DEF, byte for byte.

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
pass (`make model`).

Open and weak points, each with its reason:

- Sign-off reads the SRAM through a typical-only timing view, so every path
  into or out of a macro carries a 10% derate and is an estimate. The macro's
  power (134.7 mW of the 200.7 mW workload power) comes from that view alone
  and is an estimate too. The static drop counts 1.5 mW in each SRAM, as the
  specification asks, while the view gives about 8.4 mW each on the workload;
  the drop at that figure was not analysed.
- The flop behind `sts_core_edge` is listed under `[[timing.offset]]` as
  clocked apart from HALF's `core_pll` mean (36 ps after it at SS in
  `runs/signoff_2.rst`), because the divider and rate-mux flops at the pin
  pull that mean early; its port paths pass at every corner.
- In SHIFT the constraints hold the resets, disable the scan flops' check on
  their functional input and leave hold to the synchronizers' first stages
  unchecked. The evidence is structural (no chain passes through a
  synchronizer) and the scan shift simulation, which is zero-delay. Sign-off
  notes that false path as not proved.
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
- The timing models leave out exceptions given with `-to`, so `scan_out` has
  plain clock-to-output arcs there, and read-back SHIFT hold differs from
  sign-off's by up to 7.8 ps for a cause not traced (`runs/views_2.rst`).

## Targets and results

Figures are from "Sign-off 4" (`runs/signoff_4.rst`), the one `make signoff`
from a clean checkout of commit 4828fa5, which runs the whole sign-off and the
project's own checks (`make check_own`) on the layout that it builds. The
pictures are made by `make final` and `make doc/layout_placed.png`.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Setup, FULL, SS with 5% OCV | core 666.67 ps, `pclk` 1.0 ns | +14.1 ps worst | sign-off slack |
| Setup, HALF, SS | core 1,333 ps, `pclk` 2.0 ns | +74.9 ps worst | sign-off slack |
| Hold, every mode, SS and FF | 8 ps uncertainty | +8.6 ps worst (HALF, FF) | sign-off slack |
| Shift, SS | `scan_clk` 10 ns | +7.45 ns setup | sign-off slack |
| Core insertion from `core_pll`, SS | FULL 380 ps (tree built to 360), HALF 450 ps | 313.1 ps, 393.2 ps | clock report |
| `pclk` insertion, SS | 380 ps | 270.3 ps | clock report |
| Skew per domain | 60 ps | core 42.8 ps, `pclk` 47.4 ps | clock report |
| Port budgets | PIPE 400 ps, bus and status 300 ps, ring 1.6 ns | met | sign-off sdc, slack |
| SLVT cells | at most 35% | 12.6% | SLVT share |
| Outline | 2:1 at 57% starting utilization, die at most 24,629 um2 | 221.94 x 110.97 um die (24,629 um2), 56.94% | floorplan check, sign-off goals |
| Static IR drop, 1.5 mW per SRAM | 2% per rail | 1.49% (10.4 mV) | sign-off ir |
| Routing | M1 to M7 | M2 to M7, 0 router violations | sign-off routing |
| DRC, LVS | no error class beyond a stock block's | 0 judged markers, LVS clean | sign-off drc, lvs |
| Throughput at x16, FULL | at least 124.8 bytes/ns | 127.14 bytes/ns | testbench `workload` |
| FULL-HALF-FULL and x16-x4-x16 | within 50,000 core cycles, no byte lost | 7,383 core cycles, every byte checked | testbench `switch` |
| Size | about 80,000 placed cells, 16 SRAMs | 63,722 at synthesis, 78,260 placed | sign-off size, placement |
| Coverage | 90% of lines and branches | 99.2% and 97.2% | sign-off coverage |
| Mutants | 85% overall, 70% in control | 96.7% and 95.0% | sign-off mutants |
| Workload power, TT | (reported) | 200.7 mW, SRAMs 134.7 mW as an estimate | sign-off power |

## Release note

Release 1.0 is built from commit 4828fa5. Against the layout of Sign-off 3 it
fixes the outline in the floorplan settings, clocks the PIPE input registers
20 ps early, inserts hold buffers only where an end misses the 12 ps margin
(3,055 in place of 7,239, with 78,260 placed cells in place of 83,093), adds
directed tests for five surviving mutants, and adds Liberty at SS, TT and FF
for FULL and HALF, SPEF at each corner and a read-back of the views. The RTL
is unchanged since its freeze at 9669b72.

## Building and checking

| Command | What it does |
|---|---|
| `make ci` | the landing checks (`.ci/run` calls it): testbench, mutants, synthesis, layout through detailed routing and its checks, equivalence of the last netlist, floorplan check, early sign-off |
| `make bench` | the twelve testbench runs on the RTL |
| `make synth` | synthesis at the slow corner into `build/synth/` |
| `make flow` | floorplan, placement, clock tree, routing, GDS and the routed checks into `build/flow/` |
| `make views` | hand-off views (GDS with the SRAMs as black boxes, LEF, Liberty for FULL and HALF at SS, TT and FF, netlist, SPEF per corner, SDC per mode) into `build/views/`; `make views_load` reads them back in the open timer |
| `make signoff` | rebuilds to GDS, runs the sign-off command with `--record` and the project's own checks |
| `make hold_buffers` | hold buffers by class in the databases of the clock tree, global route and routed stages |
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
