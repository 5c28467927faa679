Views 2
=======

The hand-off views were built again by ``make views_load`` from the layout that
"Sign-off 4" signed off (the working tree's ``make flow`` at commit 4828fa5, whose
final DEF is byte for byte the one that the clean checkout built), into
``build/views``, and read back once in the open timer in the same way as
"Views 1". It took 4 minutes on 4 threads and ended with exit 0.

.. code-block:: text

   netlist: 78276 cells, 2347 ports
   lef: 221.94 x 110.97 um
   lef pin shapes: north 1057 south 1155 west 135 supply 2
   sdc full: 0 warnings, 0 unmatched objects
   views load: passed

Every Liberty model matched the netlist's ports, with no output lacking an arc and only
``scan_clk``, ``scan_en`` and ``test_mode`` without a check. Each SPEF left 1,724
drivers unannotated, all of them outputs that drive no load. The three mode SDCs read
with no warning and no unmatched object.

Worst slack on the views against "Sign-off 4", in ps:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, views
     - Setup, sign-off
     - Hold, views
     - Hold, sign-off
   * - FULL, SS
     - 12.0
     - 14.1
     - 26.8
     - 27.6
   * - FULL, FF
     - 159.3
     - 159.9
     - 10.8
     - 9.9
   * - HALF, SS
     - 66.4
     - 74.9
     - 26.8
     - 27.6
   * - HALF, FF
     - 269.4
     - 254.2
     - 10.8
     - 8.6
   * - SHIFT, SS
     - 7,527.1
     - 7,450.1
     - 23.6
     - 15.8
   * - SHIFT, FF
     - 7,745.0
     - 7,707.5
     - 11.7
     - 8.8

The views are an open timer's reading with the platform's RC rules, and sign-off uses
its own extraction and copy of the libraries, so the figures are not expected to agree
exactly. As in "Views 1", the SHIFT hold figures differ by more than the others (7.8 ps
at SS), and the cause was not traced. The views were not compared with flat timing of
the netlist.
