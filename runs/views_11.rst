Views 11
========

The hand-off views of release 1.7, the 1.6 GHz grade, were built from copies of the final
database, SDC, DEF and GDS of release 1.7's layout (``make flow`` at commit b8a01fb,
final DEF ``c902f4c4...``), read back in every mode and corner and compared with flat
timing at ``core_pll`` 625 ps. Release 1.7 keeps release 1.6's die, pins and M7 straps,
so its LEF was compared with release 1.6's in the ``same`` mode for pins and supply,
written by the same script from a copy of release 1.6's final database (DEF
``13c06dc9...``, rebuilt byte for byte in build/release_1_6). Release 1.6's views were
built again from that copy at its own grade, 666.67 ps, for the comparison of the other
views. The release's views, read-back and comparison took 9 minutes, with at most three
sessions of four threads side by side.

The views scripts now take the grade from the constraints. The model comparison reads
the clock periods and the bounds on the resets, the scan ports and the crossings from the
mode's SDC in ``VIEW_CONSTRAINTS`` (constraints/ by default), where they were written
into the script at 666.67 and 666 ps. The LEF is compared with release 1.6's by default.
``make views_release_1_6`` builds release 1.6's views with release 1.6's copies of the
constraints, and ``make views_release_1_4`` names the same copies.

.. code-block:: text

   make -j 3 views VIEWS=build/s9_views/views FLOW_WORK=build/s9_views/work PNR_THREADS=4 \
     SYNTH_DIR=build/s9_views/synth FLOW_NETLIST=build/s9_views/netlist/furling_lwc.v \
     VIEW_DATABASE=build/s9_views/src/6_final.odb VIEW_GDS=build/s9_views/src/furling_lwc.gds \
     LEF_BEFORE_DATABASE=build/s9_views/before/furling_lwc.odb LEF_BEFORE_VIEWS=build/s9_views/before
   make views_lef_compare; make views_lef_compare_fails; make views_lef_order_fails
   make -j 3 views_compare; make -j 3 views_load                          (the same variables)
   make views_load_fails; make views_compare_fails
   make port_buffers PORT_BUFFER_DEF=build/s9_views/src/furling_lwc.def

   views compare: periods (ps) core_pll 625.0 pclk 1000.0 ring_clk 4000.0, bounds (ps) scan_in* 2000.0
     core_rst_n 625.0 pclk_rst_n 1000.0 ring_rst_n 4000.0 scan_out* 2000.0, crossings (ps) core pclk 625.0
     pclk core 625.0 core ring_clk 625.0 ring_clk core 625.0 pclk ring_clk 1000.0 ring_clk pclk 1000.0
                                                                     (FULL; HALF has pclk 2000.0)
   netlist: 75622 cells, 2347 ports
   lef: 219.24 x 109.62 um
   lef pin shapes: north 1057 south 1155 west 135 supply 2
   sdc full: 0 warnings, 0 unmatched objects
   sdc half: 0 warnings, 0 unmatched objects
   sdc shift: 0 warnings, 0 unmatched objects
   views compare: passed
   views load: passed, worst setup and hold (ps) in build/s9_views/work/views/load/slack.txt
   port buffers: PASS
   signal pins: 2347 in the old LEF, 2347 in the new, 0 differences  (views_lef_compare)
   FAIL pin bus_ready: shapes differ                                 (views_lef_compare_fails, as required)
   FAIL edge north: pin order changed at 2 of 1057 places, first place 1: bus_data[1] where
     bus_data[0] was                                                 (views_lef_order_fails, as required)
   FAIL shift ss: 13168 registers clocked without a rising edge      (views_load_fails, as required)
   FAIL full_ff bus_data slot 00: setup -143.93 ps pessimistic at bus_data[519], bound 10.0
                                                                     (views_compare_fails, as required)

The copies were named on the command line, so that nothing of build/flow or
build/release_1_6 was written.

Model against flat timing
-------------------------

The comparison passes at every port of both models at every corner, within 1.86 ps of
optimism and 1.75 ps of pessimism on the clocked groups. Both sides ran at the periods and
bounds of the committed constraints (the log line above). The table gives each group's
worst optimistic and pessimistic difference, model minus flat slack in ps, over setup and
hold, as optimism / pessimism. A dash means that no port of the group reads that way.

.. list-table::
   :header-rows: 1

   * - Group
     - FULL SS
     - FULL TT
     - FULL FF
     - HALF SS
     - HALF TT
     - HALF FF
   * - PIPE lanes
     - 1.86 / 0.27
     - 1.18 / 0.18
     - 1.19 / 0.11
     - 1.86 / 0.27
     - 1.18 / 0.18
     - 1.19 / 0.11
   * - ``pipe_rate``
     - 1.09 / 0.06
     - 0.81 / -
     - 0.85 / -
     - 1.09 / 0.06
     - 0.81 / -
     - 0.85 / -
   * - ``bus_data`` slots
     - 0.82 / -
     - 0.82 / 0.37
     - 0.93 / 0.60
     - 0.78 / -
     - 0.56 / 0.21
     - 0.64 / 0.30
   * - ``bus_valid``, ``bus_ready``
     - 0.80 / -
     - 0.79 / 0.31
     - 0.89 / 0.52
     - 1.17 / -
     - 0.53 / 0.10
     - 0.53 / 0.22
   * - ``sts_txq_depth``
     - 0.93 / -
     - 0.76 / -
     - 0.86 / 0.08
     - 1.29 / -
     - 0.56 / -
     - 0.58 / -
   * - other ``sts_*``
     - 0.86 / 1.75
     - 0.86 / 1.55
     - 0.92 / 1.53
     - 0.99 / 1.75
     - 0.80 / 1.55
     - 0.84 / 1.54
   * - ring
     - 0.59 / 0.04
     - 0.36 / 0.11
     - 0.32 / -
     - 0.59 / 0.04
     - 0.36 / 0.11
     - 0.32 / -
   * - resets
     - \- / 202.1
     - \- / 148.0
     - \- / 121.8
     - \- / 267.1
     - \- / 192.0
     - \- / 154.8
   * - ``scan_in``, ``scan_out``
     - \- / 274.8
     - \- / 211.1
     - \- / 177.2
     - \- / 339.6
     - \- / 254.9
     - \- / 210.2

The largest optimism is at ``pipe_rx_data[431]`` (lane 6), hold at SS in both modes, where
release 1.6 read 1.60 ps at ``pipe_rx_data[253]``. The largest pessimism on a clocked group
is at ``sts_core_edge``, setup at SS in both modes, 1.75 ps against 1.82 ps. The resets and
scan ports have no pessimism bound. Their pessimism follows the largest clock arrival,
which at SS is 316.8 ps in FULL and 381.8 ps in HALF against 333.5 and 421.2 ps on release
1.6, with the smallest at 17.3 ps against 17.4 ps. Lines of the comparison's report for
HALF at SS:

.. code-block:: text

   group                  ports  setup hi setup lo   hold hi  hold lo  worst port
   bus_valid, bus_ready       2      0.34     0.27      1.17     0.08  bus_ready hold
   pipe lane 06              72      1.28    -0.20      1.86    -0.08  pipe_rx_data[431] hold
   ring                      34      0.20     0.00      0.59    -0.04  ring_in[0] hold
   sts                       29      0.99    -1.75      1.29     0.08  sts_core_edge setup
   views compare: passed

``sts_txq_depth`` stays well inside the bound, with at most 1.29 ps of hold optimism at
bit 8 in HALF at SS (1.16 ps at bit 4 on release 1.6).

Port buffers
------------

``make port_buffers`` read the copy of the final DEF and passed with release 1.6's
figures, every port buffer the first cell on its pin's net:

.. code-block:: text

   port buffers: 2343 ports checked, clock ports core_pll,pclk,ring_clk,scan_clk left out
   port buffers: pin to buffer mean 4.25 um, median 4.51 um, most 6.38 um, limit 10.00 um
     pipe_rx_status[37] input1344 6.38 um
     pipe_rx_status[4] input1356 6.36 um
     sts_txq_depth[9] input1412 6.35 um
   port buffers: PASS

LEF against release 1.6
-----------------------

Release 1.6's LEF was written by ``flow/views_abstract.tcl`` from the copy of its final
database. It is byte for byte the LEF of release 1.6's views built again below. Lines of
``make views_lef_compare``:

.. code-block:: text

   size: 219.24 BY 109.62 ; -> 219.24 BY 109.62 ;: same
   supply pin VDD: 25 -> 25 shape lines, same
   supply pin VSS: 25 -> 25 shape lines, same
   edge north: 1057 -> 1057 pins, order kept, M5, pitch 0.144 (least 0.096) -> 0.144 (least 0.096) um,
     moves +0.000 to +0.000 um, mean +0.000 um
   edge south: 1155 -> 1155 pins, order kept, M5, pitch 0.144 (least 0.096) -> 0.144 (least 0.096) um,
     moves +0.000 to +0.000 um, mean +0.000 um
   edge west: 135 -> 135 pins, order kept, M4, pitch 0.768 -> 0.768 um, moves +0.000 to +0.000 um,
     mean +0.000 um
   signal pins: 2347 in the old LEF, 2347 in the new, 0 differences
   obstructions M5: 2429 -> 3110 shapes, 3095 added, 2414 removed
   obstructions M6: 889 -> 966 shapes, 944 added, 867 removed
   obstructions M7: 2194 -> 2223 shapes, 2220 added, 2191 removed
   obstructions SLVTN: 3430 -> 7866 shapes, 7853 added, 3417 removed
   obstructions unchanged: M1

No pin or strap moves. The obstructions differ on M2 to M7 and on the six threshold
implant layers and are listed, not checked. The DEFs agree with this: both have the die
area ``( 0 0 ) ( 219240 109620 )``, the same 9,442 lines in the pins section and the same
48 M7 lines in the special nets.

The failing cases:

* ``make views_lef_compare_fails`` moves ``bus_ready`` east by one M5 track, from x =
  108.192 to 108.240 um (``tests/cases/lef_pin_moved_1_5.sed``). Release 1.7's LEF has the
  pin where release 1.5 and release 1.6 had it, so the case written for release 1.5's
  coordinates edits it, and the comparison failed as ``FAIL pin bus_ready: shapes differ``.
* ``make views_lef_order_fails`` swapped ``bus_data[0]`` and ``bus_data[1]`` and failed on
  the north edge's order, as required.

Read-back
---------

Every session passed. Worst slack in ps, beside release 1.6's views at their own grade
("Views 10") and release 1.6's layout timed at 625 ps (the rehearsal below). The read-back
does not judge slack.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, 1.6 at 666.67 ps
     - Setup, 1.6 at 625 ps
     - Setup, 1.7 at 625 ps
     - Hold, 1.6
     - Hold, 1.7
   * - FULL, SS
     - +20.0
     - -21.7
     - +22.6
     - +30.6
     - +25.4
   * - FULL, TT
     - +117.0
     - +75.4
     - +98.0
     - +18.2
     - +17.1
   * - FULL, FF
     - +164.0
     - +122.4
     - +141.3
     - +11.5
     - +12.0
   * - HALF, SS
     - +78.8
     - +37.8
     - +41.0
     - +30.6
     - +25.4
   * - HALF, TT
     - +179.6
     - +137.9
     - +162.2
     - +18.2
     - +17.1
   * - HALF, FF
     - +227.8
     - +186.2
     - +201.3
     - +11.5
     - +12.0
   * - SHIFT, SS
     - +7,253.4
     - +7,253.4
     - +7,377.3
     - +30.6
     - +25.4
   * - SHIFT, TT
     - +7,480.7
     - +7,480.7
     - +7,559.0
     - +18.8
     - +17.1
   * - SHIFT, FF
     - +7,600.5
     - +7,600.5
     - +7,653.6
     - +12.2
     - +12.0

Release 1.6's hold is the same at both periods. Release 1.7 reads +22.6 ps of FULL setup
at SS at 625 ps, where release 1.6's layout reads -21.7 ps.

Views against release 1.6
-------------------------

Every view but the LEF's pins and straps differs. The netlist has 75,622 cells in place of
73,339 and the same 2,347 port bits, with the same port declarations line for line. It has
391 ``TIEHIx1`` in place of 390 and the same 15,162 scan flops, 3,128 of them SLVT in place
of 171. The SPEF has 77,197 nets in place of 74,932, with 138.3 against 143.5 pF at SS. The
three SPEF files have the same total capacitance on every net and differ only in the order
and last digit of some coupling lines.

The SDCs keep their line counts (7,016, 7,024 and 7,316) and differ in 4,491, 4,491 and
4,677 lines. With each budget's reference pin taken out they differ in seven lines in FULL
and HALF, the ``core_pll`` period, the four crossing bounds with the core clocks and the
``core_rst_n`` bound, now 625 ps, and the divided clock's source pin (``_072897_/Y`` in
place of ``_069567_/Y``), and in SHIFT in that pin alone. The budgets are kept.

The models have the same 2,347 pins. At FULL and SS, 1,966 pin capacitances change by more
than 0.01 fF, 908 at ``bus_data`` and 893 at ``pipe_rx_data``, by -2.25 fF
(``bus_data[463]``) to +0.66 fF. The pins of ``sts_txq_depth`` carry at most 1.79 fF
(2.05 fF in release 1.6) and those of ``scan_in`` 0.61 fF, as before.

The GDS has 299 cells in place of 283 and 1,091,556 instances in the top cell in place of
1,102,170. Its boundary and the pin shapes and labels on M4 (40/2, 40/251), M5 (50/2,
50/251) and M7 (70/2, 70/251) are the same shape for shape, and the shape counts of the top
cell differ on every routing layer but M1 (19/0).

Rehearsal and release 1.6 at its own grade
------------------------------------------

Before release 1.7's layout existed, the whole flow was rehearsed at 625 ps on copies of
release 1.6's final database, SDC, DEF and GDS, with the commands above pointed at
build/s9_views/rehearsal. Release 1.6's layout timed at 625 ps is not a release. Every
target ran as for the release and every failing case failed as required. The LEF was
release 1.6's own, so its comparison passed with no move. The model comparison gave the
differences of "Views 10" to the hundredth in every group, because both sides take the
same period and the difference does not depend on it, while the flat setup slacks at the
bus and status ports and at ``core_rst_n`` read up to 41.67 ps lower than at 666.67 ps.
At SS two ports in FULL and 15 in HALF read negative setup, ``bus_valid`` at -15.3 and
-21.6 ps. The read-back is the column "1.6 at 625 ps" above.

To show that the scripts leave release 1.6's views as they were, its views and the model
comparison were built again from the same copies with ``VIEW_CONSTRAINTS`` at a copy of
build/release_1_6/constraints, into build/s9_views/check_1_6. Every view but the GDS is
that of "Views 10" byte for byte, and so are the flat and model slacks of every port in all
twelve sessions, the clock arrivals and the comparison's report. The two GDS files differ
only in their date stamps (the BGNLIB record and 282 BGNSTR records of 13,460,539). The LEF
comparison with release 1.5's, from a copy of its final database (DEF ``2795d7fe...``),
passed with no move, and its two failing cases failed as required, as ``make
views_release_1_6`` runs them.

Not checked
-----------

* Sign-off's figures for release 1.7's layout ("Sign-off 12") were not yet available and
  were not set beside the read-back. The models were not compared with flat timing on
  sign-off's parasitics. The views come from the layout of build/flow. The final DEF of
  the clean checkout's sign-off build, read after the views were built, has the same
  hash (``c902f4c4...``), so the views stand for it.
* Every read-back session logs 864 warnings that an object ``NULL`` is not found (869 on
  release 1.6's views). The sessions pass, and the warnings were not traced.
* ``make views_release_1_6`` and ``make views_release_1_4`` were not run as targets,
  because they write into build/release_1_6 and build/release_1_4. Release 1.6's targets
  were run one by one with the same variables in a folder of their own, and release 1.4's
  not at all. The read-back of release 1.6's views at 666.67 ps was not repeated.
* The LEF's obstructions are listed, not checked. The M5 obstructions grow from 2,429 to
  3,110 shapes, and whether a top that routes over the block meets them was not examined.
* The GDS was compared by shape counts and pin layers, not by a geometric difference of
  the routing, and only the open timer read the views.
* The LEF failing case edits release 1.5's coordinates, which releases 1.6 and 1.7 keep.
  No case was written on coordinates of release 1.7's own.
