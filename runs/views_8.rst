Views 8
=======

This record traces the timing models' hold optimism at ``sts_txq_depth[3]`` that "Views 7"
left open. The trace ran on release 1.3's final database from the complete build of commit
2dafbb6, whose final DEF is byte for byte that of "Sign-off 8" (``218bf34c...``), with the
views rebuilt into a folder of their own. They came out byte for byte the views that "Views 7"
delivered, all 15 files.

.. code-block:: text

   make views VIEWS=build/s6/W/views13 FLOW_WORK=build/s6/W/work13 PNR_THREADS=4 \
     VIEW_DATABASE=build/s6/W/rel13/furling_lwc.odb VIEW_GDS=build/s6/W/rel13/furling_lwc.gds
   make views_compare VIEWS=build/s6/W/ana/so_views FLOW_WORK=build/s6/W/work_so PNR_THREADS=4 \
     -o ... (the views' netlist, LEF and models, with Sign-off 8's SPEF of each corner)

Cause
-----

The error sits on the port net. Release 1.3's layout placed the 16 port buffers of
``sts_txq_depth`` 44 to 69 um from their pins, next to the link controller that they feed, so
each pin reaches its buffer through 0.6 to 2.1 kohm of wire with 7.7 to 13.4 fF on it. Release
1.2 had the same buffers 2.3 to 15.8 um from their pins. ``sts_txq_depth[3]`` has the
longest net, 69 um from the pin at x = 109.9 um to ``sts_txq_depth_3__port15243`` at x =
42.1 um, with 2.14 kohm and 11.1 fF.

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
ps on the port net stage and 3.89 ps in the port buffer, whose input edge is 11.7 ps slower.
Its clock is 0.80 ps early, 0.42 ps late on the ``core_pll`` net and 1.22 ps early in the tree,
where the router's timer gives the core test mux's output a 20.4 ps edge against the open
timer's 26.7 ps. The sum, 6.66 ps, is the 6.58 ps that "Views 7" read, less 0.08 ps of table
interpolation.

Across the 16 bits the optimism follows the port net's Elmore delay in the views' SPEF, at 0.50
ps for each ps of it plus 0.60 ps (correlation 0.996). Bits are listed from the shortest net; optimism is model
minus flat hold slack at HALF and SS.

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
156.3 pF in all against sign-off's 145.1 pF, 7.7% more, and 10.42 against 8.34 fF on
``sts_txq_depth[15]``'s port net. Worst differences over both models and the three corners, in
ps, model minus flat:

.. list-table::
   :header-rows: 1

   * - Group
     - Hold, optimistic
     - Setup, pessimistic
   * - ``bus_data`` slots
     - 13.90 (slot 12, HALF SS)
     - 16.28
   * - ``sts_*``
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

There ``sts_txq_depth[3]`` reads 5.82 ps (FULL SS) and 4.87 ps (HALF SS), since the views' SPEF
puts less resistance ahead of its port buffer than sign-off's. At the other bits the extra
capacitance of the views' SPEF adds to the port net's error.

Margin
------

A top that times the block from the models must take 10 ps of hold margin at the
``sts_txq_depth`` inputs at SS. That covers the 6.6 ps against the views' parasitics and the
9.6 ps against sign-off's. At TT and FF the figures are smaller (5.2 and 3.6 ps against the
views' parasitics, 7.0 and 5.1 ps against sign-off's). The other groups are within the 5 ps bound
against the views' parasitics alone. Against sign-off's parasitics they are not, as the table
above gives. "Furling-LWC integration" states both.

Not checked
-----------

The models were not rebuilt on sign-off's parasitics, and the views' SPEF was not compared
with sign-off's net by net beyond the port nets above. The clock tree's 1.2 ps between the two
timers at the core test mux was not traced further. Only the open timer read the views.
