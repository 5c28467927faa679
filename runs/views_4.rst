Views 4
=======

The hand-off views of release 1.0.1 were built from the working tree's layout
at commit a979227, whose final DEF is byte for byte the one that "Sign-off 5"
signed off, and read back with ``make views_load`` into ``build/views``. The
run includes the comparison of each timing model with flat timing of the layout
netlist (see "Views 3" for the method). It ended with exit 0.

.. code-block:: text

   make views_load PNR_THREADS=4

   netlist: 77600 cells, 2347 ports
   lef: 221.94 x 110.97 um
   lef pin shapes: north 1057 south 1155 west 135 supply 2
   sdc full: 0 warnings, 0 unmatched objects
   sdc half: 0 warnings, 0 unmatched objects
   sdc shift: 0 warnings, 0 unmatched objects
   views compare: passed, report in build/flow/views/compare/report.txt
   views load: passed

Every Liberty model matched the netlist's 2,347 ports, with no output lacking
an arc and only ``scan_clk``, ``scan_en`` and ``test_mode`` without a check.
Each SPEF left 1,723 drivers unannotated, all of them outputs that drive no
load.

Model against flat timing
-------------------------

Largest difference, model slack minus flat slack, over the six models (FULL and
HALF at SS, TT and FF). The bound is 5 ps optimistic on every group and 10 ps
pessimistic on the clocked groups.

.. list-table::
   :header-rows: 1

   * - Figure
     - ps
     - Where
   * - Most optimistic
     - +1.3
     - ``pipe_rx_data[754]``, hold, FULL at SS
   * - Most pessimistic, clocked groups
     - -9.6
     - ``bus_ready``, hold, FULL at SS
   * - Resets and scan
     - never optimistic
     - down to -165 (resets) and -210 (scan), as the latency correction allows

The ``bus_ready`` hold difference is within 0.4 ps of the bound. On the
candidate layout ("Views 3") it was 7.5 ps; its cause was not traced further.

Worst slack on the views against "Sign-off 5", in ps:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, views
     - Setup, sign-off
     - Hold, views
     - Hold, sign-off
   * - FULL, SS
     - 21.7
     - 31.0
     - 21.7
     - 22.4
   * - FULL, FF
     - 164.7
     - 164.4
     - 11.5
     - 10.2
   * - HALF, SS
     - 55.8
     - 59.7
     - 21.7
     - 22.4
   * - HALF, FF
     - 256.8
     - 242.3
     - 11.5
     - 10.2
   * - SHIFT, SS
     - 7,482.9
     - 7,226.8
     - 21.7
     - 22.4
   * - SHIFT, FF
     - 7,757.4
     - 7,573.4
     - 12.2
     - 10.2

The views are the open timer's reading with the platform's RC rules, and
sign-off uses its own extraction, so the figures are not expected to agree
exactly. The SHIFT hold difference of "Views 2" (7.8 ps at SS) is down to
0.7 ps on this layout; its cause, the register that the port budgets count
from, is given in "Views 3".
