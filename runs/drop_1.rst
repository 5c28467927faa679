Drop 1
======

The static drop of the candidate layout of release 1.0.1 was analysed with each SRAM at the
power that its Liberty gives on the workload, beside the 1.5 mW per macro that the limits
count. At the view's power the drop is 2.59% on VDD and 2.50% on VSS, over the 2% limit on
both rails. The worst point on both is the SRAM of lane 11, and the three macro columns that
have no M7 strap of their own hold the five worst macros. At 1.5 mW per macro the same
analysis gives 1.43%, against 1.49% in "Sign-off 4".

Command
-------

.. code-block:: text

   make drop_view_power drop_grid_trial DROP_WORK=build/drop_c FLOW_WORK=build/flow_nc

The layout was the candidate's final DEF (``6_final.def`` with its ``6_final.spef``), which the
flow writes from ``6_final.odb``, because the open timer reads the layout as DEF. The workload
ran on the final netlist without delays in 26 s and passed (4,463 ns, 127.10 bytes per ns).
The drop analysis took 4 minutes for both cases in one session, on 4 threads with the machine
otherwise loaded, in 2.1 GB. Each grid of the trial took about 5 minutes. The picture below was
drawn afterwards, by the command that the target now ends with.

Method
------

The simulator writes the activity of every net and none of the cells' pins, so
``flow/drop_activity.py`` gives each pin the record of its net, which holds in a run without
delays. The timer then annotated 245,866 pins from the workload. The other 82,836 take their
activity from the clocks or from propagation, and were not broken down further. Power is at
TT in the FULL constraints, with the layout's parasitics. The supply is 0.7 V.

The macro's own power is what its Liberty gives on that activity, 6.865 mW for each of the 16.
The case ``view`` adds the configuration's 1.5 mW to it, as the power check counts it (8.365 mW
each, 133.8 mW in all). The case ``calibration`` puts 1.5 mW in its place.

Sources are the block's supply pins, the full-height M7 straps, as sign-off feeds a block. The
analysis took them from the pins whatever source type it was given: a trial with bumps in place
of the full top layer gave the same 18.13 mV on VDD. Resistances are the platform's for M1 to M7
and their vias. M8 and M9 got 0.01 ohm per square only because the analysis stops without it,
and the grid does not reach them.

The power agrees with "Sign-off 4" within 1%:

.. list-table::
   :header-rows: 1

   * - Part
     - This analysis (mW)
     - "Sign-off 4" (mW)
   * - Sequential cells
     - 29.2
     - 29.0
   * - Combinational cells
     - 19.9
     - 20.4
   * - Clock tree
     - 17.4
     - 16.5
   * - SRAM macros from their Liberty
     - 109.8
     - 110.7
   * - SRAM macros, configuration's addition
     - 24.0
     - 24.0
   * - Total
     - 200.3
     - 200.7

Results
-------

.. list-table::
   :header-rows: 1

   * - Case
     - Each SRAM
     - VDD worst
     - VSS worst
     - Where (both rails)
   * - ``view``
     - 8.365 mW
     - 18.13 mV, 2.59%
     - 17.53 mV, 2.50%
     - SRAM of lane 11, x 156.44 to 164.80 um, y 45.36 to 73.36 um
   * - ``calibration``
     - 1.5 mW
     - 9.97 mV, 1.43%
     - 9.65 mV, 1.38%
     - SRAM of lane 11
   * - "Sign-off 4" (release 1.0 layout)
     - 1.5 mW
     - 10.4 mV, 1.49%
     -
     -

The calibration lies 0.06 points under sign-off's figure. That is near enough to read the
``view`` case as sign-off would see it, and it also shows that sign-off's drop counted 1.5 mW
per macro and not the macro's own power as well. Note that the layouts differ by the clock tree
change of release 1.0.1, so part of the gap can be the layout's.

In the ``view`` case the worst SRAMs on VDD are those of lanes 11 (18.13 mV), 15 (17.85), 7
(17.29), 10 (16.35) and 14 (16.09). The best is lane 12, at 12.03 mV. The worst logic cell drops
7.1 mV on VDD and 7.3 mV on VSS, so the logic alone stays near 1%.

.. figure:: drop_1_vdd.png

   VDD drop in the ``view`` case, 0 (blue) to 20 mV (red), in 1 um bins. Each SRAM is drawn at
   its one analysed point over its whole outline, and the top row is lanes 1 to 15 (odd).

Cause
-----

The M7 straps stand at a pitch of 10.8 um, and the SRAM columns at 27.49 um, so a column of
8.36 um can fall between two straps of a net. The VDD straps lie at x = 4.164 + 10.8k um. The
columns of lanes 6 and 7 (x 101.52 to 109.88), 10 and 11 (156.44 to 164.80) and 14 and 15
(211.41 to 219.77) have no VDD strap over them, and their current reaches M7 sideways through
M6. These three columns hold the five worst macros. The top row is worse than the bottom row in
every column.

Grid change
-----------

Halving the M7 pitch to 5.4 um over the whole core puts at least one strap pair over every
column, since a pair is 0.672 um wide and a column 8.36 um. The project's grid was not changed.
``make drop_grid_trial`` rebuilt the grid in a scratch session twice, once from ``flow/pdn.tcl``
unchanged and once with only the M7 pitch at 5.4 um, and analysed the ``view`` case on each.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD worst
     - VSS worst
   * - Routed layout, M7 at 10.8 um
     - 18.13 mV, 2.59%
     - 17.53 mV, 2.50%
   * - Rebuilt in the open tools, M7 at 10.8 um
     - 7.86 mV, 1.12%
     - 7.60 mV, 1.09%
   * - Rebuilt in the open tools, M7 at 5.4 um
     - 5.21 mV, 0.74%
     - 4.94 mV, 0.71%

The rebuilt grid is not the routed one. With the same ``flow/pdn.tcl`` it drops 7.86 mV where
the layout's grid drops 18.13, so the grid generator of the open tools connects the layers more
densely than the layout flow did. The cause was not found. The routed grid holds 32 M5 to M6
vias of the macro grid's kind (``VIA56_3_2_66_58``), two for each SRAM, beside 2,056 of the core
grid's, which suggests that the macro straps reach M6 in few places, but this was not checked.
The trial is therefore read as a ratio. The 5.4 um pitch takes the rebuilt grid's worst drop to
0.66 of its value on VDD and 0.65 on VSS, and the worst macro moves to lane 13, with every SRAM
within 0.2 mV of it. Applied to the routed grid, this gives an estimate of about 12.0 mV (1.72%)
on VDD and 11.4 mV (1.63%) on VSS, within the limit, but with little margin and only as good as
the ratio. If the routed grid's extra resistance lies between the macro straps and M6, the
pitch alone will do less, and a full layout run with the new pitch must confirm it.

Room. The straps now take about 7% of the M7 tracks (a pair and its spacing cover about 11.5
tracks of 0.064 um in every 10.8 um), and signals use about 57,200 um of M7, about 15% of its
track length. Halving the pitch takes the straps to about 14%, which leaves M7 about 70% free.
The outline has room for it. Only the three columns without a strap need the extra pair, which
would cost about a third of that.

Not checked
-----------

* The trial grid was rebuilt in the open tools, not in the layout flow, and was not routed, so
  its figure is an estimate by ratio. Why the rebuilt grid drops less than the routed one is open.
* The macro's power sits at one point of its outline in the analysis, so the drop across an SRAM
  is not resolved. The SRAM view is typical only, and the 8.365 mW rests on it.
* The activity comes from a run without delays, so glitches are not counted, as in sign-off.
* Current density was not judged. ASAP7 gives no limits for it.
