Views 1
=======

The hand-off views were rebuilt with the view rules of commit 9cf8f12 and read
back once in the open timer (OpenROAD 26Q2 with OpenSTA 3.1.0). The layout was
a copy of the one that "Sign-off 3" signed off: its final DEF and GDS have the
same checksums as that run's inputs (``af8cf18b…`` and ``f5ceea04…``). Make was
told not to rebuild the layout (``-o``), and the views went to a folder of
their own.

.. code-block:: text

   make views_load FLOW_WORK=build/views_flow VIEWS=build/views_dev PNR_THREADS=4 \
     -o build/views_flow/results/asap7/furling_lwc/base/6_final.odb \
     -o build/views_flow/results/asap7/furling_lwc/base/5_route.odb \
     -o build/views_flow/final/furling_lwc.gds

The command rebuilt the 14 views written from the database, since the view
rules had changed (the GDS copy was current), and then ran the read-back. It took 5 min 56 s in all, and the read-back alone about
4 minutes on 4 threads. It ended with exit 0.

What was loaded
---------------

One session read the platform's technology and cell LEFs and its SS, TT and FF
libraries, with the SRAM's single Liberty in each corner. It then read:

* the layout netlist, linked as ``furling_lwc`` (83,109 cells, 2,347 ports),
* the abstract LEF, whose pin shapes were checked against the die edges and
  the edge that each pin group belongs on,
* the six timing models, whose ports were compared with the netlist's by name
  and direction, and whose arcs were counted,
* the FULL, HALF and SHIFT SDCs, each as its own mode, on the layout netlist.
  Any warning while an SDC is read fails the run,
* the three SPEF files, each in the three scenes of its corner, with a check
  that every driver with a load is annotated.

The worst setup and hold slack was then found in each of the nine scenes.

What was found
--------------

Every check passed. Excerpts of the output:

.. code-block:: text

   netlist: 83109 cells, 2347 ports
   lef: 221.94 x 110.97 um
   lef pin shapes: north 1057 south 1155 west 135 supply 2
   lef obstructions: LVTN 7748 LVTP 7757 RVTN 13469 RVTP 13472 SLVTN 6045 SLVTP 6045 M1 18 M2 630 M3 1641 M4 1096 M5 3293 M6 953 M7 1973
   furling_lwc_full_ss: 2347 pins, arcs hold 1186 setup 1190 {Reg Clk to Q} 2304 combinational 2 width 3 period 3 {min clock tree path} 3 {max clock tree path} 3
     inputs without a check: 3 (scan_clk scan_en test_mode ...)
     outputs without an arc: 0
   sdc full: 0 warnings, 0 unmatched objects
   sdc half: 0 warnings, 0 unmatched objects
   sdc shift: 0 warnings, 0 unmatched objects
   spef ss: {Found 1724 unannotated drivers.} {Found 0 partially unannotated drivers.}, 1724 of them drive no load
   views load: passed

The other five timing models gave the same pins and arc counts as
``furling_lwc_full_ss``. The three inputs without a check are held by case
analysis in FULL and HALF. The two combinational arcs run from ``core_rst_n``
to ``bus_valid``, which the reset withdraws through logic. The 1,724 drivers
without parasitics are unconnected outputs, such as the carry outputs of full
adders, and have no wire to extract.

The slack on the views is close to sign-off's but not equal, because sign-off
extracts its own parasitics and reads its own copy of the sequential libraries.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, views (ps)
     - Setup, Sign-off 3 (ps)
     - Hold, views (ps)
     - Hold, Sign-off 3 (ps)
   * - FULL, SS
     - 8.7
     - 16.2
     - 31.5
     - 30.9
   * - FULL, TT
     - 115.2
     - 114.2
     - 19.1
     - 18.9
   * - FULL, FF
     - 164.5
     - 163.6
     - 12.3
     - 12.2
   * - HALF, SS
     - 43.1
     - 52.7
     - 31.5
     - 30.9
   * - HALF, TT
     - 230.8
     - 218.1
     - 19.1
     - 18.9
   * - HALF, FF
     - 264.4
     - 253.1
     - 12.3
     - 12.2
   * - SHIFT, SS
     - 7,269.6
     - 7,243.7
     - 31.8
     - 14.1
   * - SHIFT, TT
     - 7,544.0
     - 7,526.1
     - 20.1
     - 17.5
   * - SHIFT, FF
     - 7,698.9
     - 7,684.8
     - 12.6
     - 12.2

The views are 7.5 ps (FULL) and 9.6 ps (HALF) more pessimistic in setup at SS,
and positive everywhere.

Unmatched objects fail the run
------------------------------

To see that the check can fail, the same command was run with ``-o views`` on
a copy of the view folder whose FULL SDC had one more line,
``set_false_path -hold -to [get_pins {u_bus_out.no_such_flop/D}]``. It ended
with exit 2:

.. code-block:: text

   sdc full: 2 warnings, 2 unmatched objects
   FAIL sdc full: warnings while reading furling_lwc_full.sdc
     [WARNING STA-0363] pin 'u_bus_out.no_such_flop/D' not found.
     [WARNING STA-0473] no valid objects specified for -to.
   Error: views_load.tcl, 213 views load: 1 failures

GDS
---

The GDS was opened in KLayout's Python module apart from the read-back. Its top
cell is ``furling_lwc``, and it holds 16 instances of ``fakeregfile_64x64``,
each an empty cell, so the SRAMs are black boxes in it.

Open points
-----------

* The timer warned 112 times, while loading the three corners, that the half
  adder, XOR and XNOR cells of the FF library have timing groups that the SS
  library lacks. These are the platform's libraries. The views themselves
  were written one corner at a time and do not mix them.
* The worst SHIFT hold at SS on the views (31.8 ps) is far from sign-off's
  (14.1 ps). The difference was not traced. The other corners and modes agree
  within 2.6 ps in hold.
* The timing models were not compared with the flat timing of the netlist in
  a wrapper, so their arcs are checked by count and ports only.
* The read-back is a recorded run. It is not part of ``make views``,
  ``make ci`` or ``make signoff``.
