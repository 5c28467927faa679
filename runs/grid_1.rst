Grid 1
======

Release 1.3 places the M7 straps of the core grid at a pitch of 9.152 um with an offset of
3.666 um, so that one VDD and VSS pair lies over the middle of each of the eight SRAM
columns. The switches ``FLOW_M7_PITCH`` and ``FLOW_M7_OFFSET`` hold these values, and
release 1.1's values (10.8 and 2.7 um) give its old grid. Every other layer of the grid is
unchanged. The change comes from "Grid trace", which found that an SRAM's drop rises by
about 1 mV for each um between its middle and the nearest M7 strap of its net, and that
the columns of lanes 6 and 7, 10 and 11, and 14 and 15 had no strap over them.

All figures of release 1.3 below are trial figures, measured again on the final build.
They come from three builds, named in each table:

* ``r13``, the first release 1.3 build (flow of commit 0c6c5ee) after the routed hold
  repair, taken through the final stage without the power recovery, which failed on it;
* ``f2``, the second release 1.3 build (08:18 UTC, with the scan stitch and spare cells of
  commit d1eaffa and the recovery passing);
* ``ab_m7old`` and ``ab_m7new``, release 1.3's netlist through global route with the old
  and the new M7 pitch.

The analysis scripts were mended as well:

* ``flow/drop_grid.tcl`` builds a scratch grid straight after reading the DEF and reads
  the constraints, parasitics and activity after it, because the grid generator clears
  the activity read before it.
* ``make drop_grid_trial`` rebuilds the layout's own grid with the M7 settings of the make
  call and a trial grid with ``DROP_M7_PITCH`` and ``DROP_M7_OFFSET``. It used to edit a
  literal pitch in ``flow/pdn.tcl``, which the script no longer holds.
* ``make drop_view_power`` fails where the case at the view's power drops more than
  sign-off's limit (``ir_drop_pct``, 2%) on either rail.
* ``make drop_straps`` lists the M7 straps of each net over each SRAM column from the
  final DEF and fails if a column lacks a pair.

Straps over the SRAM columns
----------------------------

``make drop_straps`` read the strap positions from the final DEFs. Every column of release
1.3 has a VDD and a VSS strap over it, within 0.35 um of its middle. In release 1.2 three
columns have none.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Column x (um)
     - 1.2 nearest VDD strap, from the middle
     - 1.3 VDD strap x (um)
     - 1.3 VSS strap x (um)
   * - 0, 1
     - 19.062 to 27.422
     - 2.52 um
     - 23.434
     - 23.050
   * - 2, 3
     - 46.548 to 54.908
     - 3.36 um
     - 50.890
     - 50.506
   * - 4, 5
     - 74.034 to 82.394
     - 1.55 um
     - 78.346
     - 77.962
   * - 6, 7
     - 101.520 to 109.880
     - 4.34 um, none over the column
     - 105.802
     - 105.418
   * - 8, 9
     - 128.952 to 137.312
     - 0.63 um
     - 133.258
     - 132.874
   * - 10, 11
     - 156.438 to 164.798
     - 5.25 um, none over the column
     - 160.714
     - 160.330
   * - 12, 13
     - 183.924 to 192.284
     - 0.34 um
     - 188.170
     - 187.786
   * - 14, 15
     - 211.410 to 219.770
     - 4.57 um, none over the column
     - 215.626
     - 215.242

The grid of the routed layout against release 1.2's, counted from the special nets of the
final DEFs:

.. list-table::
   :header-rows: 1

   * - Each net, VDD / VSS
     - Release 1.2
     - Release 1.3 trial
   * - M7 straps
     - 21 / 21 (2,285 um each)
     - 24 / 24 (2,612 um each)
   * - V6 cuts (M6 to M7)
     - 1,680 / 1,764
     - 1,920 / 2,016
   * - V5 cuts (M5 to M6)
     - 2,186 / 2,118
     - 2,020 / 2,082
   * - V1 to V4 cuts
     - unchanged
     - unchanged

The V5 counts differ because the SRAM rows of release 1.3 stand 2.16 um lower (y = 15.12
and 43.20 um against 17.28 and 45.36 um). The floorplan sizes the north and crossbar bands
from the netlist, and release 1.2's netlist, laid out afresh, gives them more room. The
SRAM grid's M5 straps then meet other M6 straps, and the 32 arrays of the macro grid's kind
(``VIA56_3_2_66_58``) that release 1.2 has on VDD are gone. The grid script is the same.

Drop
----

The drop at the SRAM view's power was analysed after the workload ran on each final
netlist (BENCH PASS, every pin annotated), with the routed grid, and again with the grid
rebuilt in the same session before the activity is read. Release 1.2 was analysed on its
own final layout with the same bench, which gives each SRAM 5.867 mW from its view, where
"Drop 2" had 5.973 mW on release 1.1 with the bench of that release. That accounts for its
15.75 mV against the 16.01 mV of "Drop 2", and release 1.1's layout gives 15.75 mV with this
bench as well.

.. list-table::
   :header-rows: 1

   * - Drop, worst point
     - Release 1.2
     - 1.3 trial ``r13``
     - 1.3 trial ``f2``
   * - Sign-off's ``ir``, VDD
     - 9.30 mV, 1.328%
     - 8.54 mV, 1.220%
     - 9.76 mV, 1.395%
   * - Sign-off's ``ir``, VSS
     - 9.18 mV, 1.311%
     - 8.28 mV, 1.183%
     - 9.08 mV, 1.297%
   * - SRAM view's power, VDD (``make drop_view_power``)
     - 15.75 mV, 2.251%
     - 11.49 mV, 1.642%
     - 11.49 mV, 1.642%
   * - SRAM view's power, VSS
     - 15.23 mV, 2.176%
     - 11.38 mV, 1.625%
     - 11.38 mV, 1.625%
   * - 1.5 mW per SRAM, VDD and VSS
     - 1.284%, 1.293%
     - 1.157%, 1.147%
     - 1.319%, 1.226%
   * - Design power in the analysis (each SRAM)
     - 150 mW (7.367 mW)
     - 150 mW (7.375 mW)
     - 152 mW (7.375 mW)
   * - Worst point at the view's power
     - SRAM of lane 11, both rails
     - SRAMs of lanes 15 (VDD) and 14 (VSS)
     - SRAMs of lanes 15 (VDD) and 14 (VSS)

Release 1.2's sign-off figures are those of "Sign-off 7". At 1.5 mW per SRAM the worst
points are logic cells, so that case follows the placement more than the grid. In release
1.2 they lie beside lane 7's SRAM. In ``r13`` they are tree buffers beside the SRAMs of lanes
5 (VDD) and 1 (VSS), and in ``f2`` a leaf buffer of the tree at (84.08, 52.11) um, 1.7 um
east of lane 5's SRAM, which gives the 1.395% on VDD. The same session on ``f2`` with the
old grid rebuilt reads that point 0.5 mV worse (9.73 against 9.23 mV at 1.5 mW per SRAM), so
the rise over release 1.2 comes from the placement around that buffer and not from the
straps.

Every SRAM now drops within 0.8 mV of the others at the view's power. The easternmost
column is the worst, because its pair is the last in the core.

.. list-table::
   :header-rows: 1

   * - Lanes (lower, upper)
     - 1.2 VDD, lower and upper (mV)
     - 1.3 VDD, lower and upper (mV)
   * - 0, 1
     - 11.69, 12.73
     - 10.72, 10.87
   * - 2, 3
     - 12.25, 13.39
     - 10.75, 10.93
   * - 4, 5
     - 10.88, 11.84
     - 10.77, 10.96
   * - 6, 7
     - 13.59, 15.02
     - 10.81, 11.01
   * - 8, 9
     - 9.72, 10.54
     - 10.80, 10.99
   * - 10, 11
     - 14.20, 15.75
     - 10.81, 11.01
   * - 12, 13
     - 10.45, 11.43
     - 10.82, 11.04
   * - 14, 15
     - 13.98, 15.51
     - 11.29, 11.49

.. figure:: grid_1_vdd_r12.png

   VDD drop at the SRAM view's power on release 1.2, 0 (blue) to 20 mV (red) in 1 um bins.
   Each SRAM is drawn at its one analysed point over its outline.

.. figure:: grid_1_vdd_r13.png

   The same on the release 1.3 trial ``r13``.

The grid rebuilt on ``r13`` before the activity was read (``make drop_grid_trial``) drops
11.49 mV on VDD and 11.38 mV on VSS, the routed grid's figures to the last digit, with the
design at the same 150 mW. The old grid rebuilt on the same placement drops 15.63 mV
(2.232%) on VDD and 15.32 mV (2.189%) on VSS, with lane 11's SRAM the worst again, so the
pitch alone takes 4.1 mV off VDD and 3.9 mV off VSS. On release 1.1's layout the same
session gave 15.75 and 15.23 mV for its rebuilt grid, as for its routed one, and 11.58 and
11.23 mV (1.654% and 1.604%) for the new pitch.

Routing resource and overflow
-----------------------------

The grid's cost in routing was measured on release 1.3's netlist. Two scratch builds ran
from the same synthesized netlist through global route, one with the old M7 pitch and one
with the new, with every other release 1.3 setting alike. The second equals the first
release 1.3 build through global route, figure for figure. The grid also moves the
placement, so the figures after the repairs differ by placement as much as by the grid.

.. list-table::
   :header-rows: 1

   * - At global route
     - Release 1.2 (release 1.1's layout)
     - 1.3 netlist, M7 at 10.8 um (``ab_m7old``)
     - 1.3 netlist, M7 at 9.152 um (``ab_m7new``)
   * - M7 routing resource
     - 416,289
     - 416,289
     - 411,873
   * - M6 routing resource
     - 386,177
     - 386,177
     - 386,842
   * - M6 and M7 usage, first routes
     - 58.6%, 36.9%
     - 60.3%, 37.2%
     - 60.8%, 36.8%
   * - Overflow of the first routes on M6 and M7 (tracks)
     - 641, 2
     - 678, 2
     - 533, 1
   * - Overflow of the first routes, all layers (tracks)
     - 787
     - 839
     - 661
   * - Edges over the adjusted capacity after the repairs
     - 774
     - 590
     - 1,040
   * - Of the congestion report's entries after the repairs, on vertical layers (M3, M5, M7)
     - 21 of 726
     - 11 of 561
     - 20 of 960
   * - Edges over the adjusted capacity (stage report)
     - 756
     - 808
     - 628
   * - Wire length
     - 907,572 um
     - 927,880 um
     - 934,009 um
   * - Setup at SS, core_pll and pclk
     - +6.3, -2.6 ps
     - -43.7, +41.3 ps
     - +39.2, +26.1 ps

The new straps take 1.06% of the M7 resource, as "Grid trace" found on release 1.1's
netlist. M7 stays at 37% usage, with no more than 2 tracks of overflow in any build. The
overflow sits on M4 and M6. The repairs on global routes took the new-grid build from 661
tracks to 1,040 edges and the old-grid build from 839 tracks to 590 edges. The added
overflow lies on horizontal layers, whose resource the grid does not change (20 vertical
entries of 960), so it is read as the repairs of that placement and not as the straps.
Every overflow is against the derated capacity with free tracks left, and the router
finished release 1.3 with no violation (below). The second build ``f2``, with the later
scan stitch, overflows by 805 tracks at the first routes (665 on M6, 2 on M7) and by 540
edges after the repairs, with M7 at 39.1% usage.

DRC, LVS and routing
--------------------

Sign-off's layout and deck checks ran on both routed release 1.3 layouts.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2 ("Sign-off 7")
     - 1.3 trial ``r13``
     - 1.3 trial ``f2``
   * - Router violations after detailed routing and the routed stages
     - 0
     - 0
     - 0
   * - Sign-off ``routing`` (rules, opens, shorts)
     - pass, 0 violations
     - pass, 0 violations
     - pass, 0 violations
   * - Sign-off ``drc``, markers outside the stock rules
     - pass, 0 (33,089 stock)
     - pass, 0 (30,859 stock)
     - pass, 0 (33,289 stock)
   * - V6 cuts in the 56 windows that the deck checked
     - not counted
     - 9,654, in every window
     - 12,416, in every window
   * - Sign-off ``lvs``
     - pass
     - pass, 0 opens of 76,547 nets, 0 shorts
     - pass, 0 opens of 77,408 nets, 0 shorts
   * - Sign-off ``grid``
     - pass
     - pass, both nets in one piece and fed
     - pass, both nets in one piece and fed

No marker of a V6 or M7 rule was found, in the stock rules either. The M6 to M7 arrays keep
the cut pitch of 0.34 by 0.08 um, so their spacing is that of release 1.2's arrays. The
same checks passed on the routed trial of "Grid trace" (release 1.1's netlist with the new
grid), with 10,897 V6 cuts in its 56 windows.

Supply pins
-----------

The M7 straps are the block's supply pins, so the new pitch changes every VDD and VSS pin
shape. Each shape still runs the core's height (y = 1.071 to 109.899 um) and is 0.288 um
wide on M7.

.. list-table::
   :header-rows: 1

   * - Supply pins
     - Release 1.2
     - Release 1.3
   * - Shapes of each net
     - 21
     - 24
   * - Pitch
     - 10.8 um
     - 9.152 um
   * - VDD centres (x, um)
     - 4.164 + 10.8 k, k = 0 to 20 (last 220.164)
     - 5.130 + 9.152 k, k = 0 to 23 (last 215.626)
   * - VSS centres (x, um)
     - 3.780 + 10.8 k (last 219.780)
     - 4.746 + 9.152 k (last 215.242)

Sign-off's frozen check does not judge them. With the ``[frozen]`` table of
``signoff/furling_lwc.toml`` (ports, pins, pin order and outline against release 1.2's
final DEF), ``signoff run --only frozen`` passed with 0 changes in each item on four DEFs
whose supply pins all moved: the release 1.3 floorplan, the routed ``r13`` and ``f2``
layouts and the routed trial of "Grid trace". The check leaves ports of supply use out,
and it has no item for VDD or VSS.

The LEF's comparison sees the change. Abstracts written in the open tools from release
1.2's final DEF and from ``r13``'s have the same size (221.94 by 110.97 um) and the same
2,347 signal pins, line for line. Outside the obstructions they differ only in the PIN VDD
and PIN VSS rectangles, 42 lines against 48. The views' own read-back counts the supply
pins (``supply 2``) and not their shapes, so it reads the same on both releases.

For integration's top grid, the block's supply shapes stand at the new places. A top that
crosses the block with horizontal M8 straps still meets every M7 pin, and only its M7 to
M8 vias move to the new x. A top that lines up its own straps or vias with the block's M7
at the old pitch must move them. The easternmost strap now ends 6.17 um from the die's
east edge, where it ended 1.63 um from it.

Review findings
---------------

The release 1.3 layout change review ("Furling-LWC design review", section "Release 1.3
layout change review") asked for the following, in this change's part.

.. list-table::
   :header-rows: 1

   * - Finding
     - Answer
   * - L1, supply pins under the new pitch
     - Every supply pin shape moves (section "Supply pins"). The frozen check has no item
       for VDD or VSS and passes on the 1.3 floorplan and routed DEFs. The LEF abstracts
       differ from release 1.2's in the supply rectangles alone. How the frozen table and
       the integration notes treat the supply pins is not decided here.
   * - L3, overflow, the grid's share
     - On the 1.3 netlist the new pitch takes M7's resource from 416,289 to 411,873, and
       M7 overflows by at most 2 tracks. The first routes overflow less with it (661
       against 839 tracks), and the rest of the overflow is horizontal.
   * - L6, M6 and M7 against clock routing
     - The straps leave M6's resource as it was and take 1.06% of M7's. M7 usage at
       global route is 36.8% against 37.2% with the old pitch on the same netlist.
   * - L12, the grid analysis and the switches
     - ``make drop_grid_trial`` runs again, with the M7 settings of the make call, and the
       rebuilt grid is built before the activity is read. On ``r13`` it gives the routed
       grid's drop to the last digit. ``make drop_view_power`` gives 2.251% and 2.176% on
       release 1.2's layout with the current bench, 1.642% and 1.625% on release 1.3.

Commands
--------

Every run used 3 threads, in a scratch clone of commit 0c6c5ee with the analysis changes
of this record. ``ab_m7old`` and ``ab_m7new`` started from the first release 1.3 build's
synthesized netlist and took 2 min 15 s and 2 min 23 s to global route. ``r13`` is that
build's database after the routed hold repair, copied with its stamps, so that make ran
only the final stage. ``build/f2`` holds copies of the second build's final DEF, SPEF,
netlist and GDS. Release 1.2's layout is the final database of the "Sign-off 7" build,
which ``make release_1_2`` rebuilds byte for byte.

.. code-block:: text

   make grt FLOW_WORK=build/ab_m7old FLOW_M7_PITCH=10.8 FLOW_M7_OFFSET=2.7 PNR_THREADS=3
   make grt FLOW_WORK=build/ab_m7new PNR_THREADS=3
   make final FLOW_WORK=build/r13 PNR_THREADS=3
   make -k drop_straps drop_view_power DROP_WORK=build/drop12 \
     DROP_LAYOUT=build/release_1_2/results/asap7/furling_lwc/eco
   make -k drop_view_power drop_grid_trial DROP_WORK=build/drop11 \
     DROP_LAYOUT=build/release_1_2/results/asap7/furling_lwc/base \
     FLOW_M7_PITCH=10.8 FLOW_M7_OFFSET=2.7 DROP_M7_PITCH=9.152 DROP_M7_OFFSET=3.666
   make drop_straps drop_view_power DROP_WORK=build/drop13 \
     DROP_LAYOUT=build/r13/results/asap7/furling_lwc/base
   make drop_grid_trial DROP_WORK=build/drop13 DROP_LAYOUT=build/r13/results/asap7/furling_lwc/base \
     DROP_M7_PITCH=10.8 DROP_M7_OFFSET=2.7
   make drop_straps drop_view_power DROP_WORK=build/drop_f2 DROP_LAYOUT=build/f2
   signoff run -j 3 build/so_r13/furling_lwc.toml --only ir,grid,drc,lvs,routing,frozen \
     --out build/so_r13/run
   signoff run -j 3 build/so_f2/furling_lwc.toml --only ir,grid,drc,lvs,routing,frozen \
     --out build/so_f2/run
   signoff run -j 1 build/so_fp13/furling_lwc.toml --only frozen --out build/so_fp13/frozen

On release 1.1's and release 1.2's layouts ``make drop_straps`` and ``make drop_view_power``
fail, as they must, after printing their figures, so those calls carry ``-k``. The old grid
at 1.5 mW per SRAM on ``f2`` came from the commands of ``make drop_grid_trial`` with the
case set to ``calibration fixed 1.5 FULL``. Each sign-off configuration is a copy of
``signoff/furling_lwc.toml`` with ``name``, the layout's DEF and GDS and the frozen start
(release 1.2's final DEF) filled in. The drop analysis took about 4 minutes a session, and
each sign-off run 17 to 19 minutes, of which DRC on 56 windows took the longest.

On the Sign-off 8 layout
------------------------

On the released layout (commit 2dafbb6, "Sign-off 8") ``make drop_straps`` found a VDD
and VSS pair over each of the 8 SRAM columns, ``make drop_view_power`` read 1.642% on
VDD and 1.625% on VSS at the view's power (11.50 and 11.38 mV), and sign-off read 1.36%
on VDD and 1.22% on VSS, with DRC, LVS and routing clean and no router violation.

Not checked
-----------

* Every release 1.3 figure comes from trial builds. ``r13`` lacks the power recovery, and
  the flow changed after ``f2`` was built, so the final build must be measured again.
* Sign-off's DRC checked 56 of the die's 276 windows. No other seed was run.
* Only the sign-off checks named above were run. Timing, power and the rest belong to the
  final build.
* The frozen check does not judge the supply pins, so nothing in sign-off holds them. The
  integration notes do not yet give the new supply pin places.
* The views were not rebuilt. The LEF comparison used abstracts written in the open tools
  from the two final DEFs, not the flow's views.
* The overflow that the repairs on global routes added in the new-grid build is read as
  the repairs of that placement, since it is horizontal. This was not proved by routing one
  placement on both grids.
* As in "Grid trace", each SRAM is one node in the analysis, its power rests on a
  typical-only view, and current density was not judged.
