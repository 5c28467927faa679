Clock route 1
=============

From release 1.3 the clock trees are routed ahead of the signals. Before global
routing, ``flow/clock_route.tcl`` takes every clock net above the leaves and the
upper three levels of the scan enable tree, routes them globally and in detail while
every other net is hidden from the router, and then lets the stage route the rest
around their wires. The clock nets get double width and double spacing on M4 to M7.
The script runs when ``FLOW_CLOCK_ROUTE`` is 1, the release 1.3 value. With 0, the
release 1.1 value, the global route stage runs the commands it ran before.

Every release 1.3 figure in this record is a trial figure from a scratch build named
in it, and the final build of the release replaces them. Release 1.2's figures are
those of "Sign-off 7".

Cause
-----

"Tree trace" found that one detoured net of the ``pclk`` root tree
(``clknet_4_3__f__015498_``, 167.9 um of wire for a 104.5 um box) made the record
and write gates of five lanes 16 to 27 ps later after routing than the tree stage
had estimated. The net runs from the channel west of the SRAM column of lanes 6 and
7 to the channel east of the column of lanes 8 and 9. Over an SRAM column M2 and M4
are blocked by the macro, so M6 is the only horizontal layer there, and M6 is the
fullest layer of the design (58.6% of its resource at global route, 641 of the 787
tracks of overflow). The net carries the tree builder's rule of double spacing and
so needs two tracks. The global router weighed it like any signal and sent it round
the south end of both columns through the lane strip.

A session that global-routed release 1.1's tree database (``4_cts.odb`` of the
Sign-off 7 build) gave the length of that net in each case below. Lengths at global
route count one gcell per wire and read 5 to 10% over the drawn wire.

.. list-table:: ``clknet_4_3__f__015498_`` on release 1.1's tree (box 104.5 um)
   :header-rows: 1

   * - Case
     - Length
   * - Released layout, global route / routed
     - 186.4 / 167.9 um
   * - Every net routed without a capacity limit, global route
     - 112.9 um, straight across both columns on M6
   * - A length bound and routing priority for each tree net, which the router offers,
       global route
     - 189.2 um
   * - Tree nets kept to M6 and M7, global route
     - 192.1 um
   * - Tree nets without the tree builder's rule, global route
     - 136.8 um
   * - Tree routed first with the tree builder's rule (steps 1 and 4 below), global
       route / routed
     - 119.1 / 112.4 um

Neither the bound nor the layer range moved the route, because the router still
negotiated the net against the signals. Only a route of the tree alone, before the
signals, took the straight way with the rule kept.

The script
----------

1. The clock nets above the leaves are collected. A net belongs to the tree when every
   load passes the clock on (buffers, inverters, clock gates, the test muxes and the
   divider). A net that reaches a register or an SRAM clock pin is a leaf.
2. These nets get a rule of double width and double spacing on M4 to M7, in place of
   the tree builder's double spacing on a few of them.
3. The nets of the scan enable tree above its leaves (``scan_en_tree_1_*`` to
   ``scan_en_tree_3_*``) join them. They are kept from repair, and the top net spans
   the core.
4. Every other signal net is marked special, and the tree nets are routed globally and
   in detail. The mark is then cleared. The script stops the flow if a tree net has
   no wire or the detailed route of the tree reports a violation.
5. The stage's own global route then routes the other nets and keeps the tree's
   wires, and so do the later stages.

On release 1.3 the first part takes about 10 s. The global route stage reads the
switch and the script among its stamp inputs.

First placement, with and without the change
--------------------------------------------

The first release 1.3 build (the flow of commit f8a2c88 up to the tree, and of
0c6c5ee after it) was routed twice from the same ``4_cts.odb``: once with ``FLOW_CLOCK_ROUTE=0`` and once
with the tree routed first. This trial had no wide rule and no scan enable nets
(steps 2 and 3 above), and it routed the tree in detail without timing. Each final
DEF went through sign-off's extraction and timing (``--only slack,electrical``), and
skew and insertion come from ``scripts/clock_report.tcl`` on sign-off's SS SPEF.

.. list-table:: First release 1.3 placement, SS unless marked
   :header-rows: 1

   * - Figure
     - Release 1.2
     - 1.3, clocks routed with the signals
     - 1.3, tree routed first
   * - ``pclk`` skew
     - 54.1 ps
     - 55.1 ps
     - 42.9 ps
   * - Core skew
     - 47.0 ps
     - 42.7 ps
     - 41.3 ps
   * - ``pclk`` insertion
     - 307.9 ps
     - 290.8 ps
     - 273.9 ps
   * - Core insertion, FULL / HALF (limits 380 / 450)
     - 309.5 / 382.4 ps
     - 313.0 / 418.6 ps
     - 307.9 / 416.6 ps
   * - ``pclk`` sinks, routed less tree stage
     - -8.7 to +26.8 ps (release 1.1)
     - -8.1 to +26.4 ps
     - -10.4 to +3.3 ps
   * - Tree nets over 50 um routed more than 20 um over their box (``pclk``)
     - 19 (12)
     - 23 (12)
     - 9 (5)
   * - Setup FULL / HALF, sign-off
     - +2.9 / +43.7 ps
     - +23.3 / +47.7 ps
     - +17.1 / +42.0 ps
   * - Hold at FF, worst mode, sign-off
     - +9.5 ps
     - +10.3 ps
     - +9.9 ps
   * - Setup FULL / HALF after recovery, flow
     - not read
     - +20.9 / +37.1 ps
     - +3.2 / +27.4 ps
   * - Clock wire, all / M6 / M7
     - 39.9 / 9.2 / 5.8 mm
     - 35.6 / 9.5 / 6.0 mm
     - 34.9 / 9.6 / 5.4 mm
   * - Clock nets under a rule
     - 48, 1,431 um
     - 45, 1,094 um
     - 45, 1,069 um
   * - Overflow at global route, M6 / M7 / all (tracks)
     - 641 / 2 / 787
     - 533 / 1 / 661
     - 501 / 0 / 632
   * - Gcell edges over the adjusted capacity
     - 756
     - 628
     - 600

Release 1.2's clock wire, rule and tree-net figures are read from release 1.1's final
database, whose clock network the ECO kept.

The tree stage reads 35.2 ps of ``pclk`` skew on this placement. Routed with the
signals, the tree lost 20 ps to two long branches below the lane gates of lanes 11
and 14: ``clknet_3_0__f__015844_`` ran 247.2 um for a 183.9 um box,
``clknet_2_0_0__015844_`` 90.4 um for 48.5 um and ``clknet_1_1_0__015841_`` 186.7 um
for 146.7 um. Lane 11's ``error_count[15]`` arrived at 290.8 ps. Routed first, the
same nets took 184.5, 49.2 and 146.7 um, and that register arrived at 263.8 ps.

The sinks that release 1.1's detour fed hang from other nets in release 1.3's tree.
Their change from the tree stage to the routed layout, on this placement:

.. list-table:: ``pclk`` sinks, routed less tree stage (ps)
   :header-rows: 1

   * - Sinks
     - Release 1.1 ("Tree trace")
     - 1.3, with the signals
     - 1.3, tree routed first
   * - Record gates of lanes 8 to 11 and 13 (380 registers)
     - +16 to +27 at the late end
     - -0.3 to +6.2
     - -6.3 to -1.8
   * - Write gates of lanes 8, 10 and 11 (SRAM ``wclk``)
     - +16 to +27 at the late end
     - -0.2 to +6.2
     - -5.6 to -3.2
   * - All ``pclk`` sinks (5,376)
     - -8.7 to +26.8
     - -8.1 to +26.4
     - -10.4 to +3.3

.. figure:: clock_route_1_pclk.png

   ``pclk`` sinks at SS on the die, coloured by their arrival against the mean of the
   domain, with the PIPE input registers and SRAM clock pins counted at their asked
   20 ps. The first release 1.3 placement, clocks routed with the signals above and
   the tree routed first below.

Setup in FULL fell by 6.2 ps in sign-off's reading (+23.3 to +17.1 ps) and by 17.7 ps
in the flow's. The worst path moved to one inside the core domain, from lane 0's read
pointer to its record read pointer, and it was not traced. The flow's global route read
core setup at -26.6 ps against +39.2 ps, and the routed repair closed it. Steps 2 and
3 were added on the current flow's placement, below.

Current flow
------------

The flow at commit 4cbbd84 (stitch with spare flops, spares kept from the tree on, a
20 ps setup margin after the tree) gave another placement and tree. Its
``4_cts.odb`` was routed four times: with the clocks routed with the signals, and
with the tree first in three steps of the script.

.. list-table:: Placement of the flow at 4cbbd84, SS unless marked
   :header-rows: 1

   * - Figure
     - Clocks with the signals
     - Tree first, steps 1, 4 and 5
     - With the wide rule (step 2)
     - Final script (steps 1 to 5)
   * - ``pclk`` skew
     - 53.7 ps
     - 47.6 ps
     - 41.5 ps
     - 42.7 ps
   * - Core skew
     - 46.0 ps
     - 38.7 ps
     - 36.1 ps
     - 40.0 ps
   * - ``pclk`` insertion
     - 290.5 ps
     - 280.9 ps
     - 280.4 ps
     - 281.5 ps
   * - Core insertion, FULL / HALF
     - 308.7 / 445.8 ps
     - 301.1 / 415.3 ps
     - 300.5 / 409.7 ps
     - 304.5 / 420.6 ps
   * - ``pclk`` sinks, routed less tree stage
     - -7.2 to +22.8 ps
     - -8.1 to +5.2 ps
     - -7.3 to +6.6 ps
     - -6.8 to +10.6 ps
   * - Tree nets over 50 um routed more than 20 um over their box (``pclk``)
     - 29 (20)
     - 13 (6)
     - not read
     - 13 (6)
   * - Setup FULL / HALF, sign-off
     - +25.5 / +46.2 ps
     - +18.4 / +51.5 ps
     - not run
     - +23.7 / +42.0 ps
   * - Hold at FF, worst mode, sign-off
     - +9.7 ps
     - +7.8 ps
     - not run
     - +7.0 ps
   * - Sign-off electrical
     - passes
     - fails on slew at two scan enable buffers
     - not run
     - fails on slew at one scan hop
   * - Setup FULL / HALF after recovery, flow
     - +20.2 / +29.0 ps
     - +9.1 / +43.4 ps
     - +20.2 / +25.8 ps
     - +20.4 / +34.0 ps
   * - Overflow at global route, M6 / M7, gcell edges over
     - 690 / 3, 824
     - 575 / 0, 699
     - 513 / 1, 632
     - 590 / 0, 717
   * - Clock wire, all / M6 / M7
     - 36.1 / 9.9 / 6.2 mm
     - 35.3 / 9.9 / 5.4 mm
     - not read
     - 35.5 / 9.9 / 5.3 mm
   * - Clock nets under a rule
     - 38, 1,354 um
     - 38, 1,268 um
     - not read
     - 503, 14,732 um

With the clocks routed with the signals this placement lost 14.5 ps of ``pclk`` skew
to routing (tree stage 39.2 ps), and its HALF core insertion came within 4.2 ps of
the 450 ps limit.

Without the wide rule the tree of this placement kept 47.6 ps. Routing no longer
moved the late end (each sink within -8.1 to +5.2 ps of the tree stage), and the
tree stage itself read 39.2 ps. The ends were the tree's own: lane 9's PIPE input
registers at the south edge (``rx_data[47]``, two buffers below the lane gate,
233.4 ps and asked 20 ps early) and lane 14's ``idle_count`` registers at the west
end of the macro band, four buffers and 250 um of wire below a lane gate placed at
the east (280.9 ps). The wide rule halves the resistance of those long branches and
took the skew to 41.5 ps.

The first of these runs failed sign-off's electrical check: the slew at the inputs
of ``scan_en_buffer_2_3`` and ``scan_en_buffer_2_4`` reached 0.3245 and 0.3226 ns
against 0.32 ns. Their net, ``scan_en_tree_3_0``, is kept from repair and ran 281.6 um
for a 181.7 um box, and the power recovery stage had taken the five buffers below it
from BUFx12f to BUFx3 to BUFx5. On the first placement the same net ran 298.9 um with
the clocks routed with the signals and 239.9 um with the tree first, and it passed.
Routed with the clock tree (step 3), the net ran 226.0 um (237.6 um with the clocks
routed with the signals), and the check no longer listed the scan enable buffers, though the recovery stage still took them to BUFx3 and
BUFx4.

The final script's run failed the electrical check on one scan hop instead:
``net17856`` runs 69.5 um for a 12.7 um box from a hold delay cell
(``load_slew17963``, HB1xp67) to ``u_lane_xbar.g_slot[14].slot_select[10]/SI``, whose
slew reached 0.3236 ns. Hold at FF read +7.0 ps in sign-off, under the 8 ps that the
release asks, on the scan hop from lane 15's ``rx_data[4]`` to ``scrambler[16]``,
where the flow read +12.0 ps after recovery. Both are signal nets routed after the
tree. The same placement with the clocks routed with the signals passed the electrical
check and held +9.7 ps, so on this placement the change costs a detour of one weakly
driven scan net and 2.7 ps of FF hold in sign-off's reading. Neither was traced
further. On the first placement both builds passed the electrical check and held
+9.9 and +10.3 ps at FF.

Findings of the change review
-----------------------------

L5. On the first placement, 54 ``pclk`` tree nets have a box over 50 um, and routed
first five of them run more than 20 um over their box, the worst 133.8 um for a
100.8 um box with six pins (12 with the signals). On the current flow's placement,
with the final script, six of 51 do. The arrivals by lane and branch are in the table
and picture above. The spare flops hang on the free branch
of their root, whose 192 sinks arrived at 254.9 to 268.7 ps, inside the domain's
spread.

L6. The rule now covers every clock net above the leaves: 503 nets and 14.7 mm of
wire on the final script's layout, against 48 nets and 1,431 um in release 1.2.
Clock wire and overflow are in the tables. On the first placement the tree first took 0.1 mm more
clock wire on M6 and 0.6 mm less on M7, and the overflow at global route fell on
both layers (M6 533 to 501, M7 1 to 0). Core skew did not rise (42.7 to 41.3 ps),
unlike the build of "Tree trace" that routed without the rule (63.6 ps).

L7. Core insertion stays inside its limits (tables). HALF's core insertion is 416.6
ps on the first placement and 420.6 ps on the current one, 33 and 29 ps under
450 ps, where the clocks routed with the signals gave 418.6 and 445.8 ps. HALF setup at the ``sts_core_edge`` flop, in the router's timer on sign-off's
SS SPEF of the first placement, is +270.3 ps with the tree first against +276.5 ps
without, and the port ``sts_core_edge`` +135.6 against +152.4 ps.

Release 1.1
-----------

With the release 1.1 settings and ``FLOW_CLOCK_ROUTE=0``, the global route stage,
run on release 1.1's ``4_cts.odb`` from the Sign-off 7 build with this script and
``flow/route.mk`` in place, wrote ``5_1_grt.odb`` equal byte for byte to that build's
(sha1 03fcd9a8...). The later stages read no new setting.

Commands
--------

.. code-block:: text

   # scratch builds from the placed and clock tree databases of a release 1.3 build
   cp -a $BUILD/{stamps,objects,logs,reports,scan_chains.txt} build/NAME/
   cp -a $BUILD/results/asap7/furling_lwc/base/{1_*,2_floorplan*,3_place*,4_cts*} build/NAME/results/asap7/furling_lwc/base/
   make final FLOW_WORK=build/NAME PNR_THREADS=3 FLOW_CLOCK_ROUTE=1   # or 0
   signoff run -j 3 build/NAME/furling_lwc.toml --only slack,electrical --out build/NAME/so
   make clock_report CLOCK_LAYOUT=build/NAME/final/furling_lwc.def CLOCK_SPEF=build/NAME/so/parasitics/SS.spef

   # release 1.1's global route, switch off
   make build/r11/results/asap7/furling_lwc/base/5_1_grt.odb FLOW_WORK=build/r11 \
     FLOW_NETLIST=build/base/synth/furling_lwc.v <release 1.1 settings> FLOW_CLOCK_ROUTE=0 PNR_THREADS=3

The sign-off configuration of a scratch build is a copy of
``signoff/furling_lwc.toml`` with ``name``, the final DEF and GDS of the build, and
no ``[frozen]`` table. The clock report was read in FULL and HALF at SS, with the
sessions of ``scripts/clock_report.tcl`` run one at a time at one thread. The arrivals by
branch come from a session that reads the same sinks as the clock report and walks
each clock pin up to its gate, as "Tree trace" did. The run with the wide rule was
extracted by a session with the platform's rules and via resistances, whose SPEF of
another final DEF equalled sign-off's line for line but for the date.

On the Sign-off 8 layout
------------------------

The released layout (commit 2dafbb6, "Sign-off 8") routes the clock tree with this
script. Its clock report on sign-off's SS parasitics gives a ``pclk`` skew of 38.7 ps and
a core skew of 37.9 ps, with insertion of 301.8 ps (FULL) and 377.2 ps (HALF) on the core
tree and 278.5 ps on ``pclk``. The rate mux's cells are locked beside the root there,
which keeps HALF's insertion near FULL's plus the divider. Sign-off's electrical check
passed, and hold at FF read +9.2 ps. The slew failure of the second placement above came
from the recovery stage shrinking the scan enable tree's buffers, which the released
stage holds.

Not checked
-----------

- On the current flow's placement the final script's layout fails sign-off's
  electrical check on one scan net and holds +7.0 ps at FF, both of which its
  baseline passed (above). This is open.

- Sign-off's DRC, LVS and static drop were not run on any of these layouts. The router
  reported no violation after detailed routing, the routed repair and the recovery on
  each.
- Power was not estimated. The wide rule adds wire capacitance to about 500 clock nets.
- The skew at FF and in SHIFT was not read, and the scan shift simulation and the
  equivalence check were not run on these layouts. The script changes no netlist.
- Release 1.1 was checked up to global route only, and at 3 threads. Release 1.2
  was not rebuilt.
- The recovery stage of these builds is that of commit 4cbbd84. On the final
  script's run it took back 189 changes over three checks before it passed.
- The scan enable buffers that the recovery stage shrinks are outside this change.
- Hiding nets from the router by marking them special works with this router. Another
  router may route special nets or refuse the mark, and the script's check of the
  tree's wires would then be the only guard.
