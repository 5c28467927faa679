Views 7
=======

The hand-off views of release 1.3 were built and read back from the candidate build of
commit 2dafbb6 in the working tree, whose final DEF is byte for byte the one of "Sign-off
8" (``218bf34c...``), on the flow of commit a1c3d11 (the views' rules of 2dafbb6 and the
LEF comparison). The first command stopped at the comparison of the timing models with
flat timing. The second ran the read-back and the LEF comparison with that comparison
taken as done, so that its failure is recorded and the rest still ran.

.. code-block:: text

   make views views_load views_load_fails PNR_THREADS=4
   make -k -o views_compare views_load views_load_fails views_lef_compare \
     views_lef_compare_fails PNR_THREADS=4

   netlist: 74487 cells, 2347 ports
   lef: 221.94 x 110.97 um
   lef pin shapes: north 1057 south 1155 west 135 supply 2
   sdc full: 0 warnings, 0 unmatched objects
   sdc half: 0 warnings, 0 unmatched objects
   sdc shift: 0 warnings, 0 unmatched objects
   FAIL full_ss sts: hold 6.18 ps optimistic at sts_txq_depth[3], bound 5.0
   FAIL half_ss sts: hold 6.58 ps optimistic at sts_txq_depth[3], bound 5.0
   FAIL half_tt sts: hold 5.19 ps optimistic at sts_txq_depth[3], bound 5.0
   views compare: 3 failures, report in build/flow/views/compare/report.txt
   views load: passed, worst setup and hold (ps) in build/flow/views/load/slack.txt
   FAIL shift ss: 13168 registers clocked without a rising edge   (views_load_fails, as required)
   size: 221.94 BY 110.97 ; -> 221.94 BY 110.97 ;: same
   supply pin VDD: 22 -> 25 shape lines, moved
   supply pin VSS: 22 -> 25 shape lines, moved
   signal pins: 2347 in the old LEF, 2347 in the new, 0 differences
   FAIL pin bus_ready: shapes differ                               (views_lef_compare_fails, as required)

Model against flat timing
-------------------------

The comparison fails. At ``sts_txq_depth[3]`` the timing models read hold 6.18 ps (FULL,
SS), 6.58 ps (HALF, SS) and 5.19 ps (HALF, TT) more optimistic than flat timing of the
layout netlist with the views' parasitics, over the 5 ps that integration may rely on.
Every other port of every group stays within the bounds. The cause was not traced. Until
it is, a top that times the block from the models must take 7 ps more hold margin at
``sts_txq_depth`` than the bound in "Furling-LWC integration" gives. "Views 6" read at
most 2.4 ps optimistic on release 1.2's layout.

Read-back against sign-off
--------------------------

Each mode and corner was read back in a session of its own, with the clock gates timed in
SHIFT from the run-time copies of the sequential libraries ("SHIFT read-back"). Worst
slack in ps, the read-back beside sign-off's reading of the same layout ("Sign-off 8"):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, read-back
     - Setup, sign-off
     - Hold, read-back
     - Hold, sign-off
   * - FULL, SS
     - +21.4
     - +24.6
     - +29.5
     - +25.6
   * - FULL, TT
     - +117.1
     - +117.7
     - +18.2
     - +17.6
   * - FULL, FF
     - +163.7
     - +163.7
     - +11.3
     - +9.2
   * - HALF, SS
     - +71.2
     - +79.3
     - +29.5
     - +25.6
   * - HALF, TT
     - +192.1
     - +193.8
     - +18.2
     - +17.6
   * - HALF, FF
     - +238.0
     - +239.0
     - +11.3
     - +9.2
   * - SHIFT, SS
     - +7,353.9
     - +7,365.7
     - +30.3
     - +29.8
   * - SHIFT, TT
     - +7,559.9
     - +7,567.6
     - +18.4
     - +18.2
   * - SHIFT, FF
     - +7,665.7
     - +7,672.3
     - +12.2
     - +10.6

SHIFT no longer reads 1.9 ns off. Its setup lies 6.6 to 11.8 ps under sign-off's, against
up to 8.1 ps in HALF and 3.2 ps in FULL, so SHIFT's largest setup gap is 3.7 ps wider than
HALF's. Its hold lies within 1.6 ps, inside FULL's and HALF's 3.9 ps. The gaps come from
the views' own parasitics, as "SHIFT read-back" found on release 1.2.

Against release 1.2
-------------------

``make views_lef_compare`` wrote release 1.2's LEF with the same script from release
1.2's final database (the ``build/release_1_2`` folder of ``make release_1_2``) and
compared it with release 1.3's. The size and all 2,347 signal pins are the same, shape for
shape. The supply pins moved, since the M7 straps that form them now stand at a pitch of
9.152 um (24 on each rail in place of 21). The port list of the netlist is unchanged
(2,347 ports).

Not checked
-----------

The cause of the models' hold optimism at ``sts_txq_depth[3]`` was not traced. The views
were not read by any other tool than the open timer.
