Views 5
=======

The hand-off views of release 1.1 were built from the working tree's layout at
commit f629c92, whose final DEF is byte for byte the one that "Sign-off 6" signed
off, and read back with ``make views_load`` into ``build/views``. The run includes
the comparison of each timing model with flat timing of the layout netlist (method
in "Views 3"). It ended with exit 0.

The first read-back of this layout, before commit 58a5645, failed the comparison on
one port: the model read ``sts_txq_depth[2]``'s hold 15.1 ps below flat timing at
SS in FULL (11.0 to 14.7 ps in HALF and at TT), over the 10 ps bound. In release
1.1 the hold buffer on that input drives two inputs of one AO32 cell. The router's
timer times inputs of one gate on one net as switching together, which makes the
cell's falling output earlier, so the model's fall hold table came out about 14 ps
high at every point. The open timer and sign-off time each input on its own. The
model sessions now do the same (a hook named in the router's make include), and the
comparison passes.

.. code-block:: text

   make views_load PNR_THREADS=4

   netlist: 74151 cells, 2347 ports
   lef: 221.94 x 110.97 um
   lef pin shapes: north 1057 south 1155 west 135 supply 2
   sdc full: 0 warnings, 0 unmatched objects
   sdc half: 0 warnings, 0 unmatched objects
   sdc shift: 0 warnings, 0 unmatched objects
   views compare: passed, report in build/flow/views/compare/report.txt
   views load: passed

Model against flat timing, over the six models:

.. list-table::
   :header-rows: 1

   * - Figure
     - ps
     - Where
   * - Most optimistic
     - +2.4
     - ``pipe_rx_data[706]``, hold, FULL at SS
   * - Most pessimistic, clocked groups
     - -1.9
     - ``sts_core_edge``, setup, FULL at FF
   * - Resets and scan
     - never optimistic
     - down to -245 (resets) and -330 (scan), as the latency correction allows

Worst slack on the views against "Sign-off 6", in ps:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, views
     - Setup, sign-off
     - Hold, views
     - Hold, sign-off
   * - FULL, SS
     - 5.0
     - 3.9
     - 34.8
     - 33.7
   * - FULL, FF
     - 160.4
     - 160.3
     - 11.2
     - 9.1
   * - HALF, SS
     - 29.4
     - 44.0
     - 34.8
     - 33.7
   * - HALF, FF
     - 263.8
     - 246.5
     - 11.2
     - 9.1
   * - SHIFT, SS
     - 9,165.3
     - 7,306.9
     - 34.8
     - 26.4
   * - SHIFT, FF
     - 9,537.7
     - 7,660.7
     - 12.3
     - 9.1

The SHIFT setup on the views reads about 1.9 ns more than sign-off's, against
0.26 ns on release 1.0.1 ("Views 4"). Both are far above zero, and the cause was not
traced. The views are the open timer's reading with the platform's RC rules, and
sign-off uses its own extraction.
