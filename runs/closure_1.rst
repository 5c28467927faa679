Closure 1
=========

The RTL was changed until placed setup timing at the slow corner, with scan
flops, clock gates, 5% OCV and the setup uncertainty, fell within about 5% of
each period in FULL and HALF. Each change was synthesized and placed on its own
(``make synth`` and ``make place`` from a clean copy of the committed flow) and
run through the bench. Timing is with ideal clocks and placement parasitics,
before the clock tree and any setup repair.

The placed timing report of the committed flow stops at the FULL constraints
on the current netlist. The floorplan's tie repair names a tie cell
``u_clock_reset.u_rate_mux.enable1$_DFF_PN0__<n>``, so the case analysis on
``u_rate_mux.enable1*`` finds two output pins. The figures below were taken
with a copy of the FULL and HALF constraints whose ``get_cells`` on the rate
mux flops is filtered to flops. The constraints themselves are unchanged.

Paths and fixes
---------------

``bus_ready`` to the output register. The load enable of the 1,024 output
flops joined ``bus_ready`` with the output and skid state in three gates, and
mapping put that enable in the first of three gates ahead of each flop. The
skid count also took ``bus_ready`` through its adder. The output register and
the skid state now form their next values for ``bus_ready`` high and low from
registers alone, and ``bus_ready`` picks one in the last gate. The output
flops load in 32 groups of 32 bits, two per slot column, each with its own
load gate, so the port reaches them through a tree of 32 branches:

.. code-block:: text

   304.5 v bus_ready (in)
   328.2 v input1/Y (BUFx6f)
   395.1 v rebuffer3038/Y (BUFx6f)        3 buffers of the tree
   418.7 v _110293_/Y (AO21x1)            group load
   507.2 ^ rebuffer8234/Y (INVx2)         32 flops of the group
   538.5 ^ _111102_/Y (AO32x1)            last gate
           slack +66.5 ps

``bus_valid``. The valid flag was ANDed with the synchronized core reset, so
the reset tree to every core flop lay inside the 300 ps output budget
(synthesis put it 67 ps short once the tree was counted). ``bus_valid`` is now
the flag ANDed with the ``core_rst_n`` pin itself. It still falls at the
assertion, as "Furling-LWC interface", section "Clocks and resets" requires.
The flag is cleared at the first core edge of the reset and stays clear until
words flow again, long after the pin is released.

Deskew FIFO flags. ``readable1`` to ``readable3`` came from the unread count
and the marker distance, two 7-bit subtractions that mapping built as ripple
chains of full adders. The flags, ``unread``, ``at_marker``, ``at_switch`` and
the record release now compare the write pointer and the marker address for
equality with the read pointer and its next two values. Only the overflow flag
still subtracts.

Deskew control. The set of lanes that deskew waits for (``needed``) was the
AND of ``lane_active`` and the controller's ``awake_lanes``. That register sits
at north centre with a single-strength scan flop, and its wires reach every
lane, so every 16-lane tree of the marker, switch, restart and read-enable
logic started 200 to 300 ps late. ``needed`` is now a register beside
``lane_active``. It sees ``awake_lanes`` one cycle later. That bit changes
only for lanes outside the active set, within the three settle cycles after a
switch, or in the cycle before a restart, so no deskew decision changes.

Cells. Every flop of the library has only an inverted output, and synthesis
keeps the polarity of each register. The output register, the crossbar's slot
and assembly registers and the FIFO write word now store the complement, so the
inverted flop output gives the value with no inverter behind it. The first
version of the output register fix also kept its next value as a net, which
cost about 230 cells and is dropped. The counts by unit cannot show this
change, because with the units kept apart the inverters move to the unit
borders.

Results
-------

The before column is the committed RTL at the start of this work, placed with
the same flow. The placement of that netlist differs from the one in the run
record of the first placement, where the ``bus_ready`` path was at -21.4 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - FULL ``core_pll`` WNS / TNS
     - -52.2 / -170.2 ps
     - -46.5 / -327.2 ps
   * - FULL ``core_pll`` WNS without ``link_ctrl``
     - -2.4 ps
     - +28.9 ps
   * - FULL ``pclk`` WNS
     - +13.6 ps
     - +73.8 ps
   * - FULL outputs WNS
     - +84.3 ps
     - +100.3 ps
   * - HALF ``core_pll`` / ``core_div2`` WNS
     - +11.7 ps
     - +42.1 ps
   * - HALF ``pclk`` WNS
     - +244.1 ps
     - +228.2 ps
   * - ``bus_ready`` to the output register
     - +48.9 ps
     - +66.5 ps
   * - worst path in ``bus_out``
     - +29.4 ps (skid count to the output select)
     - +66.5 ps
   * - clocked path to ``bus_valid``
     - +126.1 ps (from the reset synchronizer)
     - +106.6 ps (from the valid flag)
   * - FIFO flags
     - -2.4 ps (``readable3``)
     - +29.9 ps (``overflow``)
   * - ``deskew_ctrl``
     - +11.3 ps (``read_enable``)
     - +28.9 ps
   * - cells at synthesis
     - 64,732
     - 62,953
   * - inverters at synthesis
     - 14,081
     - 10,252
   * - cells placed
     - 78,423
     - 76,140
   * - gcell edges over the derated capacity
     - 1,009
     - 1,357

The runs in between show how much a placement moves when an unrelated part of
the netlist changes. The ``link_ctrl`` estimator paths ranged from -59.5 ps to
+36.0 ps and the deskew control paths from -37.8 ps to +49.4 ps with no change
to those units. The worst path of each unit changed here stayed positive in
the last two runs. Congestion moved between 514 and 1,357 edges over the
derated capacity in the same runs, none over the physical capacity.

Open
----

The worst path of the block is in ``link_ctrl``, outside the files of this
work. In the last run it is the queue-depth estimator:

.. code-block:: text

   156.2 ^ u_link_ctrl.txq_sample[5]/QN (SDFHx1)   12.2 fF, slew 196 ps
   274.6 v _069167_/Y (INVx1)                      slew 145 ps
   545.9 v 4 x AO32x1                              shift by k
   635.1 v _081171_/SN (FAx1)
   669.5 v _101017_/Y (AO32x1)
           u_link_ctrl.txq_sum_bits[14]/D  slack -46.5 ps

The utilization estimator (``k_util`` to ``util_estimate``) fails the same way
in other runs, at -52.2 ps before these changes. Both shift the sample by a
``k`` that changes only at a commit, and the queue-depth and idle-gap
estimators update only at the 10 ns tick. Decoding ``k`` into a registered
one-hot shift select, and taking two cycles for the tick-rate updates, would
each remove several gate levels.

Not checked: hold, the clock tree and routing, and the equivalence of the
netlist with the RTL beyond the self-check of synthesis, which passed on every
run. The bench was run after each change. It passed 15 of 18 runs each time,
as before, and the three failures (``map``, ``reset_phase`` and ``upshift``)
gave the same errors as on the RTL at the start. On the committed tree that
also holds the ring node's reset fix, 17 of 18 runs pass and only ``upshift``
fails.

Estimator update
----------------

The estimator paths above were then shortened in ``link_ctrl``. Each ``k`` is
now held as a one-hot shift select, decoded at the commit and stored inverted,
so every shift is one AND-OR gate behind the flop output. The select has a
copy for each byte of the shifted word to keep the load on each flop low. In
the utilization update the sample bit falls on ``~e[16]`` of the shifted
estimate, with ones above it, so both terms form one operand and the
carry-save stage is gone. Its adder keeps the group generate and propagate of
a parallel prefix as nets, so the rounding carry, which comes last, enters at
the final level. The queue-depth and idle-gap updates keep their two stages.
The estimates were compared with those of the previous RTL in every cycle over
8 million random cycles with random ``k`` and commits, and no cycle differed.
The bench passes 18 of 18 runs.

Both netlists were placed with the same flow. The before run placed the
estimators well (+30.8 ps) where earlier runs had them at -46.5 and
-52.2 ps. A first version with the rounding carry at the adder input reached
only -40.0 ps on ``util_estimate``.

.. code-block:: text

    95.6 v u_link_ctrl.util_select_n[4]/QN (SDFHx1)
   231.1 v 3 gates                                 shift select
   454.4 v 7 gates                                 prefix and carry
   505.5 v _107595_/Y (AND2x2)
           u_link_ctrl.util_estimate[16]/D  slack +123.7 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - FULL ``core_pll`` WNS
     - +5.8 ps
     - +25.6 ps
   * - ``util_estimate``
     - +30.8 ps
     - +123.7 ps
   * - ``txq_sum_bits`` / ``idle_sum_bits``
     - +44.0 / +73.2 ps
     - +134.9 / +176.5 ps
   * - ``txq_estimate`` / ``idle_estimate``
     - +89.3 / +94.3 ps
     - +136.7 / +147.9 ps
   * - HALF ``core_pll`` / ``core_div2`` WNS
     - +58.0 ps
     - +91.4 ps
   * - cells placed
     - 71,769
     - 72,517

The worst FULL path of the after run is in ``deskew_ctrl`` (``needed``).
Hold, the clock tree and routing were not checked.
