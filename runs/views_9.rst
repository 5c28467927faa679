Views 9
=======

The hand-off views of release 1.5 were built from copies of the final database, SDC, DEF
and GDS of the release 1.5 layout, read back in every mode and corner and compared with
flat timing, with the scripts of commit 0e3752c. This record was redone on the release
layout (final DEF ``2795d7fe...``), rebuilt from its routed repair stage after commit
b8e339b, which makes that stage keep a fifth of the slew limit in hand. Its placed and tree
databases are byte for byte those of the layout of commit 0e3752c (final DEF
``b95d8b9d...``), so it differs from that layout in the routed repair and the power
recovery alone. The earlier layouts, that one and the first (final DEF ``98472d06...``),
are cited only in the comparison at ``sts_txq_depth``. The LEF was compared with release
1.4's, written by the same script from a rebuilt release 1.4 final database whose DEF is
that of "Sign-off 9" (``22a64e3b...``). The runs took 8.6 minutes in all, release 1.4's
views included, with at most three sessions of four threads side by side.

.. code-block:: text

   make -j 3 views VIEWS=build/views FLOW_WORK=build/views15_work PNR_THREADS=4 \
     VIEW_DATABASE=build/views15_src/6_final.odb VIEW_GDS=build/views15_src/furling_lwc.gds \
     LEF_BEFORE_DATABASE=build/views15_before/furling_lwc.odb LEF_BEFORE_VIEWS=build/views15_before
   make views_lef_compare; make views_lef_order_fails                   (the same variables)
   make -j 3 views_compare; make -j 3 views_load
   make views_load_fails; make views_compare_fails
   make port_buffers PORT_BUFFER_DEF=build/views15_src/furling_lwc.def

   netlist: 73483 cells, 2347 ports
   lef: 219.24 x 109.62 um
   lef pin shapes: north 1057 south 1155 west 135 supply 2
   sdc full: 0 warnings, 0 unmatched objects
   sdc half: 0 warnings, 0 unmatched objects
   sdc shift: 0 warnings, 0 unmatched objects
   views compare: passed
   views load: passed, worst setup and hold (ps) in build/views15_work/views/load/slack.txt
   port buffers: PASS
   FAIL shift ss: 13168 registers clocked without a rising edge      (views_load_fails, as required)
   FAIL full_ff bus_data slot 00: setup -160.71 ps pessimistic ...   (views_compare_fails, as required)
   FAIL edge north: pin order changed at 2 of 1057 places, first place 1: bus_data[1] where
     bus_data[0] was                                                 (views_lef_order_fails, as required)

Model against flat timing
-------------------------

The comparison passes at every port of both models at every corner, within 1.76 ps of
optimism and 1.73 ps of pessimism on the clocked groups. The table gives each group's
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
     - 1.76 / 0.26
     - 0.83 / 0.19
     - 0.54 / 0.14
     - 1.76 / 0.26
     - 0.83 / 0.19
     - 0.54 / 0.14
   * - ``pipe_rate``
     - 0.96 / 0.06
     - 0.44 / -
     - 0.22 / -
     - 0.96 / 0.06
     - 0.44 / -
     - 0.22 / -
   * - ``bus_data`` slots
     - 0.93 / 0.52
     - 0.89 / 0.87
     - 0.92 / 1.19
     - 0.79 / 0.02
     - 0.70 / 0.79
     - 0.69 / 1.12
   * - ``bus_valid``, ``bus_ready``
     - 0.85 / 0.24
     - 0.75 / 0.50
     - 0.83 / 0.97
     - 1.04 / -
     - 0.57 / 0.64
     - 0.60 / 0.97
   * - ``sts_txq_depth``
     - 0.86 / -
     - 0.72 / 0.24
     - 0.80 / 0.67
     - 1.13 / -
     - 0.52 / 0.03
     - 0.57 / 0.42
   * - other ``sts_*``
     - 0.92 / 1.73
     - 0.90 / 1.17
     - 0.92 / 1.42
     - 0.71 / 1.73
     - 0.77 / 1.16
     - 0.88 / 1.41
   * - ring
     - 0.35 / 0.61
     - 0.14 / 0.58
     - 0.10 / 0.37
     - 0.35 / 0.61
     - 0.14 / 0.58
     - 0.10 / 0.37
   * - resets
     - \- / 193.9
     - \- / 146.8
     - \- / 122.6
     - \- / 296.3
     - \- / 224.9
     - \- / 188.2
   * - ``scan_in``, ``scan_out``
     - \- / 264.0
     - \- / 203.6
     - \- / 171.8
     - \- / 342.8
     - \- / 254.9
     - \- / 209.5

The largest optimism is at ``pipe_rx_status[39]`` and ``pipe_rx_valid[13]`` (lane 13),
hold at SS in both modes, and the largest pessimism on a clocked group at
``sts_core_edge``, setup at SS. The resets and scan ports have no pessimism bound. Lines
of the comparison's report for HALF at SS:

.. code-block:: text

   group                  ports  setup hi setup lo   hold hi  hold lo  worst port
   bus_valid, bus_ready       2      0.45     0.42      1.04     0.58  bus_ready hold
   pipe lane 13              72      1.16    -0.19      1.76    -0.04  pipe_rx_status[39] hold
   ring                      34      0.20    -0.61      0.35     0.01  ring_out_valid setup
   sts                       29      0.55    -1.73      1.13     0.45  sts_core_edge setup
   views compare: passed

``sts_txq_depth`` stays well inside the bound. Its three failures of releases 1.3 and 1.4
("Views 8") read:

.. list-table::
   :header-rows: 1

   * - ``sts_txq_depth[3]`` hold, optimistic by (ps)
     - Release 1.4
     - Release 1.5, first layout
     - Release 1.5, ``b95d8b9d``
     - Release 1.5
   * - FULL, SS
     - 6.17
     - 0.50
     - 0.88
     - 0.86
   * - HALF, SS
     - 6.58
     - 0.87
     - 1.16
     - 1.13
   * - HALF, TT
     - 5.19
     - 0.39
     - 0.16
     - 0.15

Bit 3 is still the worst of the 16 bits, and the bits read 0.83 to 1.13 ps at HALF and SS.
The port nets measure as on the layout ``b95d8b9d``, whose placement the release layout
keeps. They are shorter than on the first layout, yet the optimism at SS is about 0.3 ps
larger, and it grows only a little with the net. The four bits with about 2 um of port net
(10, 11, 14 and 15) read 0.83 to 0.94 ps and the other twelve, with 4.9 to 6.4 um, 0.91 to
1.13 ps. The port nets were measured from each pin's middle to its buffer's, along both
axes, with resistance and capacitance from the views' SS SPEF and the pin capacitance from
the HALF SS model:

.. list-table::
   :header-rows: 1

   * - Port
     - Pin to buffer (um)
     - Port net (kohm, fF)
     - Model pin (fF)
     - Optimism, HALF SS (ps)
   * - ``sts_txq_depth[3]``, release 1.4
     - 69.1
     - 2.14, 11.1
     - 11.65
     - 6.58
   * - ``sts_txq_depth[3]``, first layout
     - 17.7
     - 0.60, 2.45
     - 2.96
     - 0.87
   * - ``sts_txq_depth[3]``
     - 5.4
     - 0.25, 1.18
     - 1.69
     - 1.13
   * - ``sts_txq_depth[13]``
     - 6.4
     - 0.18, 1.40
     - 1.91
     - 1.11
   * - ``sts_txq_depth[10]``
     - 1.7
     - 0.12, 0.29
     - 0.80
     - 0.94
   * - ``sts_txq_depth[11]``
     - 2.0
     - 0.11, 0.29
     - 0.81
     - 0.83

Port buffers
------------

``make port_buffers`` read the copy of the final DEF and passed:

.. code-block:: text

   port buffers: 2343 ports checked, clock ports core_pll,pclk,ring_clk,scan_clk left out
   port buffers: pin to buffer mean 4.25 um, median 4.51 um, most 8.50 um, limit 10.00 um
     pipe_rx_data[935] hold17040 8.50 um
     pipe_rx_data[951] hold17016 7.66 um
     pipe_rx_data[946] hold17034 7.30 um
     pipe_rx_data[569] hold17022 6.65 um
     pipe_rx_data[526] hold17030 6.41 um
   port buffers: PASS

The five farthest cells are hold buffers. In the placed, tree and final databases, 2,329
ports have their ``BUFx4`` as the only cell on the port net, at the place and size it had
after placement. Two kinds of port differ:

* The tree stage's hold repair put an ``HB1xp67`` hold buffer between the pin and the port
  buffer of 13 ``pipe_rx_data`` inputs in lanes 6, 8, 10, 13 and 14, counted again on the
  release layout. These stand 3.11 to 8.50 um from their pins, at the same places in the
  tree and final databases, and their ``BUFx4`` port buffers, still fixed in place, 2.97
  to 6.07 um. The check accepts a hold buffer as the port's buffer, so its figures for
  these ports are the hold buffers'.
* ``test_mode``'s port buffer becomes a ``BUFx12f`` (SLVT) at the tree stage, whose
  middle lies 0.30 um further east. This is deliberate. The step "test_mode port buffer
  strong" of flow/cts_post.tcl sizes it up because the net runs about 155 um from the
  pin to the ``pclk`` test mux. It stands 1.68 um from its pin, and ``scan_en``'s
  ``BUFx4`` 1.34 um.

Without the hold buffers, every port buffer stands within 6.38 um of its pin
(``pipe_rx_status[37]``), with the same mean and median. The buffers of
``sts_txq_depth`` stand 1.67 to 6.35 um from their pins. The check leaves the clock ports
out. The root buffers of ``pclk``, ``ring_clk`` and ``scan_clk`` stand within 3.62 um of
their pins. ``core_pll`` drives its root buffer and the divider register, 43.2 and 43.5 um
away.

LEF against release 1.4
-----------------------

Release 1.4's LEF was written by ``flow/views_abstract.tcl`` from its final database, as
the comparison's rule does. Every signal pin and supply strap moves, and each edge keeps
its pin count, layer and order. Lines of ``make views_lef_compare``:

.. code-block:: text

   size: 221.94 BY 110.97 ; -> 219.24 BY 109.62 ;: -2.700 by -1.350 um
   supply pin VDD: 25 -> 25 shape lines, moved
     old: 24 vertical on M7, width 0.288, pitch 9.152, centres x = 5.130 to 215.626, y = 1.071 to 109.899
     new: 24 vertical on M7, width 0.288, pitch 9.024, centres x = 5.152 to 212.704, y = 1.071 to 108.549
   edge north: 1057 -> 1057 pins, order kept, M5, pitch 0.144 (least 0.096) -> 0.144 (least 0.096) um,
     moves -2.592 to -0.096 um, mean -1.350 um
     sts_txq_depth: 16 pins, M5, at 108.300 to 109.740 um, pitch 0.096 -> 0.096 um, moves -1.344 to
     -1.344 um, mean -1.344 um
   edge south: 1155 -> 1155 pins, order kept, M5, pitch 0.144 (least 0.096) -> 0.144 (least 0.096) um,
     moves -2.592 to -0.096 um, mean -1.350 um
   edge west: 135 -> 135 pins, order kept, M4, pitch 0.768 -> 0.768 um, moves -0.672 to -0.672 um,
     mean -0.672 um
   signal pins: 2347 in the old LEF, 2347 in the new, 2347 moved, 0 failures
   obstructions unchanged: none

Each bus slot and PIPE lane moves as a whole, from 0.096 um west (slot and lane 0) to 2.592
um west (slot and lane 15), since the columns are 13.57 um wide in place of 13.74 um. The
centre groups move 1.344 um west and the west edge's pins 0.672 um south. "Furling-LWC
integration", section "Release 1.5", gives the table by edge.

With bus_data[0] and bus_data[1] swapped in a copy of the LEF, the comparison failed on the
north edge's order, as ``make views_lef_order_fails`` requires. With
``LEF_COMPARE_PINS=same`` and ``LEF_COMPARE_SUPPLY=same``, as ``make views_release_1_4``
sets them, release 1.4's LEF written again from its database compared with the first copy
passed, and the swap and the one-track move of ``bus_ready`` (``make
views_lef_compare_fails``) each failed as required. ``bus_ready`` moved to the west edge
in a hand-made copy of release 1.5's LEF failed as ``FAIL pin bus_ready: edge north ->
west``.

Read-back
---------

Every session passed. Worst slack in ps, with release 1.4's read-back ("Views 8"):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, release 1.4
     - Setup, release 1.5
     - Hold, release 1.4
     - Hold, release 1.5
   * - FULL, SS
     - +21.3
     - +20.1
     - +29.5
     - +30.4
   * - FULL, TT
     - +117.1
     - +115.7
     - +18.2
     - +19.4
   * - FULL, FF
     - +163.7
     - +163.0
     - +11.3
     - +12.2
   * - HALF, SS
     - +70.1
     - +84.0
     - +29.5
     - +30.4
   * - HALF, TT
     - +192.1
     - +191.3
     - +18.2
     - +19.4
   * - HALF, FF
     - +238.0
     - +236.9
     - +11.3
     - +12.2
   * - SHIFT, SS
     - +7,353.9
     - +7,321.1
     - +30.3
     - +30.4
   * - SHIFT, TT
     - +7,559.9
     - +7,514.5
     - +18.4
     - +19.4
   * - SHIFT, FF
     - +7,665.7
     - +7,623.4
     - +12.2
     - +12.2

Release 1.4's views were built again here from the same copy of its database. Against
them every view differs. The netlist has 73,483 cells in place of 74,487 and the same 2,347
port bits, and the SPEF 75,073 nets in place of 76,081 (148.7 against 156.4 pF at SS). The
SDCs keep every budget and differ in 8,970 to 9,356 lines each, where each budget names a
register of the new layout as its reference and the divided clock a new source pin. The
SHIFT SDC has two more lines, which disable the clock-to-data arc of the ``SDFHx3`` scan
registers in the LVT and SLVT flavours that only the new layout uses.

Not checked
-----------

* Sign-off's checks pass on this layout, but its figures were not set beside the read-back,
  and the models were not compared with flat timing on sign-off's parasitics.
* Why the models' hold optimism at ``sts_txq_depth`` rose by about 0.3 ps at SS against the
  first layout, with shorter port nets, was not traced.
* The 13 hold buffers ahead of port buffers were found in the databases of the placement,
  tree and final stages, and not traced into the hold repair itself. ``make port_buffers``
  passes with them, since it takes a hold buffer for a port buffer.
* ``make views_release_1_4`` was not run. Release 1.4's LEF targets were run in their
  ``same`` mode on its LEF alone, which "Views 8" found byte for byte release 1.3's.
* Only the open timer read the views, and the GDS was not compared with release 1.4's.
