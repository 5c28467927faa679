Views 8
=======

This record traces the timing models' hold optimism at ``sts_txq_depth[3]`` that "Views 7"
left open, and builds, reads back and compares release 1.4's views. The trace ran on release
1.3's final database from the complete build of commit 2dafbb6, whose final DEF is byte for
byte that of "Sign-off 8" (``218bf34c...``), with the views rebuilt into a folder of their own
by the flow of commit 29d7e0c. They came out byte for byte the 15 files that "Views 7"
delivered, and their read-back gave its figures exactly.

.. code-block:: text

   make views VIEWS=build/s6/W/views13 FLOW_WORK=build/s6/W/work13 PNR_THREADS=4 \
     VIEW_DATABASE=build/s6/W/rel13/furling_lwc.odb VIEW_GDS=build/s6/W/rel13/furling_lwc.gds
   make -k -o views_compare views_load views_load_fails ... (the same variables)
   make views_compare VIEWS=build/s6/W/ana/so_views FLOW_WORK=build/s6/W/work_so PNR_THREADS=4 \
     -o ... (the views' netlist, LEF and models, with Sign-off 8's SPEF of each corner)

Cause
-----

The error sits on the port net. Release 1.3's layout placed the 16 port buffers of
``sts_txq_depth`` 44 to 69 um from their pins, part of the way to the link controller's
sampling registers at the west edge, so each pin reaches its buffer through 0.6 to 2.1 kohm
of wire with 7.7 to 13.4 fF on it. Release 1.2 had the same buffers 2.3 to 15.8 um from their
pins, with the registers where they are now. ``sts_txq_depth[3]`` has the longest net, from
the pin at x = 109.9 um to ``sts_txq_depth_3__port15243`` at x = 42.1 um, with 2.14 kohm
and 11.1 fF.

A timing model can only cut this net at the pin. The top's driver then sees the net's whole
capacitance as the pin's, with no resistance between, and the model's check times the wire
from an ideal ramp at the pin, which slows the edge at the port buffer more than a real driver
does. Flat timing sees the driver and the RC tree together. Both effects make the data arrive
later in the model, so hold reads optimistic and setup pessimistic by nearly the same amount.
The net of the clock pin ``core_pll`` has the same kind of error, which works the other way and
is small.

The table takes the worst hold path of ``sts_txq_depth[3]`` apart at HALF and SS (falling data
into ``u_link_ctrl.txq_sample[3]``), in the comparison's own sessions. The flat side is
``flow/views_compare.tcl`` with a path report after it, read once with the views' SPEF and once
with Sign-off 8's. The model's hold value (232.73 ps from its table) was rebuilt in a session of
the router's timer on the model's constraints and the views' SPEF, with ideal ramps of 41.62 and
42.56 ps at the data and clock pins as the top's drivers give them, which reads 232.67 ps.
Delays are in ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Flat, views' SPEF
     - Flat, sign-off's SPEF
     - Model
   * - Top driver (BUFx4) into the port net
     - 25.33 (11.51 fF)
     - 24.46 (9.92 fF)
     - 18.99 (11.65 fF pin)
   * - Port net to the port buffer, and the slew there
     - 0.00, 57.3
     - 0.00, 62.6
     - 8.21, 69.0
   * - Port buffer (BUFx4)
     - 60.47
     - 62.22
     - 64.36
   * - Wire, hold buffer ``input1906`` (HB1xp67), wire
     - 27.67
     - 27.99
     - 27.76
   * - AO32 ``_098129_`` and the wire to D
     - 20.85
     - 20.62
     - 20.86
   * - Data, from the input delay to D
     - 134.31
     - 135.29
     - 140.17
   * - Clock, from the ``core_pll`` delay to the flop
     - 364.57
     - 363.90
     - 363.77
   * - Library hold
     - 8.96
     - 8.89
     - 8.96
   * - Hold slack
     - 91.04
     - 91.24
     - 97.62

Against the views' SPEF, the comparison's reference, the model's data is 5.86 ps late: 1.87
ps on the port net stage, 3.89 ps in the port buffer, whose input edge is 11.7 ps slower, and
0.10 ps after it. Its clock is 0.80 ps early, 0.42 ps late on the ``core_pll`` net and 1.22 ps
early in the tree, where the router's timer gives the core test mux's output a 20.4 ps edge
against the open timer's 26.7 ps. The sum, 6.66 ps, is within 0.08 ps of the 6.58 ps that
"Views 7" read, and 0.06 ps of that lies between the table and the rebuilt check.

Across the 16 bits the optimism follows the port net's Elmore delay in the views' SPEF, at 0.50
ps for each ps of it plus 0.60 ps (correlation 0.996). The table lists some of them by that
delay, with the optimism as model minus flat hold slack at HALF and SS.

.. list-table::
   :header-rows: 1

   * - Port
     - Pin to buffer (um)
     - Port net (kohm, fF)
     - Elmore (ps)
     - Optimism (ps)
   * - ``bus_ready``
     - 3.6
     - 0.18, 0.5
     - 0.04
     - 0.95
   * - ``sts_txq_depth[9]``
     - 44.9
     - 0.64, 8.7
     - 2.43
     - 1.88
   * - ``sts_txq_depth[0]``
     - 68.1
     - 0.90, 10.7
     - 4.06
     - 2.79
   * - ``sts_txq_depth[15]``
     - 46.6
     - 1.36, 10.1
     - 6.81
     - 3.79
   * - ``sts_txq_depth[7]``
     - 61.5
     - 1.50, 10.8
     - 8.26
     - 4.82
   * - ``sts_txq_depth[2]``
     - 62.8
     - 1.90, 11.4
     - 10.63
     - 5.96
   * - ``sts_txq_depth[3]``
     - 69.1
     - 2.14, 11.1
     - 11.68
     - 6.58

A run confirms the cause. With the resistance of ``sts_txq_depth[3]``'s port net cut to 1% in
the views' SS SPEF, and its capacitance kept, the HALF SS model was written again and compared
on the same SPEF. That port went from 6.58 to 0.75 ps optimistic in hold and from 5.37 ps
pessimistic to 0.77 ps optimistic in setup, and the other bits did not move
(``sts_txq_depth[2]`` stayed at 5.96 ps).

The top's driver changes the figure little. With BUFx2 in place of BUFx4 on every input,
``sts_txq_depth[3]`` read 6.10 ps at HALF and SS, and with BUFx12f 5.20 ps.

The views' scripts cannot remove the error, since a Liberty pin carries a capacitance and no
resistance. The fix is a layout with the port buffers at their pins, which the placement of a
metal-only ECO cannot give, so release 1.4 keeps the error.

Against sign-off's parasitics
-----------------------------

The comparison's bound is taken against flat timing with the views' own SPEF, which the
router extracts. Timed flat with Sign-off 8's SPEF of each corner instead, and with the mean
arrivals measured on it, the same models differ more, on every group. The views' SPEF carries
156.3 pF in all against sign-off's 145.1 pF, 7.7% more. Net by net it gives 14% more
capacitance at the median, and 3.5% to 43.6% more from the 5th to the 95th percentile of the
76,079 nets, with 10.42 against 8.34 fF on ``sts_txq_depth[15]``'s port net. Worst differences
over both models and the three corners, in ps, model minus flat:

.. list-table::
   :header-rows: 1

   * - Group
     - Hold, optimistic
     - Setup, pessimistic
   * - ``bus_data`` slots
     - 13.90 (slot 12, HALF SS)
     - 16.28
   * - ``sts_*`` outputs
     - 13.07 (``sts_width[0]``, HALF SS)
     - 15.17
   * - ``sts_txq_depth``
     - 9.64 (bit 15, FULL SS)
     - 10.79
   * - PIPE lanes
     - 9.98 (lane 9, FULL SS)
     - 10.43
   * - ring
     - 7.90
     - 10.38
   * - ``pipe_rate``
     - 6.04
     - 5.22
   * - ``bus_valid``, ``bus_ready``
     - 5.92
     - 5.94

There ``sts_txq_depth[3]`` reads 5.82 ps (FULL SS) and 4.87 ps (HALF SS). Sign-off's SPEF
puts most of that net's resistance next to the port buffer, which slows the flat edge there
(62.6 against 57.3 ps) and brings flat timing nearer the model. At the other bits the extra
capacitance of the views' SPEF adds to the port net's error.

Margin
------

A top that times the block from the models must take 10 ps of hold margin at the
``sts_txq_depth`` inputs at SS. That covers the 6.6 ps against the views' parasitics and the
9.6 ps against sign-off's. At TT and FF the figures are smaller (5.2 and 3.6 ps against the
views' parasitics, 7.0 and 5.1 ps against sign-off's). The other groups are within the 5 ps bound
against the views' parasitics alone. Against sign-off's parasitics they are not, as the table
above gives. "Furling-LWC integration" states both.

Release 1.4's views
-------------------

The views of release 1.4 were built from the final database and GDS that the metal-only stage
of commit 483b56c wrote (final DEF ``22a64e3b...``), read back in every mode and corner and
compared with release 1.3's views above. The model comparison ran in a command of its own,
since it fails, and the read-back ran with it taken as done, as in "Views 7". The GDS
comparison reads each file's top cell in KLayout.

.. code-block:: text

   make -k -o views_compare views views_lef_compare views_lef_compare_fails views_load_fails \
     views_load VIEWS=build/s6/W/r14/views FLOW_WORK=build/s6/W/r14/work PNR_THREADS=4 \
     VIEW_DATABASE=build/s6/W/r14/furling_lwc.odb VIEW_GDS=build/s6/W/r14/furling_lwc.gds \
     LEF_BEFORE_DATABASE=build/s6/W/rel13/furling_lwc.odb LEF_BEFORE_VIEWS=build/s6/W/views13 \
     LEF_COMPARE_SUPPLY=same
   make views_compare VIEWS=build/s6/W/r14/views FLOW_WORK=build/s6/W/r14/work PNR_THREADS=4 ...

``make views_release_1_4`` runs the same steps in that order. Pointed at the same database
and at folders of its own, it gave the same 15 files, read-back and comparison report, and
ended in the comparison's failure after 18.5 minutes.

Against release 1.3's views, the netlist, the three SPEF files, the six timing models and
the GDS differ, and the LEF and the three SDCs are the same files, byte for byte. The lines of
the LEF comparison and of the GDS comparison by layer and by via:

.. code-block:: text

   size: 221.94 BY 110.97 ; -> 221.94 BY 110.97 ;: same
   supply pin VDD: 25 -> 25 shape lines, same
   supply pin VSS: 25 -> 25 shape lines, same
   signal pins: 2347 in the old LEF, 2347 in the new, 0 differences
   obstructions unchanged: LVTN LVTP M1 M2 M3 M4 M5 M6 M7 RVTN RVTP SLVTN SLVTP
   gds cells 306 -> 306, top instances 1113869 -> 1113942
   gds M2 (20/0): 347145 -> 347165 shapes, 29 added, 9 removed
   gds M3 (30/0): 303765 -> 303804 shapes, 45 added, 6 removed
   gds M4 (40/0): 139629 -> 139649 shapes, 21 added, 1 removed
   gds VIA12: 9 added, 7 removed; VIA23: 39 added, 8 removed; VIA34: 41 added, 1 removed
   gds other layers unchanged

The LEF does not change at all. Its obstructions on M1 to M4, where the ECO's wires lie,
already cover 22,925 to 23,908 um2 of the 24,629 um2 die.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.4 against release 1.3
   * - Netlist
     - 74,487 cells and 2,347 ports as before; 18 lines differ, the two spares' pins, the
       register's D and the declarations of ``commit_retrains`` and ``restart_next``
   * - SPEF, each corner
     - 76,081 nets in place of 76,079; 1,154 nets change capacitance, ``_014135_`` most
       (1.29 to 10.83 fF), then ``_056525_`` (0.57 to 1.65 fF)
   * - Timing models
     - 8 to 10 output pins move by more than 0.05 ps, at most 1.45 ps (``sts_rate``, HALF
       SS), then ``sts_retrain`` 0.70 ps; no check and no pin capacitance moves
   * - SDC, each mode
     - the same

Each table of the new models was read at the points of the old one, so that a changed index
counts as no change.

Read back in every mode and corner, every session passed, and ``views_load_fails`` failed as
required on SHIFT at SS with the kit's library (13,168 registers without a rising edge). Worst
slack in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, release 1.3
     - Setup, release 1.4
     - Hold, release 1.3
     - Hold, release 1.4
   * - FULL, SS
     - +21.4
     - +21.3
     - +29.5
     - +29.5
   * - FULL, TT
     - +117.1
     - +117.1
     - +18.2
     - +18.2
   * - FULL, FF
     - +163.7
     - +163.7
     - +11.3
     - +11.3
   * - HALF, SS
     - +71.2
     - +70.1
     - +29.5
     - +29.5
   * - HALF, TT
     - +192.1
     - +192.1
     - +18.2
     - +18.2
   * - HALF, FF
     - +238.0
     - +238.0
     - +11.3
     - +11.3
   * - SHIFT, SS
     - +7,353.9
     - +7,353.9
     - +30.3
     - +30.3
   * - SHIFT, TT
     - +7,559.9
     - +7,559.9
     - +18.4
     - +18.4
   * - SHIFT, FF
     - +7,665.7
     - +7,665.7
     - +12.2
     - +12.2

Release 1.3's column is the read-back of its views rebuilt here, which gave "Views 7"'s
figures exactly. HALF's worst setup at SS ends at ``u_link_ctrl.awake_lanes[8]`` in both
releases and arrives 1.14 ps later in release 1.4.

The model comparison fails as on release 1.3, at ``sts_txq_depth[3]`` alone:

.. code-block:: text

   FAIL full_ss sts: hold 6.17 ps optimistic at sts_txq_depth[3], bound 5.0
   FAIL half_ss sts: hold 6.58 ps optimistic at sts_txq_depth[3], bound 5.0
   FAIL half_tt sts: hold 5.19 ps optimistic at sts_txq_depth[3], bound 5.0
   views compare: 3 failures

Every group's extremes are release 1.3's within 0.02 ps, and no port's slack on either side
moves by more than 1.5 ps (``sts_rate`` setup, FULL SS). The margin above holds for release
1.4.
Not checked
-----------

* The comparison of the timing models with flat timing still fails at ``sts_txq_depth`` on
  both releases. Its cause is the layout's, and no view was changed for it.
* The models were not rebuilt on sign-off's parasitics, and the views' SPEF was not compared
  with sign-off's net by net beyond the port nets above. Against sign-off's parasitics the
  models miss the bound on every group, which the comparison does not check.
* The 1.2 ps between the two timers in the core tree, at the test mux's output edge, was not
  traced further.
* Release 1.4's read-back was compared with release 1.3's, not with release 1.4's sign-off,
  which had not run. Only the open timer read the views.
