Scan enable 1
=============

In the 625 ps builds of "Speed trial 1" only 8,787 of the 15,566 SE pins hung from the scan
enable tree. The tree stage now builds a single tree for every load of ``scan_en``, rooted at the
port buffer's output, behind the switch ``FLOW_SCAN_ENABLE_WHOLE``. With the switch at 0 or unset
the tree stage is release 1.6's. A check reads any database or DEF of the layout, and a report
gives the enable's arrival at its pins in SHIFT.

Cause
-----

The scan swap after the floorplan connects the SE pin of every scan flop (15,162) to the port net
``scan_en``, beside the SE pins of the 404 clock gates of the netlist. The two gates of the rate
mux take a tied-off SE and are no load. Global placement's repair then buffers this net of 15,566
loads again, and which of its cells are left on the port net changes from build to build. The
port buffer step after global placement takes a buffer that is already on the port net as the
port buffer, but leaves the other cells of the port net where they are. The tree stage gathered
its loads behind the port buffer's output alone, and its input port section then put one more
buffer ahead of everything, because the port net still drove other cells.

.. list-table::
   :header-rows: 1

   * - Build
     - Port net after placement
     - Port buffer
     - Loads on the tree
   * - Release 1.6 (``build/flow``, 666.67 ps)
     - an inverter and one SE pin
     - added by the port buffer step ahead of both
     - 15,566
   * - "Speed trial 1", build C
     - two buffers and two SE pins
     - ``rebuffer2748``, one of the two
     - 8,787
   * - This record, switch at 0
     - an inverter and two buffers
     - ``rebuffer3193``, one of the two
     - 31

Release 1.6's signed-off layout is whole, and so is release 1.5's. The fault lies in the flow and
shows only where placement leaves a buffer beside other cells on the port net.

Fix
---

Two ways were weighed. Placement repair could be kept off the port net from the start, which
needs the net dont_touch before global placement. That leaves a net of 15,566 pins unbuffered
through timing-driven placement and its repair, changes the placement stage, and still depends on
the port buffer step choosing the right cell. The tree stage can instead gather its loads from the
port net itself. That was chosen, because it holds whatever the earlier stages leave on the net.

With the switch at 1 the tree stage walks from the port net through every buffer, delay cell and
inverter pair on it except the port buffer, removes them, and hangs every load from the new tree.
It then stops with an error unless the port buffer is the only cell on the port net, and marks the
net from the port buffer to the root dont_touch, since a repair buffer there would take the tree
off the port buffer again. The tree is built as in release 1.6, four levels by location (649
BUFx4, 55 BUFx8, 5 BUFx12f and one BUFx16f). The tree stage's port net rule now keeps
``scan_en``'s port net too (2,343 port nets, against 2,342 in build C and the Split build).

Builds
------

Each build used the 625 ps netlist of "Speed trial 1" (``build/speed_1/netlist/furling_lwc.v``),
copied into its folder, 4 threads, and the global route as the last stage. The build with the
switch at 0 and the trial build took the placement of another build and ran the tree stage and
the global route on it, so that each pair differs in the tree stage alone.

.. list-table::
   :header-rows: 1

   * - Build
     - Folder
     - Placement
     - Constraints
     - Switch
   * - Whole
     - ``build/scan_1``
     - its own
     - committed (625 ps, release 1.7)
     - 1
   * - Split
     - ``build/scan_1/off``
     - Whole's
     - committed
     - 0
   * - Trial
     - ``build/scan_1/trial_c``
     - build C's
     - "Speed trial 1" copies
     - 1
   * - C
     - ``build/speed_1``
     - its own
     - "Speed trial 1" copies
     - release 1.6's scripts

.. code-block:: text

   make FLOW_WORK=build/scan_1 FLOW_NETLIST=build/scan_1/netlist/furling_lwc.v PNR_THREADS=4 \
     FLOW_SCAN_ENABLE_WHOLE=1 grt
   make FLOW_WORK=build/scan_1/off FLOW_NETLIST=build/scan_1/off/netlist/furling_lwc.v PNR_THREADS=4 \
     FLOW_SCAN_ENABLE_WHOLE=0 FLOW_CLOSURE=0 FLOW_SPREAD_FIX=0 \
     -o build/scan_1/off/results/asap7/furling_lwc/base/3_place.odb grt
   make FLOW_WORK=build/scan_1/trial_c FLOW_NETLIST=build/scan_1/trial_c/netlist/furling_lwc.v \
     FLOW_CONSTRAINTS=build/speed_1/constraints PNR_THREADS=4 FLOW_SCAN_ENABLE_WHOLE=1 \
     -o build/scan_1/trial_c/results/asap7/furling_lwc/base/3_place.odb grt
   make check_scan_enable SCAN_ENABLE_LAYOUT=build/scan_1/results/asap7/furling_lwc/base/5_1_grt.odb
   make scan_enable_arrival FLOW_WORK=build/scan_1

The Whole build took 4 minutes from the netlist to the global route. Its tree stage and the
Trial's read ``cts: scan enable tree of 4 levels for 15566 pins, 865 buffers replaced`` and
``862 buffers replaced``. The Split build read ``for 31 pins, 0 buffers replaced``. A first run
of the Split build took up another switch that was on in the working tree at the time, and was
run again with it off. Only the second run is reported.

The check
---------

``make check_scan_enable`` reads ``SCAN_ENABLE_LAYOUT`` (a database, or a DEF with the platform's
LEFs, the final DEF by default). It walks from ``scan_en`` through every buffer, delay cell and
inverter and requires the following:

- The port net holds exactly one cell, a buffer.
- Every load reaches the port through that buffer and the tree's own buffers
  (``scan_en_buffer_*``) alone, from a single root.
- No load takes the inverted enable.
- Every SE pin of the design that is not tied off is a load, and every load is an SE pin.

It prints the loads on and off the tree, the first cell of each branch off it and the tree's
depth, and exits 1 on any failure.

.. list-table::
   :header-rows: 1

   * - Layout
     - Loads on the tree
     - Off it
     - Depth
     - Result
   * - Whole, global route
     - 15,566
     - 0
     - 4
     - PASS
   * - Trial, global route
     - 15,566
     - 0
     - 4
     - PASS
   * - Release 1.6, final DEF (``13c06dc9``)
     - 15,566
     - 0
     - 4
     - PASS
   * - Release 1.5, final database
     - 15,506
     - 0
     - 4
     - PASS
   * - Split, global route
     - 31
     - 15,535 (15,503 behind ``rebuffer2318``, 32 behind ``rebuffer3191``)
     - 4
     - FAIL
   * - Build C, global route (``check_scan_enable_fails_trial``)
     - 8,787
     - 6,779 (6,777 behind ``rebuffer2325``, 2 on the inserted buffer's output)
     - 4
     - FAIL
   * - Release 1.6's final DEF split (``check_scan_enable_fails``)
     - 15,541
     - 25 (24 behind ``case_split``, one on the port net)
     - 4
     - FAIL

The case of ``check_scan_enable_fails`` is derived at run time by
``tests/cases/scan_enable_split.tcl``. It puts a second buffer on the port net with the 24 loads
of the first leaf and moves one load of the second leaf onto the port net, as placement left it in
the 625 ps builds. The target requires the check to fail on the port net's three cells and on the
25 loads off the tree. On build C the check reads:

.. code-block:: text

   scan enable: 15566 loads from the port (15162 SDFH/SE, 404 ICG/SE), 8787 on the tree, 6779 off it
   scan enable: 8787 loads reach the tree through scan_en_port12640 (BUFx4_ASAP7_75t_R) > rebuffer2748 (BUFx4_ASAP7_75t_R)
   scan enable: 6777 loads off the tree behind rebuffer2325 (BUFx3_ASAP7_75t_R)
   FAIL scan enable: 6779 loads off the tree
   FAIL scan enable: the tree hangs from the port buffer's output alone

Arrival in SHIFT
----------------

``make scan_enable_arrival`` reads the SHIFT constraints, one corner per session. SHIFT holds
``scan_en`` at 1, which leaves its pins without an arrival, so the case is taken off and the port
is launched at the scan clock's edge through the constraints' BUFx4 driving cell. Each SE pin's
arrival is the later of rise and fall with the late derate. The table gives the first and last
arrival over the 15,566 pins and their spread, the earliest early arrival, the largest slew at an
SE pin, and the pins of the enable's cells over the 320 ps slew limit or a load limit. Global
routes are estimated. Release 1.6's routed database reads the final SPEF, and the report's own
extraction of it gave the same figures.

.. list-table::
   :header-rows: 1

   * - Build
     - Corner
     - First (ps)
     - Last (ps)
     - Spread (ps)
     - Earliest (ps)
     - Largest slew (ps)
     - Over a limit
   * - Whole
     - SS
     - 455.7
     - 614.7
     - 158.9
     - 388.8
     - 246.6
     - 0
   * - Whole
     - FF
     - 247.8
     - 368.8
     - 121.0
     - 210.2
     - 180.5
     - 0
   * - Split
     - SS
     - 112.1
     - 1,374.6
     - 1,262.5
     - 89.6
     - 427.9
     - 57
   * - Split
     - FF
     - 54.0
     - 708.9
     - 654.9
     - 44.8
     - 260.0
     - 0
   * - Trial
     - SS
     - 459.4
     - 590.2
     - 130.8
     - 390.2
     - 177.8
     - 0
   * - Trial
     - FF
     - 248.6
     - 347.6
     - 99.0
     - 209.7
     - 95.4
     - 0
   * - C
     - SS
     - 53.7
     - 1,505.5
     - 1,451.8
     - 40.9
     - 437.4
     - 25
   * - C
     - FF
     - 25.1
     - 763.3
     - 738.2
     - 21.1
     - 238.3
     - 0
   * - Release 1.6, global route
     - SS
     - 433.4
     - 565.8
     - 132.4
     - 367.9
     - 194.8
     - 0
   * - Release 1.6, global route
     - FF
     - 229.6
     - 332.8
     - 103.1
     - 194.5
     - 120.7
     - 0
   * - Release 1.6, routed
     - SS
     - 424.6
     - 545.5
     - 120.9
     - 365.8
     - 183.2
     - 0
   * - Release 1.6, routed
     - FF
     - 232.5
     - 308.2
     - 75.6
     - 196.6
     - 111.0
     - 0

Where the repair's chain stays, the enable spreads over 1.3 to 1.5 ns at SS and breaks the slew
limit at up to 57 pins. Every mode holds ``scan_en`` constant, so no repair sees those slews. The
whole tree spreads over 131 to 159 ps, as release 1.6's does, with no pin over a limit. The tree
is built by location and is not balanced, since the enable is held through a shift. Its latest
arrival, 614.7 ps at SS, is far inside the 10 ns scan clock. The Whole build's root lies 117 um from
the port buffer at the west edge, which loads the port buffer with 32.9 fF and gives 143.4 ps of
slew at the root.

Timing at the global route
--------------------------

The figures are fresh reads of each global-routed database with the report of "Speed trial 1"
(``speed_report_run``), against each build's own constraints, and the tree stage's own counts.

.. list-table::
   :header-rows: 1

   * - Build
     - FULL setup SS (ps)
     - HALF setup SS (ps)
     - FULL hold FF, core_pll and pclk (ps)
     - Clock buffers
     - Gcell edges over
   * - Whole
     - -3.2 (2 ends, TNS -5.5)
     - +38.8
     - +4.5, +3.2
     - 1,077
     - 882
   * - Split
     - +8.5
     - +36.0
     - +1.5, +2.5
     - 1,091
     - 919
   * - Trial
     - -0.1 (1 end)
     - +45.7
     - +1.2, +1.9
     - 1,733
     - 1,535
   * - C
     - +10.0
     - +54.3
     - +4.1, +1.1
     - 1,154
     - 890

In both pairs the whole tree reads 10 to 12 ps less FULL setup. The worst ends differ. The Whole
build's is a select path of slot 0 (``selects to the slot registers``, -3.2 ps against +26.3 ps
in the Split build), launched 343.6 ps and captured 292.0 ps into the tree. The Trial's is a C2
path (-0.1 ps against +22.0 ps in build C). On build C's placement the clock tree grew to 1,733
buffers from 1,154, with the core tree 14 levels deep against 11 and its registers clocked at
342.0 to 375.4 ps against 310.8 to 337.5 ps. Nothing but the scan enable tree differs there.
Its 710 buffers are placed at the middle of their loads, and legalizing them moved the placed
cells by 819 um in all before the clock tree was built, against 626 um for build C's 402. The same growth was seen in build B of "Speed
trial 1" and was not traced. Two pairs cannot tell a cost of the tree from the 38 ps spread that
"Speed trial 1" saw between near-identical builds.

Release 1.6 unchanged
---------------------

With the switch at 0, and the working tree's other new switches of the stage off, the tree stage
was run again on release 1.6's placement and constraints (from ``build/release_1_6``). Its
database is byte for byte that of release 1.6's build (SHA-1 ``41e4b834...``).

Not run and weak points
-----------------------

- Detailed routing, the routed repair, power recovery, the flow checks and sign-off were not run
  on the whole tree, and its SHIFT arrival was measured at the global route alone.
- FULL setup at SS fell by 10 to 12 ps in both pairs. Whether the tree costs setup was not
  settled, and no seed or placement was varied. The clock tree's growth on build C's placement
  was not traced.
- The port buffer step still takes a repair buffer for the port buffer, which the tree stage now
  works around. That step was not changed.
- The tree stage's own error, for a port net that holds more than its port buffer after the
  rebuild, has not been seen to fire.
- The check knows the tree's buffers by their names (``scan_en_buffer_*``) and repeaters by their
  cell names. ``check_scan_enable_fails_trial`` needs build C's database in ``build/speed_1``.
- The arrival report does not itself detect a layout that was read without parasitics.
