Views 12
========

Release 1.7's hand-off views built again from the released layout. "Views 11" built
them from the layout of commit b8a01fb (final DEF ``c902f4c4...``); "Sign-off 12" then
failed on two pins that power recovery left over the slew limit, and commit d30c8c9
(power recovery version 3) gives the released layout, final DEF ``736ec6a9...``, which
differs by one buffer and the masters of a few cells near those pins. The views were
made from the working tree's build of d30c8c9 (``build/flow``), whose final DEF is the
one "Sign-off 13" rebuilt from a clean checkout. Commands as in "Views 11", into
``build/s9_views2``, with release 1.6's LEF from ``build/s9_views/before``:

.. code-block:: text

   make -j 3 views VIEWS=build/s9_views2/views FLOW_WORK=build/s9_views2/work PNR_THREADS=4 \
     SYNTH_DIR=build/s9_views2/synth FLOW_NETLIST=build/s9_views2/netlist/furling_lwc.v \
     VIEW_DATABASE=build/s9_views2/src/6_final.odb VIEW_GDS=build/s9_views2/src/furling_lwc.gds \
     LEF_BEFORE_DATABASE=build/s9_views/before/furling_lwc.odb LEF_BEFORE_VIEWS=build/s9_views/before
   make views_lef_compare; make views_lef_compare_fails; make views_lef_order_fails
   make -j 3 views_compare; make -j 3 views_load; make views_load_fails; make views_compare_fails
   make port_buffers PORT_BUFFER_DEF=build/s9_views2/src/furling_lwc.def

Results
-------

.. code-block:: text

   netlist: 75622 cells, 2347 ports
   lef: 219.24 x 109.62 um
   signal pins: 2347 in the old LEF, 2347 in the new, 0 differences
   supply pin VDD: 25 -> 25 shape lines, same
   supply pin VSS: 25 -> 25 shape lines, same
   views compare: passed
   views load: passed
   FAIL pin bus_ready: shapes differ                     (views_lef_compare_fails, as required)
   FAIL edge north: pin order changed at 2 of 1057 places (views_lef_order_fails, as required)
   FAIL shift ss: 13168 registers clocked without a rising edge (views_load_fails, as required)
   FAIL full_ff bus_data slot 00: setup -143.96 ps pessimistic at bus_data[519], bound 10.0
                                                          (views_compare_fails, as required)
   port buffers: pin to buffer mean 4.25 um, median 4.51 um, most 6.38 um, limit 10.00 um
   port buffers: PASS

Read-back worst slack (ps), setup and hold: FULL SS +22.6 and +25.4, TT +97.8 and +17.1,
FF +141.1 and +12.0; HALF SS +41.0, TT +162.2, FF +201.3 (hold as FULL); SHIFT hold
+25.4, +17.1, +12.0. The models agree with flat timing at every port of both models at
every corner, within 1.86 ps of optimism (``pipe_rx_data[431]``, hold in FULL at SS)
and 1.74 ps of pessimism on the clocked groups (``sts_core_edge``, setup in FULL at SS),
against 1.86 and 1.75 ps in "Views 11". The group tables of "Views 11" stand within
0.05 ps.

Not run: the GDS was not compared beyond its copy; the views were not compared with
sign-off's parasitics.
