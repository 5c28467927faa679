Views 3
=======

The hand-off views of the 1.0.1 candidate layout, whose clock tree keeps the
test muxes whole, were built from a copy of that layout and read back with
``make views_load``. Since commit c8b7de9 the read-back first compares each
timing model with flat timing of the layout netlist. Make was told not to
rebuild the layout, and the views went to a folder of their own.

.. code-block:: text

   make views_load FLOW_WORK=build/views_a_flow VIEWS=build/views_a PNR_THREADS=4 \
     -o build/views_a_flow/results/asap7/furling_lwc/base/6_final.odb \
     -o build/views_a_flow/results/asap7/furling_lwc/base/5_route.odb \
     -o build/views_a_flow/final/furling_lwc.gds

The command rebuilt the 14 views written from the database, since the view
rules had changed, then ran the comparison and the read-back. It took 10 min 3 s
on 4 threads and ended with exit 0. The comparison took about 6.5 minutes of
it: each of the six flat sessions about a minute, each model session a few
seconds.

Comparison
----------

Each model was timed in a wrapper whose ports are wired straight to it, and the
layout netlist with the SPEF of the model's corner, in sessions of one corner.
Both sides took the same top constraints: the functional clocks at the ports,
propagated, a ``BUFx4_ASAP7_75t_R`` driver on every input, 4 fF on every
output, the Port timing budgets against the mean clock arrival measured on the
flat side, the reset, scan and crossing bounds, and 5% derates. The worst setup
and hold slack through each port were compared, and the table was written to
build/views_a/furling_lwc_model_check.txt. A few of its lines:

.. code-block:: text

   full_ss: slack difference, model minus flat (ps); positive is optimistic
   group                  ports  setup hi setup lo   hold hi  hold lo  worst port
   bus_valid, bus_ready       2      0.60     0.50      1.02    -7.45  bus_ready hold
   pipe lane 09              72      2.76    -0.19      3.11    -0.34  pipe_rx_data[577] hold
   scan                      96    -57.54  -279.03         -        -  scan_out[17] setup
   views compare: passed

The tables below give, per model and port group, the largest and the smallest
difference of any port, model minus flat. A positive figure is optimistic. The
resets and scan ports have no hold check in FULL and HALF.

.. list-table:: FULL at SS, model minus flat (ps)
   :header-rows: 1

   * - Port group
     - Setup, largest
     - Setup, smallest
     - Hold, largest
     - Hold, smallest
   * - PIPE, worst of 16 lanes
     - 2.9
     - -0.2
     - 3.1
     - -0.3
   * - ``pipe_rate``
     - 2.8
     - 2.8
     - -0.3
     - -0.3
   * - ``bus_data``, worst of 16 slots
     - 0.9
     - 0.0
     - 1.1
     - 0.7
   * - ``bus_valid``, ``bus_ready``
     - 0.6
     - 0.5
     - 1.0
     - -7.5
   * - ``sts_*``
     - 1.1
     - -1.7
     - 1.1
     - 0.0
   * - ring
     - 0.8
     - -4.3
     - 1.0
     - 0.0
   * - resets
     - -66.9
     - -170.6
     - none
     - none
   * - scan
     - -57.5
     - -279.0
     - none
     - none

.. list-table:: FULL at TT, model minus flat (ps)
   :header-rows: 1

   * - Port group
     - Setup, largest
     - Setup, smallest
     - Hold, largest
     - Hold, smallest
   * - PIPE, worst of 16 lanes
     - 1.4
     - -0.2
     - 1.6
     - -0.2
   * - ``pipe_rate``
     - 1.3
     - 1.3
     - -0.2
     - -0.2
   * - ``bus_data``, worst of 16 slots
     - -0.1
     - -0.8
     - 1.0
     - 0.7
   * - ``bus_valid``, ``bus_ready``
     - 0.5
     - -0.3
     - 0.9
     - -4.9
   * - ``sts_*``
     - 1.0
     - -1.3
     - 1.0
     - -0.6
   * - ring
     - 0.3
     - -1.7
     - 0.3
     - 0.1
   * - resets
     - -0.1
     - -137.5
     - none
     - none
   * - scan
     - -46.8
     - -224.7
     - none
     - none

.. list-table:: FULL at FF, model minus flat (ps)
   :header-rows: 1

   * - Port group
     - Setup, largest
     - Setup, smallest
     - Hold, largest
     - Hold, smallest
   * - PIPE, worst of 16 lanes
     - 1.3
     - -0.1
     - 1.5
     - -0.1
   * - ``pipe_rate``
     - 1.3
     - 1.3
     - -0.1
     - -0.1
   * - ``bus_data``, worst of 16 slots
     - -0.5
     - -1.0
     - 1.2
     - 0.9
   * - ``bus_valid``, ``bus_ready``
     - 1.0
     - -0.7
     - 1.0
     - -3.8
   * - ``sts_*``
     - 1.0
     - -1.6
     - 1.1
     - -0.6
   * - ring
     - 0.2
     - -2.5
     - 0.2
     - 0.1
   * - resets
     - -0.0
     - -121.2
     - none
     - none
   * - scan
     - -42.2
     - -195.7
     - none
     - none

.. list-table:: HALF at SS, model minus flat (ps)
   :header-rows: 1

   * - Port group
     - Setup, largest
     - Setup, smallest
     - Hold, largest
     - Hold, smallest
   * - PIPE, worst of 16 lanes
     - 2.9
     - -0.2
     - 3.1
     - -0.3
   * - ``pipe_rate``
     - 2.8
     - 2.8
     - -0.3
     - -0.3
   * - ``bus_data``, worst of 16 slots
     - 1.3
     - 0.0
     - 0.7
     - 0.2
   * - ``bus_valid``, ``bus_ready``
     - 0.8
     - 0.2
     - 0.6
     - -7.0
   * - ``sts_*``
     - 1.9
     - -1.7
     - 1.2
     - 0.2
   * - ring
     - 0.8
     - -4.3
     - 1.0
     - 0.0
   * - resets
     - -137.4
     - -285.7
     - none
     - none
   * - scan
     - -75.0
     - -334.4
     - none
     - none

.. list-table:: HALF at TT, model minus flat (ps)
   :header-rows: 1

   * - Port group
     - Setup, largest
     - Setup, smallest
     - Hold, largest
     - Hold, smallest
   * - PIPE, worst of 16 lanes
     - 1.4
     - -0.2
     - 1.6
     - -0.2
   * - ``pipe_rate``
     - 1.3
     - 1.3
     - -0.2
     - -0.2
   * - ``bus_data``, worst of 16 slots
     - 0.2
     - -0.6
     - 0.8
     - 0.3
   * - ``bus_valid``, ``bus_ready``
     - 0.2
     - -0.1
     - 0.7
     - -4.5
   * - ``sts_*``
     - 0.7
     - -1.4
     - 0.8
     - -0.3
   * - ring
     - 0.3
     - -1.7
     - 0.3
     - 0.1
   * - resets
     - -91.7
     - -212.8
     - none
     - none
   * - scan
     - -52.1
     - -248.8
     - none
     - none

.. list-table:: HALF at FF, model minus flat (ps)
   :header-rows: 1

   * - Port group
     - Setup, largest
     - Setup, smallest
     - Hold, largest
     - Hold, smallest
   * - PIPE, worst of 16 lanes
     - 1.3
     - -0.1
     - 1.5
     - -0.1
   * - ``pipe_rate``
     - 1.3
     - 1.3
     - -0.1
     - -0.1
   * - ``bus_data``, worst of 16 slots
     - -0.2
     - -0.8
     - 0.9
     - 0.5
   * - ``bus_valid``, ``bus_ready``
     - 0.7
     - -0.4
     - 0.7
     - -3.5
   * - ``sts_*``
     - 0.7
     - -1.6
     - 0.9
     - -0.3
   * - ring
     - 0.2
     - -2.5
     - 0.2
     - 0.1
   * - resets
     - -70.6
     - -138.0
     - none
     - none
   * - scan
     - -43.0
     - -205.3
     - none
     - none

Every clocked group agreed within 3.1 ps on the optimistic side and 7.5 ps on
the pessimistic side. The largest optimism was on PIPE inputs in hold at SS
(``pipe_rx_data[577]``, 3.1 ps), and the largest pessimism on ``bus_ready`` in
hold at SS (7.5 ps). The resets and scan ports were never optimistic, and up to
334 ps pessimistic, for the reason given below.

Bound
-----

The bound was set at 5 ps of optimism on every group and 10 ps of pessimism on
the clocked groups, the figures above with about 2 ps added and rounded up. The
comparison fails above it, and also for a missing model or log, a port on one
side only, a port group without a setup or hold path, a line that it cannot
parse and an error in a timer log. A session that stops on an error or on any
warning while it is constrained fails the make step itself.

Two findings shaped the top constraints. First, the models' clock-to-output
arcs are written without the block's derates, while their checks include them.
In a first session that exempted the model from the top's derates, the outputs
read 20 to 45 ps optimistic in both setup and hold at SS (``bus_data`` 20.7 to
24.6 ps, ``ring_out_valid`` 44.2 ps), and with the derates on the model they
agreed within 1 ps. Second, the models fold each clock's insertion into their
checks and arcs, where ``-ignore_clock_latency`` cannot take it out. With the
block's bounds as they stand, ``scan_in`` read up to 249 ps optimistic,
``pclk_rst_n`` 239 ps and ``ring_rst_n`` 135 ps, and ``scan_out`` about 280 ps
pessimistic at SS in FULL. On the model side each bound that ends at a model
input is therefore cut by the largest clock arrival at the block's registers
(306.1 ps in FULL at SS), and the ``scan_out`` bound is raised by the smallest
(18.8 ps). Both are in "Furling-LWC integration", section "Hand-off views".

Failing case
------------

``make views_compare_fails`` (same options) times the FULL SS model in the FF
session, with tests/cases/model_of_wrong_corner.tcl naming the wrong library.
It took 7 s, since the flat FF side was current, and the inner comparison ended
with 142 FAIL lines, as required:

.. code-block:: text

   FAIL full_ff bus_data slot 00: setup -181.89 ps pessimistic at bus_data[775], bound 10.0
   FAIL full_ff bus_data slot 00: hold 178.70 ps optimistic at bus_data[5], bound 5.0
   FAIL full_ff bus_valid, bus_ready: setup -34.96 ps pessimistic at bus_ready, bound 10.0
   views compare: 142 failures, report in build/views_a_flow/cases/views_compare/report.txt

A missing model file, a line with a word in place of a slack, a model file
without the ``pipe_rx_valid`` ports and a missing log were each fed to the
report step by hand, and each gave its FAIL line and exit 1.

SHIFT hold
----------

"Views 2" found the worst SHIFT hold at SS to be 23.6 ps on the views and
15.8 ps in "Sign-off 4". It was traced on the release 1.0 views (build/views)
in two sessions with SS alone and the same netlist and SPEF: one read the
views' SHIFT SDC, the other sourced the committed SHIFT SDC as sign-off does,
with the tree built and the clocks propagated. Both end the worst path at the
same flop, and its capture clock path, derates and SPEF are the same. Only the
launch differs. The path starts at ``scan_in[28]`` with its 0 ps hold budget
counted from a ``-reference_pin`` register:

.. list-table::
   :header-rows: 1

   * - SDC
     - Reference register
     - Its clock arrival (ps)
     - Data arrival (ps)
     - Hold slack (ps)
   * - views' SHIFT SDC
     - ``g_lane[9].u_fifo.record_rgray[2]``
     - 362.16
     - 444.48
     - 23.56
   * - committed SHIFT SDC at SS
     - ``u_bus_out.g_slot[13].g_half[1].held_n[27]``
     - 346.07
     - 428.38
     - 7.47

The endpoint is ``u_link_ctrl.logical_of_lane[44]`` (SI), required at
420.91 ps in both. The cause is the choice of reference register. The views'
SDC is written in a session with SS, TT and FF loaded, so ``at_mean_arrival``
names the register nearest the mean at all three corners at once, while
sign-off reads the committed SDC at each corner alone and names the register
nearest that corner's mean. On the 1.0.1 layout the same holds: for
``scan_in[28]`` the views' SDC names ``u_link_ctrl.pending_map[52]`` at every
corner, while a sign-off run of this layout (its final DEF byte for byte that of
the copy here) named ``u_link_ctrl.restart`` at SS and
``u_lane_xbar.g_slot[15].slot_select[0]`` at TT and FF. FULL and HALF use the
same mechanism, but the reference choice only moves the slack of port paths.

The committed SDC read with the platform's parasitics gives 7.5 ps, not
sign-off's 15.8 ps. Sign-off extracts its own parasitics, so its mean and its
reference register can differ again. Sign-off's own paths of release 1.0 were
not read (its slack run was not made), so that remainder is not traced.

Read-back
---------

The read-back passed as in "Views 2": 77,658 cells and 2,347 ports, the LEF at
221.94 x 110.97 um, and each mode SDC read with no warning. Worst slack on the
views, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - FULL
     - 22.7
     - 168.5
     - 25.8
     - 10.4
   * - HALF
     - 45.7
     - 247.8
     - 25.8
     - 10.4
   * - SHIFT
     - 7,530.7
     - 7,765.3
     - 29.9
     - 11.3

Open points
-----------

* The top constraints of the comparison are written out in
  flow/views_compare.tcl, apart from the mode SDCs. Periods, budgets,
  uncertainty and bounds changed there must be changed in both.
* The bounds that ignore clock latency are corrected by the largest and
  smallest arrival over all clocks, which is safe but leaves the reset and scan
  ports up to 334 ps pessimistic on the models.
* The 3.1 ps of hold optimism on PIPE inputs at SS lies within the bound. Its
  cause, perhaps the early tap of the PIPE input registers, was not traced.
* SHIFT has no model, so test timing at a top is not covered by the comparison.
* The hand-off SDCs still name one reference register for all corners. Writing
  one SDC for each corner would remove the SHIFT hold gap, and was not done.
