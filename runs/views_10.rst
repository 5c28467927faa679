Views 10
========

The hand-off views of release 1.6 were built from copies of the final database, SDC, DEF
and GDS of the release 1.6 layout (final DEF ``13c06dc9...``), read back in every mode and
corner and compared with flat timing, with the scripts of commit e682ae6. Release 1.6 keeps
release 1.5's die, pins and M7 straps, so its LEF was compared with release 1.5's in the
``same`` mode for pins and supply, written by the same script from a copy of release 1.5's
final database (DEF ``2795d7fe...``, that of "Sign-off 10"). Release 1.5's views were
built again from that copy into a folder of their own, for the comparison of the other
views. The runs took 8 minutes for release 1.6 and 7 minutes for release 1.5's views and
read-back, with at most three sessions of four threads side by side.

.. code-block:: text

   make -j 3 views VIEWS=build/s8_views/views FLOW_WORK=build/s8_views/work PNR_THREADS=4 \
     SYNTH_DIR=build/s8_views/synth \
     VIEW_DATABASE=build/s8_views/src/6_final.odb VIEW_GDS=build/s8_views/src/furling_lwc.gds \
     LEF_BEFORE_DATABASE=build/s8_views/before/furling_lwc.odb LEF_BEFORE_VIEWS=build/s8_views/before
   make views_lef_compare; make views_lef_compare_fails; make views_lef_order_fails
   make -j 3 views_compare; make -j 3 views_load                          (the same variables)
   make views_load_fails; make views_compare_fails
   make port_buffers PORT_BUFFER_DEF=build/s8_views/src/furling_lwc.def

   netlist: 73339 cells, 2347 ports
   lef: 219.24 x 109.62 um
   lef pin shapes: north 1057 south 1155 west 135 supply 2
   sdc full: 0 warnings, 0 unmatched objects
   sdc half: 0 warnings, 0 unmatched objects
   sdc shift: 0 warnings, 0 unmatched objects
   views compare: passed
   views load: passed, worst setup and hold (ps) in build/s8_views/work/views/load/slack.txt
   port buffers: PASS
   signal pins: 2347 in the old LEF, 2347 in the new, 0 differences  (views_lef_compare)
   FAIL pin bus_ready: shapes differ                                 (views_lef_compare_fails, as required)
   FAIL edge north: pin order changed at 2 of 1057 places, first place 1: bus_data[1] where
     bus_data[0] was                                                 (views_lef_order_fails, as required)
   FAIL shift ss: 13168 registers clocked without a rising edge      (views_load_fails, as required)
   FAIL full_ff bus_data slot 00: setup -188.42 ps pessimistic at bus_data[896], bound 10.0
                                                                     (views_compare_fails, as required)

The defaults of ``flow/views.mk`` now compare with release 1.5's LEF from
build/release_1_5/final/ with ``LEF_COMPARE_PINS=same`` and ``LEF_COMPARE_SUPPLY=same``.
The copies were named on the command line instead, so that nothing of the release
folders was written. Release 1.5's views were built with the same command, with
``VIEWS=build/s8_views/views_1_5``, ``FLOW_WORK=build/s8_views/work_1_5`` and the copy of
release 1.5's database and GDS, and read back with ``make -j 3 views_load``.

Model against flat timing
-------------------------

The comparison passes at every port of both models at every corner, within 1.60 ps of
optimism and 1.82 ps of pessimism on the clocked groups. The table gives each group's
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
     - 1.60 / 0.24
     - 1.11 / 0.20
     - 1.04 / 0.16
     - 1.60 / 0.24
     - 1.11 / 0.20
     - 1.04 / 0.16
   * - ``pipe_rate``
     - 0.96 / 0.02
     - 0.49 / -
     - 0.74 / -
     - 0.96 / 0.02
     - 0.49 / -
     - 0.74 / -
   * - ``bus_data`` slots
     - 1.00 / 0.67
     - 0.96 / 0.99
     - 0.97 / 0.83
     - 0.89 / 0.17
     - 0.62 / 0.73
     - 0.69 / 0.72
   * - ``bus_valid``, ``bus_ready``
     - 0.86 / 0.52
     - 1.01 / 0.78
     - 0.94 / 0.83
     - 1.00 / 0.31
     - 0.57 / 0.68
     - 0.67 / 0.74
   * - ``sts_txq_depth``
     - 0.85 / -
     - 0.76 / 0.12
     - 0.82 / 0.32
     - 1.16 / -
     - 0.47 / -
     - 0.55 / 0.01
   * - other ``sts_*``
     - 0.93 / 1.82
     - 0.91 / 1.16
     - 0.91 / 1.43
     - 0.68 / 1.81
     - 0.79 / 1.17
     - 0.86 / 1.43
   * - ring
     - 0.55 / 0.42
     - 0.32 / 0.34
     - 0.28 / 0.42
     - 0.55 / 0.42
     - 0.32 / 0.34
     - 0.28 / 0.42
   * - resets
     - \- / 215.3
     - \- / 156.2
     - \- / 126.5
     - \- / 303.0
     - \- / 214.4
     - \- / 176.4
   * - ``scan_in``, ``scan_out``
     - \- / 289.6
     - \- / 221.0
     - \- / 185.9
     - \- / 377.2
     - \- / 279.0
     - \- / 227.3

The largest optimism is at ``pipe_rx_data[253]`` (lane 3), hold at SS in both modes, and
the largest pessimism on a clocked group at ``sts_core_edge``, setup at SS, as in release
1.5. The resets and scan ports have no pessimism bound. Their pessimism grows with the
largest clock arrival, which at SS is 333.5 ps in FULL and 421.2 ps in HALF against 310.3
and 389.0 ps on release 1.5, with the smallest at 17.4 ps against 17.7 ps. Lines of the
comparison's report for HALF at SS:

.. code-block:: text

   group                  ports  setup hi setup lo   hold hi  hold lo  worst port
   bus_valid, bus_ready       2      0.32    -0.31      1.00    -0.03  bus_ready hold
   pipe lane 03              72      1.03    -0.16      1.60    -0.05  pipe_rx_data[253] hold
   ring                      34      0.22    -0.42      0.55     0.03  ring_in[11] hold
   sts                       29      0.51    -1.81      1.16    -0.09  sts_core_edge setup
   views compare: passed

``sts_txq_depth`` stays well inside the bound. Its bits read 0.93 to 1.16 ps of hold
optimism at HALF and SS (0.83 to 1.13 ps on release 1.5), bit 4 the worst in place of
bit 3.

The same comparison on release 1.5's views built again gave the figures of "Views 9" to
the hundredth, so the two releases were compared by the same scripts on the same terms.

Port buffers
------------

``make port_buffers`` read the copy of the final DEF and passed:

.. code-block:: text

   port buffers: 2343 ports checked, clock ports core_pll,pclk,ring_clk,scan_clk left out
   port buffers: pin to buffer mean 4.25 um, median 4.51 um, most 6.38 um, limit 10.00 um
     pipe_rx_status[37] input1176 6.38 um
     pipe_rx_status[4] input1188 6.36 um
     sts_txq_depth[9] input1244 6.35 um
     pipe_rx_status[25] input1163 6.35 um
     sts_txq_depth[13] input1233 6.35 um
   port buffers: PASS

The check now requires the port buffer to be the first cell on the pin's net. The five
farthest cells are port buffers, where on release 1.5 they were hold buffers between the
pin and the port buffer. The largest distance, 6.38 um at ``pipe_rx_status[37]``, is the
one that release 1.5 read without its hold buffers.

LEF against release 1.5
-----------------------

Release 1.5's LEF was written by ``flow/views_abstract.tcl`` from the copy of its final
database. The LEF written from release 1.5's views built again is byte for byte the same.
Lines of ``make views_lef_compare``:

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
   obstructions M5: 2445 -> 2429 shapes, 2409 added, 2425 removed
   obstructions M6: 960 -> 889 shapes, 863 added, 934 removed
   obstructions M7: 1936 -> 2194 shapes, 2191 added, 1933 removed
   obstructions unchanged: M1

No pin or strap moves. The obstructions differ on M2 to M7 and on the six threshold
implant layers and are listed, not checked. The DEFs agree with this: both have the die
area ``( 0 0 ) ( 219240 109620 )``, the same 9,442 lines in the pins section and the same
48 M7 lines in the special nets.

The failing cases:

* ``make views_lef_compare_fails`` moves ``bus_ready`` east by one M5 track, from x =
  108.192 to 108.240 um (``tests/cases/lef_pin_moved_1_5.sed``), into the free track
  between it and ``sts_txq_depth[0]``. The comparison failed as ``FAIL pin bus_ready:
  shapes differ``, with the north edge's moves at +0.000 to +0.048 um. Release 1.3's case,
  which the target used before, leaves release 1.6's LEF as it is, so the target stopped at
  its check that the copy differs.
* ``make views_lef_order_fails`` swapped ``bus_data[0]`` and ``bus_data[1]`` and failed on
  the north edge's order, as required.
* Release 1.4's LEF, written from a copy of its final database (DEF ``22a64e3b...``),
  passed the comparison with itself in the ``same`` mode, and with release 1.3's case
  (``LEF_PIN_MOVED=tests/cases/lef_pin_moved.sed``, as ``make views_release_1_4`` sets
  it) and the swap it failed as required. Release 1.4's LEF is release 1.3's byte for byte
  ("Views 8").

Read-back
---------

Every session passed. Worst slack in ps, with release 1.5's read-back of its views built
again, which gave the figures of "Views 9":

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, release 1.5
     - Setup, release 1.6
     - Hold, release 1.5
     - Hold, release 1.6
   * - FULL, SS
     - +20.1
     - +20.0
     - +30.4
     - +30.6
   * - FULL, TT
     - +115.7
     - +117.0
     - +19.4
     - +18.2
   * - FULL, FF
     - +163.0
     - +164.0
     - +12.2
     - +11.5
   * - HALF, SS
     - +84.0
     - +78.8
     - +30.4
     - +30.6
   * - HALF, TT
     - +191.3
     - +179.6
     - +19.4
     - +18.2
   * - HALF, FF
     - +236.9
     - +227.8
     - +12.2
     - +11.5
   * - SHIFT, SS
     - +7,321.1
     - +7,253.4
     - +30.4
     - +30.6
   * - SHIFT, TT
     - +7,514.5
     - +7,480.7
     - +19.4
     - +18.8
   * - SHIFT, FF
     - +7,623.4
     - +7,600.5
     - +12.2
     - +12.2

Views against release 1.5
-------------------------

Every view but the LEF's pins and straps differs. The netlist has 73,339 cells in place of
73,483 and the same 2,347 port bits, with the same port declarations line for line. Its
ties fall from 1,163 to 390 ``TIEHIx1`` where the SRAM write-mask pins share them, and its
scan flops rise from 15,102 to 15,162. The SPEF has 74,932 nets in place of 75,073, with
143.5 against 148.7 pF at SS.

The SDCs keep their line counts (7,016, 7,024 and 7,316) and differ in 8,970, 8,970 and
9,354 lines. With each budget's reference pin taken out, they differ in one line each, the
divided clock's source pin (``_069567_/Y`` in place of ``_061280_/Y``), so every budget is
kept. Each budget names a register of the new layout, for example
``u_lane_xbar.g_slot[10].g_byte[3].assembly_n[4]`` for the 2,110 core budgets of FULL. The
committed constraints are those of release 1.5.

The models have the same 2,347 pins. At FULL and SS, 1,920 pin capacitances change by more
than 0.01 fF, 897 at ``bus_data`` and 868 at ``pipe_rx_data``, by -0.75 to +2.26 fF
(``bus_data[463]``). The pins of ``sts_txq_depth`` carry at most 2.05 fF (1.91 fF) and
those of ``scan_in`` 0.61 fF, as before.

The GDS has 283 cells in place of 285 and 1,102,170 instances in the top cell in place of
1,105,262. Its boundary and the pin shapes and labels on M4 (40/2, 40/251), M5 (50/2,
50/251) and M7 (70/2, 70/251) are the same shape for shape, and the shape counts of the top
cell differ on every routing layer but M1 (19/0).

Not checked
-----------

* Sign-off's figures for this layout were not set beside the read-back, and the models
  were not compared with flat timing on sign-off's parasitics.
* Every read-back session logs 869 warnings that an object ``NULL`` is not found, between
  its SDC and SPEF checks (865 on release 1.5's views). The sessions pass, and the warnings
  were not traced.
* ``make views_release_1_4`` was not run, because release 1.3's final database is not in
  the build folder and only a rebuild of release 1.3 would make it. Release 1.4's LEF
  targets were run in their ``same`` mode on its LEF alone.
* The LEF's obstructions are listed, not checked. Whether a top that routes over the block
  on M7 meets the new M7 obstructions was not examined.
* The timing models and views are timed with ``core_pll`` at 1.5 GHz only. TICK_LEN's
  settings for 1.55 and 1.6 GHz change no view, and no view was built for a faster
  ``core_pll``.
* The GDS was compared by shape counts and pin layers, not by a geometric difference of
  the routing, and only the open timer read the views.
