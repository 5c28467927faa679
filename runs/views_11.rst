Views 11
========

The hand-off views of release 1.7 are built at the 1.6 GHz grade, ``core_pll`` at
625 ps, in release 1.6's die, pins and M7 straps. The views scripts now take the
grade from the constraints. The model comparison reads the clock periods and the bounds
on the resets, the scan ports and the crossings from the mode's SDC in
``VIEW_CONSTRAINTS`` (constraints/ by default), where they were written into the
script at 666.67 and 666 ps. The LEF is compared with release 1.6's by default, in the
``same`` mode for pins and supply. ``make views_release_1_6`` builds release 1.6's views
with release 1.6's copies of the constraints, and ``make views_release_1_4`` now names
the same copies.

Release 1.7's layout did not yet exist, so the whole flow was rehearsed at 625 ps on
release 1.6's final database as a stand-in. Release 1.6's layout timed at 625 ps is no
release, and its figures below show only that every script runs at the new grade.

Rehearsal on release 1.6's layout
---------------------------------

Copies of release 1.6's final database, SDC, DEF and GDS (final DEF ``13c06dc9...``,
rebuilt byte for byte in build/release_1_6) were taken into build/s9_views/rehearsal/src,
and a copy of the same final database into build/s9_views/before for the LEF comparison,
so that nothing of the release folder was written. The views, read-back and comparison
took 9 minutes with at most three sessions of four threads side by side.

.. code-block:: text

   make -j 3 views VIEWS=build/s9_views/rehearsal/views FLOW_WORK=build/s9_views/rehearsal/work \
     PNR_THREADS=4 SYNTH_DIR=build/s9_views/synth FLOW_NETLIST=build/s9_views/netlist/furling_lwc.v \
     VIEW_DATABASE=build/s9_views/rehearsal/src/6_final.odb VIEW_GDS=build/s9_views/rehearsal/src/furling_lwc.gds \
     LEF_BEFORE_DATABASE=build/s9_views/before/furling_lwc.odb LEF_BEFORE_VIEWS=build/s9_views/before
   make views_lef_compare; make views_lef_compare_fails; make views_lef_order_fails
   make -j 3 views_compare; make -j 3 views_load                          (the same variables)
   make views_load_fails; make views_compare_fails
   make port_buffers PORT_BUFFER_DEF=build/s9_views/rehearsal/src/furling_lwc.def

   views compare: periods (ps) core_pll 625.0 pclk 1000.0 ring_clk 4000.0, bounds (ps) scan_in* 2000.0
     core_rst_n 625.0 pclk_rst_n 1000.0 ring_rst_n 4000.0 scan_out* 2000.0, crossings (ps) core pclk 625.0
     pclk core 625.0 core ring_clk 625.0 ring_clk core 625.0 pclk ring_clk 1000.0 ring_clk pclk 1000.0
                                                                     (FULL; HALF has pclk 2000.0)
   netlist: 73339 cells, 2347 ports
   lef: 219.24 x 109.62 um
   lef pin shapes: north 1057 south 1155 west 135 supply 2
   sdc full: 0 warnings, 0 unmatched objects
   sdc half: 0 warnings, 0 unmatched objects
   sdc shift: 0 warnings, 0 unmatched objects
   views compare: passed
   views load: passed, worst setup and hold (ps) in build/s9_views/rehearsal/work/views/load/slack.txt
   port buffers: PASS
   signal pins: 2347 in the old LEF, 2347 in the new, 0 differences  (views_lef_compare)
   FAIL pin bus_ready: shapes differ                                 (views_lef_compare_fails, as required)
   FAIL edge north: pin order changed at 2 of 1057 places, first place 1: bus_data[1] where
     bus_data[0] was                                                 (views_lef_order_fails, as required)
   FAIL shift ss: 13168 registers clocked without a rising edge      (views_load_fails, as required)
   FAIL full_ff bus_data slot 00: setup -188.42 ps pessimistic at bus_data[896], bound 10.0
                                                                     (views_compare_fails, as required)

The views' SDCs differ from those of release 1.6's views in six lines each in FULL and
HALF, the ``core_pll`` period and the five bounds at 625 ps, and not at all in SHIFT.
The timing models barely follow the period. Of the six, only FULL at SS differs, in one
value by 0.01 ps. The LEF is that of release 1.6's views byte for byte, as it must be on
the same database, so the LEF comparison passed with no move and only its failing cases
show that it judges anything.

The model comparison passed at every port of both models at every corner, with the
differences of "Views 10" to the hundredth in every group: 1.60 ps of optimism at most
(``pipe_rx_data[253]``, hold at SS) and 1.82 ps of pessimism on the clocked groups
(``sts_core_edge``, setup in FULL at SS). The difference of model and flat slack does not
depend on the period, because both sides take the same one. The flat slacks do follow
it. Against the same comparison at 666.67 ps, setup at the bus and status ports and at
``core_rst_n`` reads up to 41.67 ps lower, and at SS two ports in FULL and 15 in HALF
read negative setup (``bus_valid`` -15.3 ps in FULL and -21.6 ps in HALF).

Read back in every mode and corner, every session passed. The read-back does not judge
slack, and release 1.6's layout misses 625 ps at SS in FULL. Worst slack in ps, beside
release 1.6's views at 666.67 ps ("Views 10"):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, 666.67 ps
     - Setup, 625 ps
     - Hold, 666.67 ps
     - Hold, 625 ps
   * - FULL, SS
     - +20.0
     - -21.7
     - +30.6
     - +30.6
   * - FULL, TT
     - +117.0
     - +75.4
     - +18.2
     - +18.2
   * - FULL, FF
     - +164.0
     - +122.4
     - +11.5
     - +11.5
   * - HALF, SS
     - +78.8
     - +37.8
     - +30.6
     - +30.6
   * - HALF, TT
     - +179.6
     - +137.9
     - +18.2
     - +18.2
   * - HALF, FF
     - +227.8
     - +186.2
     - +11.5
     - +11.5
   * - SHIFT, SS
     - +7,253.4
     - +7,253.4
     - +30.6
     - +30.6
   * - SHIFT, TT
     - +7,480.7
     - +7,480.7
     - +18.8
     - +18.8
   * - SHIFT, FF
     - +7,600.5
     - +7,600.5
     - +12.2
     - +12.2

Release 1.6 at its own grade
----------------------------

To show that the change leaves release 1.6's views as they were, the views and the model
comparison were built again from the same copies with ``VIEW_CONSTRAINTS`` at a copy of
build/release_1_6/constraints, into build/s9_views/check_1_6 (3.5 minutes). Every view
but the GDS is that of "Views 10" byte for byte, and so are the flat and model slacks of
every port in all twelve sessions, the clock arrivals and the comparison's report. The two
GDS files differ only in their library and cell date stamps (the BGNLIB record and 282
BGNSTR records of 13,460,539). The LEF comparison with release 1.5's, from a copy of its
final database (DEF ``2795d7fe...``), passed with no move, and its two failing cases
failed as required, as ``make views_release_1_6`` runs them.

Not run
-------

* ``make views_release_1_6`` and ``make views_release_1_4`` were not run as targets,
  because they write into build/release_1_6 and build/release_1_4. Release 1.6's
  targets were run one by one with the same variables in a folder of their own, as
  above, and release 1.4's not at all.
* The read-back of release 1.6's views at 666.67 ps was not repeated. Its scripts did
  not change.
* The LEF failing cases edit release 1.5's coordinates, which release 1.6 keeps. No case
  was written on coordinates of release 1.6's own.
