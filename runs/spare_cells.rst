Spare cells
===========

Release 1.1 carries no spare cells, so any late fix needs new placement. This run checks
a spare-cell plan for the next layout on a scratch build of the release 1.1 flow.
``flow/spare_cells.tcl`` adds the cells after global placement, ahead of the scan
stitch, and the build runs on at 4 threads through the clock tree and global route, and
then through detailed routing, the routed ECO, the power recovery and the final stage.
The released layout is not changed, and the script is not part of the flow's stages.

The groups
----------

The cells come in 54 groups of 18 cells and 1.881 um2 each. A group holds two INVx2, one
INVx4, one BUFx2, one BUFx4, two NAND2x1, two NOR2x1 and one each of AOI21x1, OAI21x1,
AOI22x1, OAI22x1 and AO22x1, all LVT, a spare TIEHIx1 and TIELOx1, one SDFHx1 scan flop,
and one TIELOx1 that holds every gate input of the group low. The kit has no 2:1 mux, so
the AO22 serves as one, with a spare inverter on its select.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance names
     - Groups
     - Clock of the spare flop
   * - Lane fronts
     - ``g_lane[N].u_front``
     - 16, one per lane
     - ``pclk``
   * - Deskew FIFOs
     - ``g_lane[N].u_fifo``
     - 16, one per lane
     - core
   * - Crossbar band
     - ``u_lane_xbar.g_slot[N]``
     - 8
     - core
   * - North strip
     - ``u_bus_out.g_slot[N]``
     - 8
     - core
   * - Snapshot
     - ``u_pclk_snapshot``
     - 2
     - ``pclk``
   * - Ring node
     - ``u_reg_ring``
     - 1
     - ``ring_clk``
   * - Controller
     - ``u_link_ctrl``
     - 2
     - core
   * - Deskew control
     - ``u_deskew_ctrl``
     - 1
     - core

Each group is placed at the median of its unit's cells after global placement. A unit
with several groups is cut into equal shares of its cells along its wider side, and a
target near a macro moves to the nearest side clear of it. Detailed placement then
legalizes the groups with the rest.

The gates, the ties and each group's tie net are set dont_touch. The flop is left free,
because the tree builder cannot reconnect a kept flop. It hangs on the net of its domain's
test mux, ahead of every clock gate, so that the tree gives it a nearby leaf. Its D input
is tied low, its scan enable comes from the nearest scan flop, and its output gets a net
of its own. Its scan input stays open until the stitch, since the stitch cannot move a pin
off a kept net, and the stitch then chains it by location with the other flops.

Build
-----

The scratch build is a clone of the repository with the script hooked in by two lines:
``source [file join [file dirname [info script]] spare_cells.tcl]`` at the head of
``flow/scan_stitch.tcl``, and ``flow/spare_cells.tcl`` beside it in the place stage's
stamp inputs in the ``Makefile``. The synthesis folder, the floorplan databases and the
floorplan and place stamps came from Sign-off 6's build by ``cp -a``, so placement and
the later stages alone ran.

.. code-block:: sh

   make FLOW_WORK=build/flow PNR_THREADS=4 -o build/synth/furling_lwc.v grt
   make FLOW_WORK=build/flow PNR_THREADS=4 -o build/synth/furling_lwc.v recover
   make FLOW_WORK=build/flow PNR_THREADS=4 -o build/synth/furling_lwc.v \
     build/flow/final/furling_lwc.def build/flow/final/furling_lwc.gds
   make scan_sim LAYOUT_DATABASE=$PWD/build/flow/results/asap7/furling_lwc/base/5_1_grt.odb
   make equivalence LAYOUT_DATABASE=$PWD/build/flow/results/asap7/furling_lwc/base/5_1_grt.odb
   signoff run -j 4 signoff/furling_lwc.toml --early GRT_DEF --out build/early_spares
   signoff run -j 2 signoff/furling_lwc.toml --only slack,electrical --out build/signoff_spares

``GRT_DEF`` is the global-route database written as DEF. A control clone without the
hook, built by the same first command, wrote a ``5_1_grt.odb`` equal byte for byte to
that of Sign-off 6's build, so the release column below is Sign-off 6's build and every
difference comes from the spares. Placement to global route took 2 minutes at 4 threads,
and a second spare build from the committed script gave the same databases byte for byte.

Figures
-------

Timing is the flow's own report of each stage (``4_cts_timing.txt``, ``5_grt_timing.txt``,
the ``eco:`` and ``recover:`` lines), setup at SS and hold at FF in FULL. Cells and cell
area count standard cells without taps and fill, as sign-off's size figure does.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - With spares
   * - Cells, placed
     - 68,206
     - 69,179
   * - Cell area, placed
     - 11,215.0 um2
     - 11,316.6 um2
   * - Utilization after detailed placement
     - 63.2%
     - 63.6%
   * - Setup after the tree, core / ``pclk``
     - +26.6 / +77.7 ps
     - +27.5 / +78.0 ps
   * - Hold after the tree, core / ``pclk`` / ring
     - +12.0 / +12.0 / +12.7 ps
     - +11.2 / +12.0 / +13.7 ps
   * - Register arrival spread after the tree, core / ``pclk`` / ring
     - 17.0 / 28.6 / 2.0 ps
     - 17.1 / 30.4 / 1.2 ps
   * - Setup at global route, core / ``pclk``
     - +6.3 / -2.6 ps
     - +1.6 / +41.4 ps
   * - Hold at global route, core / ``pclk``
     - +0.7 / +0.4 ps
     - +2.8 / +0.7 ps
   * - Register arrival spread at global route, core / ``pclk``
     - 30.6 / 81.4 ps
     - 44.2 / 55.6 ps
   * - Gcell edges over the adjusted capacity, global route
     - 756, worst 3 tracks over
     - 756, worst 3 tracks over
   * - Nets across the centre line
     - 1,991
     - 2,025
   * - Utilization at global route
     - 66.5%
     - 66.8%
   * - Hold buffers after the tree / at global route / routed
     - 2,888 / 3,321 / 3,622
     - 2,727 / 2,766 / 3,147
   * - Setup, routed, after the ECO / after recovery
     - +7.3 / +4.9 ps
     - +10.0 / +7.1 ps
   * - Hold at FF, routed, after recovery
     - +12.1 ps
     - +12.1 ps
   * - Cells, routed
     - 74,135
     - 74,874
   * - Cell area, routed
     - 11,959.0 um2
     - 12,116.9 um2

The band lines of the global-route report show the same picture by band:

.. code-block:: text

   grt: lane_strip    west    0  centre    7  east    0  worst 2 over
   grt: macro_band    west   37  centre  395  east  202  worst 3 over
   grt: crossbar_band west    2  centre   82  east   19  worst 3 over
   grt: north_strip   west    0  centre   12  east    0  worst 2 over

against 8, 635, 106 and 7 edges over in the release build. The spares add their 972 cells
and 101.6 um2 to the placed design, with one repair buffer more. Later figures move both
ways, since the spares perturb the tree and the repairs: setup at global route fell by 4.7
ps on the core and rose by 44 ps on ``pclk``, and the hold buffers fell by 555 at global
route and by 475 routed. These are changes of a different layout, not gains that the
spares bring, and the routed ECO brought every end back to its margins. Routed, the spare
layout keeps more area than the release, because its recovery resized nothing (see below).

Spares through the repairs
--------------------------

A scratch audit compared every stage's database with the list that the script writes
(``spare_cells.txt`` in the build folder). All 972 cells are present with their planned
masters after placement, the tree, global route, the routed ECO with recovery, and the
final stage. No spare was removed or resized, every gate and tie is still dont_touch, and
no cell of the flow sits on a tie net. The free flops kept SDFHx1. Detailed placement moved
cells a mean of 1.5 um from their group's origin, and 4.1 um at most.

At global route every cell lies within 45.6 um of a group (Manhattan distance), with a
median of 10.8 um and 90% within 20.8 um.

After the tree, with placement parasitics, the 35 core spare flops are clocked 291.2 to
302.3 ps after the root, inside the registers' 286.6 to 303.7 ps (mean 296.5 ps). The 18
``pclk`` ones lie at 286.7 to 294.9 ps against 265.7 to 296.0 ps, and the ring one at
144.2 ps against 144.0 to 145.2 ps. They hang on leaf buffers of the tree (28 BUFx4, 10
BUFx8, 15 BUFx12f, 1 BUFx16f), so none sets the skew. 32 hold buffers sit on their scan
nets, and the worst hold at a spare flop's scan input after the tree is the 12 ps margin.

Scan and equivalence
--------------------

.. code-block:: text

   spare cells: 54 groups, 972 cells, 101.6 um2
   scan stitch: 15070 flops in 48 chains, 196 to 327 long
   scan stitch: core_pll 9456 flops in 29 chains
   scan stitch: pclk 5222 flops in 17 chains
   scan stitch: ring_clk 392 flops in 2 chains

The chain count per tree is unchanged (29, 17 and 2), and chains grow by one or two flops
(core 326 to 327, ``pclk`` 307 to 308, ring 196, against 324 to 325, 306 to 307 and 195 to
196). The scan shift simulation on the global-route netlist drove 15,070 scan flop D
inputs and passed all four runs with 48 of 48 chains intact. The equivalence check proved
that netlist equal to the RTL with ``scan_en`` and ``test_mode`` held low. It pairs
registers freely, and the spare flops feed only scan inputs there, so they need no entry.
Sign-off's early checks on the global-route database written as DEF passed placement taps,
constrained, exceptions and sdc (SIGNOFF PARTIAL, 4 passed), with 74,489 placed cells.

A metal-only patch
------------------

One spare was used on the routed spare layout, to see that a patch needs no placement.
A scratch script took the BUFx4 of lane 5's FIFO group (``spare_fifo_5_buf_strong_0``)
and put it ahead of the nearest load on a plain signal net, a scan input 0.27 um away. It
opened the router's incremental session, lifted the dont_touch mark of the buffer and its
tie net, moved the buffer's input from the tie net to the net and the load to a new net
on the buffer's output, set the tie net's mark again, removed the wires of the two old
nets, closed the session and ran detailed routing.

.. code-block:: text

   eco_spare: spare_fifo_5_buf_strong_0 buffers g_lane\[5\].u_fifo.head_addr\[6\]$_DFFE_PP_/SI on _014162_, 0.27 um away
   eco_spare: 152141 cells, 0 moved, added or changed; 3 nets with other wire lengths: _014162_ spare_fifo_5_low eco_spare_net

No cell moved or changed, fill included, only the three nets of the patch changed wire
length, and detailed routing ended with 0 violations. Setup and hold in FULL, timed
alone in that session, read +7.1 and +10.4 ps both before and after.

Power recovery on the spare layout
----------------------------------

The power recovery stage first failed its own last check on this layout:

.. code-block:: text

   recover: 984 of 993 LVT and SLVT registers take RVT
   recover: recovery: 79437 cells before, 0 added, 984 with threshold voltage alone changed, 0 new, moved or resized, 0 nets routed again
   recover: after  FULL_fast   hold      -9.3 ps at g_lane[7].u_front.rx_valid$_SDFF_PP0_/D
   recover: SHIFT_fast hold -3.0 ps, under 12.0 ps
   recover: HALF_fast hold -9.3 ps, under 12.0 ps

The sizing step gave no gain here, and the router took it back whole, so only registers
changed threshold voltage. The router's incremental session removed the wires of the
3,279 nets on those registers' pins, but the stage counts a change of threshold voltage
as keeping its wires, so it routed nothing. The last extraction then found those nets
open, and hold read on broken wires. In the release build the recovery also resized 1,675
cells, so detailed routing ran and wired the removed nets along with its own, and the
fault did not show. It is a fault of the stage whenever nothing is resized, not of the
spares.

In the scratch clone, each round of the stage also routes every signal net that the
incremental session left without wires (five lines in ``round_close`` of
``flow/recover.tcl``). The stage then passed with setup +7.1 ps at SS and hold +12.1 ps
at FF in every mode. The released ``flow/recover.tcl`` is unchanged, and the next layout
needs that change before it takes the spares.

Sign-off, quick
---------------

Sign-off ran with ``--only slack,electrical`` on the final DEF of the spare layout,
after the scratch change to the recovery stage.

.. list-table::
   :header-rows: 1

   * - Sign-off
     - Sign-off 6 (release 1.1)
     - With spares
   * - Setup at SS, FULL / HALF
     - +3.9 / +44.0 ps
     - +10.9 / +33.8 ps
   * - Hold at FF, every mode
     - +9.1 ps
     - +8.6 ps
   * - slack
     - pass, 72 of 72
     - pass, 72 of 72
   * - electrical
     - pass, 19 of 19
     - pass, 19 of 19

Setup in FULL is higher with spares because the recovery resized nothing on this layout,
and hold at FF stays above the 8 ps that the specification asks. The run took 14 minutes
at 2 threads.

Cost
----

Leakage is from the TT Liberty, sign-off's power corner, read by the open timer on one
group's netlist with its inputs low. Clock power is the spare flops' own internal power
at TT with their clocks at FULL's rates, plus their clock pin load at 0.7 V.

.. list-table::
   :header-rows: 1

   * - Cost
     - Spares
     - Share of release 1.1
   * - Cells
     - 972 (54 ties, 864 gates and spare ties, 54 flops)
     - 1.31% of 74,135
   * - Cell area
     - 101.6 um2
     - 0.85% of 11,959 um2
   * - Leakage, TT
     - 0.80 uW (14.75 nW a group)
     - 0.04% of 2.18 mW
   * - Clock power, TT, FULL
     - about 0.11 mW (0.089 mW in the flops, 0.017 mW of pin load)
     - 0.2% of 56.2 mW in cells and tree

Most of a group's leakage is in its LVT buffers and inverters. In RVT the same group would
leak 1.9 nW, which no power figure of the block would show either way.

Not done
--------

- No whole sign-off ran on the spare layout, so DRC, LVS, power, static drop and the
  clock checks were not judged on it.
- One patch was tried, a buffer on a scan hop. A patch that changes function, one that
  uses a spare flop, and the sign-off of a patched layout were not tried. Other wires
  were compared by length alone.
- The clock power is a Liberty estimate, not a run of the workload power.
- The script finds its units and roots by the instance names of the release 1.1 netlist,
  and stops with an error if a unit or a test mux is missing.
