Grid trace
==========

The power grid of release 1.1 was traced to find why "Drop 1" saw the routed grid drop
18.1 mV where the same grid rebuilt alone dropped 7.9 mV, and to find a grid that keeps the
drop at the SRAM view's power within 2% on each rail. The routed grid holds every strap and
via that ``flow/pdn.tcl`` asks for, and it is the same grid, shape for shape, as the one that
the grid generator builds from that script in a scratch session. The gap came from the scratch
session: the grid generator clears the timer's activity, which the session had read before
it, so the rebuilt grid carried 78.5 mW instead of 176 mW, and each SRAM about 2.3 mW instead
of 7.47 mW. With the constraints, parasitics and activity read after the grid is built, the
rebuilt grid drops 16.01 mV on VDD, as the routed one does.

The drop is set by the SRAMs, which draw 68% of the power at the view's figure, and by how far
each SRAM's current travels on M6 to an M7 strap of its net. An M7 pitch of 9.152 um (a third
of the SRAM column pitch) with an offset of 3.666 um puts one strap pair over the middle of
every column. On a scratch build it drops 11.78 mV on VDD (1.68%) and 11.42 mV on VSS
(1.63%) at the view's power, at global route and again after routing, with global route
overflow no higher than the release's and no router violation.

Commands
--------

The released layout is the Sign-off 6 build (``build/release_11`` below links to its results
folder). Everything ran at 4 threads in a scratch clone.

.. code-block:: text

   make drop_view_power drop_grid_trial DROP_WORK=build/drop DROP_LAYOUT=build/release_11
   make grt FLOW_WORK=build/trial PNR_THREADS=4
   make drop_view_power DROP_WORK=build/drop_grt_base DROP_LAYOUT=build/grt_base
   make drop_view_power DROP_WORK=build/drop_grt_trial DROP_LAYOUT=build/grt_trial
   make final flow_checks FLOW_WORK=build/trial PNR_THREADS=4
   make drop_view_power DROP_WORK=build/drop_trial_routed DROP_LAYOUT=build/trial/results/asap7/furling_lwc/base
   make grt FLOW_WORK=build/trial5 PNR_THREADS=4
   make drop_view_power DROP_WORK=build/drop_grt_trial5 DROP_LAYOUT=build/grt_trial5

The scratch builds started from the synthesized netlist of Sign-off 6 with its stamps, so
the floorplan was redone with the changed ``flow/pdn.tcl`` and every stage after it, through
global route and for the first build also to the final database. Floorplan to global route
took 2 min 9 s. For each database at global route (``build/grt_base`` from the release's
``5_1_grt.odb``, ``build/grt_trial`` and ``build/grt_trial5``) the router wrote the DEF, the
netlist and an SPEF estimated from the global routes, under the names that
``make drop_view_power`` reads. The workload then ran on
each netlist (4,311 words, BENCH PASS) and gave activity to every pin. The drop at global
route therefore comes from placed cells, the netlist before the routed ECO and recovery, and
estimated wires.

The scratch grids were analysed in the trial session of ``make drop_grid_trial``, one
session for each grid file, on the release's final DEF, parasitics and activity, with the
session's order changed as given under "Cause and fix". Each took about 5 minutes. Via and
strap counts were read from the special nets of the DEFs by a scratch script, and the grid
was also written from the floorplan database and from a rebuild on the final DEF.

The routed grid against the script
----------------------------------

Counts are via arrays, with their cuts, and strap segments with their length. The routed
grid (``6_final.def``), the grid of the floorplan stage (``2_4_floorplan_pdn.odb``) and the
grid that the grid generator builds from ``flow/pdn.tcl`` on the final DEF give the same
counts, and their special nets are identical line for line. Nothing was cut by routing or
by the later stages.

.. list-table::
   :header-rows: 1

   * - Cut layer
     - VDD arrays
     - VDD cuts
     - VSS arrays
     - VSS cuts
   * - V1 (M1 to M2 rails)
     - 944
     - 985,064
     - 937
     - 987,405
   * - V2 (stacks from M2)
     - 6,692
     - 20,076
     - 6,602
     - 19,806
   * - V3
     - 6,692
     - 13,384
     - 6,602
     - 13,204
   * - V4 (stacks, and SRAM pins to M5)
     - 7,844
     - 15,688
     - 7,818
     - 15,636
   * - V5 (M5 to M6)
     - 1,029
     - 2,186
     - 1,059
     - 2,118
   * - V6 (M6 to M7)
     - 420
     - 1,680
     - 441
     - 1,764

.. list-table::
   :header-rows: 1

   * - Layer
     - VDD segments
     - VDD length (um)
     - VSS segments
     - VSS length (um)
   * - M1 and M2 rails (each)
     - 944
     - 35,466
     - 937
     - 35,550
   * - M5
     - 118
     - 5,412
     - 119
     - 5,431
   * - M6
     - 20
     - 4,376
     - 21
     - 4,591
   * - M7
     - 21
     - 2,285
     - 21
     - 2,285

Each M6 strap runs the width of the core and each M7 strap its height. Every M6 and M7
crossing of a net has its array of four bar cuts at the 0.08 um pitch that the script sets.
The core M5 straps stop at the SRAMs, where the SRAM grid's own M5 straps take over, four a
net over each SRAM. Those reach every supply bar of the macro (18 VDD bars and 19 VSS bars,
72 and 76 V4 arrays) and meet the M6 straps in 20 to 24 V5 arrays a net. The 32 arrays of
the macro grid's kind (``VIA56_3_2_66_58``) that "Drop 1" counted are VDD only, four on each
lower SRAM, beside the 20 of the core's kind on every SRAM. The columns of lanes 6 and 7, 10
and 11, and 14 and 15 have no M7 strap of either net over them, so no V6 array either.

The routed grid therefore lacks nothing that the script asks for, and ``flow/pdn.tcl`` has
no defect to mend.

Cause and fix
-------------

The trial session destroyed the routed grid, built the scratch one and only then took each
SRAM's power from the timer. The grid generator clears the activity that was read before it,
as the timer's power of the design shows at each point of one session:

.. list-table::
   :header-rows: 1

   * - Point in one session
     - Design power
     - SRAMs' own power, all 16
   * - After reading the final DEF, SPEF and activity
     - 152.12 mW
     - 95.57 mW
   * - After taking off the grid and its pins, and after ``global_connect``
     - 152.12 mW
     - 95.57 mW
   * - After the grid generator
     - 54.47 mW
     - 12.74 mW
   * - After reading the activity again
     - 141.42 mW
     - 95.57 mW

Reading the SDC and the SPEF again as well left it at 141.42 mW. A session that builds the
grid first and reads the SDC, the SPEF and the activity once, after it, gives the routed
session's figures exactly (below).

.. list-table::
   :header-rows: 1

   * - Session, release 1.1 layout
     - Power analysed
     - Each SRAM
     - VDD worst
     - VSS worst
   * - Routed grid (``make drop_view_power``)
     - 176 mW
     - 7.47 mW
     - 16.01 mV, 2.29%
     - 15.48 mV, 2.21%
   * - Grid rebuilt as ``make drop_grid_trial`` runs it
     - 78.5 mW
     - 2.16 to 2.42 mW
     - 3.65 mV, 0.52%
     - 3.59 mV, 0.51%
   * - M7 at 5.4 um, as ``make drop_grid_trial`` runs it
     - 78.5 mW
     - 2.16 to 2.42 mW
     - 2.82 mV, 0.40%
     - 2.87 mV, 0.41%
   * - Grid rebuilt, SDC, SPEF and activity read after it
     - 176 mW
     - 7.47 mW
     - 16.01 mV, 2.29%
     - 15.48 mV, 2.21%

The fix is in ``flow/drop_grid.tcl``. The scratch grid must be built straight after
``read_def``, and the SDC, the SPEF and the activity read after it. The scratch clone runs it
so, and its rebuilt grid agrees with the routed one to the last digit on both rails. The project's script
was not changed. The 7.86 mV of "Drop 1" on the 1.0.1 candidate was not run again, but it came
from the same script and is read as the same loss. Its estimate of about 1.7% for an M7 pitch
of 5.4 um rests on that ratio and is withdrawn. The pitch gives 1.50% when measured (below).

Where the drop comes from
-------------------------

At the view's power the 16 SRAMs draw 119.6 mW of the 176 mW, each in its own 8.36 by 28 um
outline. The logic's 56.5 mW is spread over the core, with 2.1 to 3.5 mW in the macro band's
channel west of each column. The worst logic cell drops 9.14 mV on VDD and 9.24 mV on VSS
(beside lane 7's SRAM), while every SRAM node drops more.

Each SRAM's drop follows the distance from its middle to the nearest VDD strap on M7, since
its current crosses that distance on the M6 straps. It rises by about 1 mV for each um, on
top of about 10 mV that the SRAM's own path up through V4, M5, V5 and V6 costs with a strap
right over it. The upper SRAM of each column drops 0.8 to 1.6 mV more than the lower one.

.. list-table::
   :header-rows: 1

   * - Lanes (lower, upper)
     - SRAM middle to the nearest VDD strap
     - VDD drop, lower
     - VDD drop, upper
   * - 12, 13
     - 0.34 um
     - 10.62 mV
     - 11.62 mV
   * - 8, 9
     - 0.63 um
     - 9.87 mV
     - 10.71 mV
   * - 4, 5
     - 1.55 um
     - 11.05 mV
     - 12.03 mV
   * - 0, 1
     - 2.52 um
     - 11.87 mV
     - 12.93 mV
   * - 2, 3
     - 3.36 um
     - 12.45 mV
     - 13.61 mV
   * - 6, 7
     - 4.34 um (no strap over the column)
     - 13.81 mV
     - 15.26 mV
   * - 14, 15
     - 4.57 um (no strap over the column)
     - 14.21 mV
     - 15.76 mV
   * - 10, 11
     - 5.25 um (no strap over the column)
     - 14.43 mV
     - 16.01 mV

.. figure:: trace_grid_current.png

   Power at the view's figure in 1 um bins, 0 (blue) to 0.06 mW (red), each SRAM spread over
   its outline, with the VDD straps on M7 in white.

Grid trials
-----------

Each trial grid differs from ``flow/pdn.tcl`` in one line, the last in two. All were analysed
on the release's placement, parasitics and activity.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD worst
     - VSS worst
     - Worst point
     - What it costs
   * - As released, rebuilt
     - 16.01 mV, 2.29%
     - 15.48 mV, 2.21%
     - SRAM of lane 11
     - (21 M7 pairs)
   * - M7 pitch 5.4 um
     - 10.52 mV, 1.50%
     - 9.97 mV, 1.42%
     - SRAM of lane 13
     - 41 M7 pairs
   * - M7 pitch 9.152 um, offset 3.666 um
     - 11.76 mV, 1.68%
     - 11.41 mV, 1.63%
     - SRAM of lane 15
     - 24 M7 pairs
   * - SRAM grid's M5 pitch 1.08 um
     - 13.43 mV, 1.92%
     - 12.64 mV, 1.81%
     - SRAM of lane 11
     - twice the M5 straps over each SRAM
   * - M6 straps 0.576 um wide
     - 12.03 mV, 1.72%
     - 12.42 mV, 1.77%
     - SRAMs of lanes 10 and 11
     - twice the straps' share of M6, the most crowded layer
   * - M7 at 9.152 um and SRAM M5 at 1.08 um
     - 8.26 mV, 1.18%
     - 8.33 mV, 1.19%
     - logic beside lane 7's SRAM
     - both of the above

The 9.152 um pitch is 143 M7 tracks, a third of the columns' pitch of 27.49 um less 30 nm a
column, so the pair over each column drifts by 0.2 um across the block and stays near its
middle. Every SRAM then drops 10.3 to 11.8 mV on VDD, the upper ones about 0.9 mV more.
Against the 5.4 um pitch it gives up 0.18 points of drop for 17 fewer strap pairs, and it
costs three pairs more than the release. Wider M6 straps would take tracks from M6, which
already holds most of the global route overflow. The SRAM grid's denser M5 alone leaves the
three columns without an M7 strap at 1.92%, too close to the limit.

The change carried to the scratch build is one line:

.. code-block:: tcl

   add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 9.152 -offset 3.666

Scratch build through global route
----------------------------------

The grid that the flow built from the changed script has the counts of the scratch grid: 480
V6 arrays on VDD and 504 on VSS (1,920 and 2,016 cuts, against 1,680 and 1,764), 24 M7 straps
a net (2,612 um), and the same V1 to V5 counts as the release. The V6 arrays are the same as
before, so the V6 spacing that the cut pitch keeps is unchanged. The second build also has
the SRAM grid's M5 at 1.08 um, with seven VDD and eight VSS straps over each SRAM, which take
the V5 arrays to 1,370 on VDD and 1,411 on VSS.

.. list-table::
   :header-rows: 1

   * - At global route
     - Release 1.1
     - M7 at 9.152 um
     - M7 at 9.152 um, SRAM M5 at 1.08 um
   * - M7 routing resource
     - 416,289
     - 411,873
     - 411,873
   * - M5 routing resource
     - 591,676
     - 591,676
     - 567,302
   * - Overflow of the first routes (edges)
     - 786
     - 726
     - 878
   * - Overflow after the repairs (edges)
     - 774
     - 539
     - 570
   * - Edges over the adjusted capacity (stage report)
     - 756
     - 703
     - 829
   * - Of them in the macro band's centre
     - 400
     - 340
     - 435
   * - M6 and M7 usage
     - 58.6%, 36.9%
     - 57.4%, 35.8%
     - 56.9%, 36.1%
   * - Wire length
     - 907,572 um
     - 890,551 um
     - 883,793 um
   * - Setup at SS, core_pll and pclk
     - +6.3, -2.6 ps
     - +15.8, +91.2 ps
     - +20.6, +76.7 ps
   * - Hold at FF, core_pll and pclk
     - +0.7, +0.4 ps
     - +3.7, +0.5 ps
     - +1.8, +0.4 ps

Every overflow is against the derated capacity, with free tracks left. The grid moved the
placement, so the timing figures differ by the placement and not by the grid.

.. list-table::
   :header-rows: 1

   * - Drop at global route
     - Release 1.1
     - M7 at 9.152 um
     - M7 at 9.152 um, SRAM M5 at 1.08 um
     - Release 1.1 routed ("Drop 2")
   * - View's power, VDD
     - 16.01 mV, 2.29%
     - 11.78 mV, 1.68%
     - 7.18 mV, 1.03%
     - 16.01 mV, 2.29%
   * - View's power, VSS
     - 15.48 mV, 2.21%
     - 11.42 mV, 1.63%
     - 7.45 mV, 1.07%
     - 15.48 mV, 2.21%
   * - 1.5 mW per SRAM, VDD
     - 8.91 mV, 1.27%
     - 6.55 mV, 0.94%
     - 6.17 mV, 0.88%
     - 8.98 mV, 1.28%
   * - 1.5 mW per SRAM, VSS
     - 9.05 mV, 1.29%
     - 6.36 mV, 0.91%
     - 5.59 mV, 0.80%
     - 9.06 mV, 1.30%

The SRAM nodes move by 0.02 mV or less between the routed layout and global route on the same
grid, so the placed figure stands for the routed one. The worst point of the new grid is the
SRAM of lane 15, the last column, whose pair is the last in the core.

.. figure:: trace_grid_drop.png

   VDD drop at the view's power on the release's placement, 0 (blue) to 20 mV (red) in 1 um
   bins. Top: the released grid (16.01 mV). Bottom: M7 at 9.152 um (11.76 mV). Each SRAM is
   drawn at its one analysed point over its outline.

The routed stages
-----------------

The first scratch build was then routed, mended by the ECO and the recovery stage, finished
and checked in 5 min 49 s. Its routed grid has the counts of the floorplan's. The router left
no violation, and the flow's checks passed in FULL, HALF and SHIFT. On the routed layout the
drop at the view's power is the same as at global route.

.. list-table::
   :header-rows: 1

   * - Routed layout
     - Release 1.1 (Sign-off 6 build)
     - M7 at 9.152 um
   * - Router violations
     - 0
     - 0
   * - The flow's setup at SS, FULL (worst core end)
     - +4.9 ps
     - +5.0 ps
   * - The flow's hold at FF, FULL
     - +12.1 ps
     - +12.1 ps
   * - View's power, VDD
     - 16.01 mV, 2.29%
     - 11.78 mV, 1.68%
   * - View's power, VSS
     - 15.48 mV, 2.21%
     - 11.42 mV, 1.63%
   * - 1.5 mW per SRAM, VDD
     - 8.98 mV, 1.28%
     - 7.09 mV, 1.01%
   * - 1.5 mW per SRAM, VSS
     - 9.06 mV, 1.30%
     - 6.69 mV, 0.96%

At 1.5 mW per SRAM the worst points on the routed trial are logic cells beside the SRAMs of
lanes 3 and 7, so that case moves with the placement more than with the grid.

Not done
--------

* Sign-off was not run on the routed trial, so its DRC (the V6 spacing among them), LVS,
  timing and its own drop are unchecked there. Only the router's checks and the flow's own
  were run.
* The second build (SRAM M5 at 1.08 um) was taken through global route only.
* The analysis ties each SRAM's supply bars to one node, so the drop across an SRAM is not
  resolved, and its power rests on the typical-only view, as in "Drop 1".
* The trial session's fix lives in the scratch clone. ``flow/drop_grid.tcl`` in the project
  still builds the grid after reading the activity.
* The 1.0.1 candidate's rebuilt figure was not measured again.

For the next layout
-------------------

M7 straps over every SRAM column. Set the M7 straps of ``flow/pdn.tcl`` to a pitch of
9.152 um with an offset of 3.666 um, which puts one pair over the middle of each SRAM column.
At the SRAM view's workload power the drop falls from 2.29% to 1.68% on VDD and from 2.21% to
1.63% on VSS, at global route and on the routed scratch layout, and to about 1% at sign-off's
1.5 mW per SRAM. It costs three strap pairs and 1.1% of the M7 routing resource, with no more
overflow at global route and no router violation, and the layout must still pass sign-off's
DRC and drop.

Scratch grid analysis. ``flow/drop_grid.tcl`` must build a scratch grid before it reads the
constraints, the parasitics and the activity, because the grid generator clears the activity
read before it. The routed and rebuilt grids are identical, and the 7.9 mV that the rebuilt
grid gave in "Drop 1" was power lost from the session, not a better grid. The README's open
point on that gap can be closed.

More drop margin, if needed. The SRAM grid's M5 straps at 1.08 um in place of 2.16 um, on top
of the new M7 pitch, brought the drop at the view's power to 1.03% on VDD and 1.07% on VSS at
global route. It raised the overflow of the first routes from 786 to 878 edges, and the stage
report's count from 756 to 829, so it should wait until the SRAM's power is better known.
