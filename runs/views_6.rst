Views 6
=======

The hand-off views of release 1.2 were built with ``make views`` and read back with
``make views_load`` from a build whose ECO final DEF is byte for byte the one that
"Sign-off 7" signed off (``8a97cfa3...``), on the flow of commit 7d9f695. The run
includes the comparison of each timing model with flat timing of the layout netlist
(method in "Views 3"). It ended with exit 0.

.. code-block:: text

   make views views_load PNR_THREADS=4

   netlist: 74903 cells, 2347 ports
   lef: 221.94 x 110.97 um
   lef pin shapes: north 1057 south 1155 west 135 supply 2
   sdc full: 0 warnings, 0 unmatched objects
   sdc half: 0 warnings, 0 unmatched objects
   sdc shift: 0 warnings, 0 unmatched objects
   views compare: passed, report in build/flow/views/compare/report.txt
   views load: passed

Over the six models the most optimistic difference is +2.4 ps (``pipe_rx_data[706]``,
hold, FULL at SS) and the most pessimistic on clocked groups -1.9 ps
(``sts_core_edge``, setup, FULL at FF), within the bound of 5 ps optimistic and 10 ps
pessimistic, as in "Views 5".

Against release 1.1
-------------------

The port list of the views' netlist (``module furling_lwc`` and its 35 declarations)
is the same as release 1.1's. In the LEF the header, the size and all 2,349 pin
shapes are the same, line for line. The obstructions are not:

.. code-block:: text

   diff <(release 1.1 LEF without OBS) <(release 1.2 LEF without OBS)    no difference
   OBS layers with the same shapes:        M1
   OBS layers whose shapes changed:        M2 to M7, LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP
   diff of the two LEFs:                   8,963 lines, all in OBS

The abstract writes each layer's obstruction from the shapes inside the block, so
the ECO's 3,328 rerouted nets change the metal obstructions, and its new and
swept cells change the threshold implant shapes. A top routes over none of M1 to M7
of the block, so the changed obstructions leave its routing as it was, but the LEF
file is not the same as release 1.1's. Writing whole-layer obstructions instead would
keep the LEF the same from one ECO to the next; the views were not changed for this
release.

Worst slack on the views against "Sign-off 7", in ps:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, views
     - Setup, sign-off
     - Hold, views
     - Hold, sign-off
   * - FULL, SS
     - 4.1
     - 2.9
     - 34.8
     - 33.7
   * - FULL, FF
     - 160.2
     - 161.6
     - 11.4
     - 9.5
   * - HALF, SS
     - 29.6
     - 43.7
     - 34.8
     - 33.7
   * - HALF, FF
     - 263.8
     - 246.5
     - 11.4
     - 9.5
   * - SHIFT, SS
     - 9,143.0
     - 7,298.8
     - 34.8
     - 26.9
   * - SHIFT, FF
     - 9,526.8
     - 7,656.8
     - 12.3
     - 9.5

The SHIFT setup on the views reads about 1.8 ns more than sign-off's. The cause is
traced in "Paths 1": with ``scan_en`` held high the kit's clock gate Liberty passes
no clock edge in the open timer, so the read-back leaves the gated registers
unclocked. The views' SDC is not the cause and was left as it is.
