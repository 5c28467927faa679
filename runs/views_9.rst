Views 9
=======

The hand-off views of release 1.5 were built from copies of the final database, SDC, DEF
and GDS of the release 1.5 layout (final DEF ``98472d06...``), read back in every mode and
corner and compared with flat timing, on the flow of commit 232d2e6. Their LEF was
compared with release 1.4's, written by the same script from a rebuilt release 1.4 final
database whose DEF is that of "Sign-off 9" (``22a64e3b...``). The whole sequence took 7.6
minutes with at most three sessions of four threads side by side.

.. code-block:: text

   make -j 2 views VIEWS=build/views FLOW_WORK=build/views15_work PNR_THREADS=4 \
     VIEW_DATABASE=build/views15_src/6_final.odb VIEW_GDS=build/views15_src/furling_lwc.gds \
     LEF_BEFORE_DATABASE=build/views15_before/furling_lwc.odb LEF_BEFORE_VIEWS=build/views15_before
   make views_lef_compare; make views_lef_order_fails                   (the same variables)
   make -j 3 views_compare; make -j 3 views_load
   make views_load_fails; make views_compare_fails

   netlist: 73701 cells, 2347 ports
   lef: 219.24 x 109.62 um
   lef pin shapes: north 1057 south 1155 west 135 supply 2
   sdc full: 0 warnings, 0 unmatched objects
   sdc half: 0 warnings, 0 unmatched objects
   sdc shift: 0 warnings, 0 unmatched objects
   views compare: passed
   views load: passed, worst setup and hold (ps) in build/views15_work/views/load/slack.txt
   FAIL shift ss: 13168 registers clocked without a rising edge      (views_load_fails, as required)
   FAIL full_ff bus_data slot 00: setup -197.55 ps pessimistic ...   (views_compare_fails, as required)
   FAIL edge north: pin order changed at 2 of 1057 places, first place 1: bus_data[1] where
     bus_data[0] was                                                 (views_lef_order_fails, as required)

Model against flat timing
-------------------------

The comparison passes at every port of both models at every corner, within 1.64 ps of
optimism and 1.42 ps of pessimism on the clocked groups. The table gives each group's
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
     - 1.64 / 0.83
     - 1.18 / 0.69
     - 1.03 / 0.45
     - 1.64 / 0.83
     - 1.18 / 0.69
     - 1.03 / 0.45
   * - ``pipe_rate``
     - 0.72 / -
     - 0.51 / -
     - 0.39 / -
     - 0.72 / -
     - 0.51 / -
     - 0.39 / -
   * - ``bus_data`` slots
     - 0.83 / 0.91
     - 0.87 / 0.86
     - 0.89 / 1.04
     - 0.54 / 0.44
     - 0.62 / 0.73
     - 0.62 / 0.79
   * - ``bus_valid``, ``bus_ready``
     - 0.74 / 0.56
     - 0.72 / 0.58
     - 0.80 / 0.82
     - 0.42 / 0.04
     - 0.60 / 0.40
     - 0.54 / 0.54
   * - ``sts_txq_depth``
     - 0.64 / -
     - 0.64 / 0.19
     - 0.70 / 0.48
     - 0.87 / 0.17
     - 0.41 / -
     - 0.44 / 0.17
   * - other ``sts_*``
     - 0.71 / 1.42
     - 0.74 / 1.17
     - 0.80 / 1.27
     - 0.40 / 1.42
     - 0.56 / 1.17
     - 0.59 / 1.26
   * - ring
     - 0.44 / 0.35
     - 0.30 / 0.11
     - 0.26 / 0.09
     - 0.44 / 0.35
     - 0.30 / 0.11
     - 0.26 / 0.09
   * - resets
     - \- / 213.0
     - \- / 159.0
     - \- / 131.3
     - \- / 279.8
     - \- / 203.9
     - \- / 164.8
   * - ``scan_in``, ``scan_out``
     - \- / 289.3
     - \- / 223.7
     - \- / 190.0
     - \- / 355.9
     - \- / 268.4
     - \- / 223.0

The largest optimism is at ``pipe_rx_status[42]`` (lane 14), hold at SS in both modes, and
the largest pessimism on a clocked group at ``sts_core_edge``, setup at SS. The resets and
scan ports have no pessimism bound. Lines of the comparison's report for HALF at SS:

.. code-block:: text

   group                  ports  setup hi setup lo   hold hi  hold lo  worst port
   bus_valid, bus_ready       2      0.42    -0.04      0.36     0.29  bus_ready setup
   pipe lane 14              72      0.55    -0.83      1.64    -0.01  pipe_rx_status[42] hold
   ring                      34      0.31    -0.21      0.44    -0.35  ring_in[10] hold
   sts                       29      0.33    -1.42      0.87    -0.04  sts_core_edge setup
   views compare: passed

The miss at ``sts_txq_depth`` is gone. Its three failures of releases 1.3 and 1.4 ("Views
8") now read well inside the bound:

.. list-table::
   :header-rows: 1

   * - ``sts_txq_depth[3]`` hold, optimistic by (ps)
     - Release 1.4
     - Release 1.5
   * - FULL, SS
     - 6.17
     - 0.50
   * - HALF, SS
     - 6.58
     - 0.87
   * - HALF, TT
     - 5.19
     - 0.39

Bit 3 is still the worst of the 16 bits, and the bits read 0.45 to 0.87 ps at HALF and SS.
The port nets are short now. Measured from each pin's middle to its buffer's, along both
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
   * - ``sts_txq_depth[3]``
     - 17.7
     - 0.60, 2.45
     - 2.96
     - 0.87
   * - ``sts_txq_depth[8]``
     - 22.1
     - 0.38, 2.44
     - 2.95
     - 0.72
   * - ``sts_txq_depth[0]``
     - 18.8
     - 0.33, 3.25
     - 3.76
     - 0.72
   * - ``sts_txq_depth[14]``
     - 4.6
     - 0.16, 0.65
     - 1.16
     - 0.45

The port buffers after placement
--------------------------------

The comparison passes, but the final layout does not keep every port buffer beside its
pin. "Placement 2" found all 2,342 within 6.11 um of their pins after placement. In the
final database 604 of the 2,347 cells on port nets stand more than 6.2 um from their pins
(mean 5.5 um, 38.8 um at ``bus_data[962]`` among the data ports, 42.9 um at the
``core_pll`` root buffer). Two steps of the tree stage move them, as the placed, tree and
final databases show:

* The tree stage's hook buffers every data input whose port net reaches anything but a
  ``BUF*`` cell (``flow/cts_pre.tcl``, input port buffers). After placement the port cells
  of 1,136 inputs, ``sts_txq_depth`` among them, were ``HB1xp67`` delay cells, so those
  inputs and one whose net reached logic got a new ``BUFx4`` each (1,137), wherever the
  insertion put it, and the delay cells were gone by the end of the stage. ``sts_txq_depth[3]``'s delay cell ``input1219`` stood
  6.04 um from the pin after placement, and its new buffer ``sts_txq_depth_3__port14536``
  stands 17.66 um away. 154 of the 1,137 new buffers stand more than 6.2 um from their pins,
  all 16 of ``sts_txq_depth`` from 4.6 to 22.1 um.
* The port buffers are set free for the tree stage's repairs, which moved output port cells
  along the edge. ``output2207`` of ``bus_data[962]`` moved 32.7 um, from 6.09 to 38.81 um
  from its pin. 416 of the 1,152 outputs end more than 6.2 um from their pins.

Neither was changed here. Both leave the port nets within the bound of the model comparison
on this layout.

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
sets them, release 1.4's LEF compared with itself passed, and the swap and the one-track
move of ``bus_ready`` (``make views_lef_compare_fails``) each failed as required. A port
moved to the west edge in a hand-made copy failed as ``FAIL pin bus_ready: edge north ->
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
     - +21.7
     - +29.5
     - +27.8
   * - FULL, TT
     - +117.1
     - +120.2
     - +18.2
     - +15.9
   * - FULL, FF
     - +163.7
     - +163.1
     - +11.3
     - +10.2
   * - HALF, SS
     - +70.1
     - +102.2
     - +29.5
     - +27.8
   * - HALF, TT
     - +192.1
     - +187.5
     - +18.2
     - +15.9
   * - HALF, FF
     - +238.0
     - +233.8
     - +11.3
     - +10.2
   * - SHIFT, SS
     - +7,353.9
     - +7,403.5
     - +30.3
     - +27.8
   * - SHIFT, TT
     - +7,559.9
     - +7,590.1
     - +18.4
     - +17.8
   * - SHIFT, FF
     - +7,665.7
     - +7,686.6
     - +12.2
     - +11.7

Against release 1.4's views, built here from the same copy of its database, every view
differs. The netlist has 73,701 cells in place of 74,487 and the same 2,347 port
declarations, the SPEF 75,292 nets in place of 76,081 (142.3 against 156.4 pF at SS), and
the SDCs keep every budget with new reference registers (about 9,000 lines each).

Not checked
-----------

* The read-back was not compared with sign-off's figures for release 1.5, and the models
  were not compared with flat timing on sign-off's parasitics, since no sign-off run of this
  layout was at hand.
* ``make views_release_1_4`` was not run after its change of folders. Release 1.3's build
  folder was not present, so only its LEF targets were run, in their ``same`` mode on
  release 1.4's LEF, which "Views 8" found byte for byte release 1.3's.
* The port buffers that the tree stage moves or adds (above) were not traced further than
  the databases of the placement, tree and final stages.
* Only the open timer read the views, and the GDS was not compared with release 1.4's.
