Route 1
=======

The clock-tree database of "Clock tree 1" was routed with ``make route`` and finished
with ``make final``, which writes the final database, the DEF and the GDS. ``make flow``
runs every stage from the floorplan, and ``make flow_checks`` checks the routed design
in each mode. From the floorplan to the GDS the run takes about 4 minutes on 8 threads,
and no stage needs more than 2.3 GB.

Signals route on M2 to M7. M1 carries the cells' pins and rails, and the stock ASAP7
setting keeps signal wires off it because they break its spacing rules there. Clocks
route on M4 to M7.

Global route
------------

The global route has no overflow. Its first pass left 948 gcell edges over the
adjusted capacity, all with free tracks, and after timing repair 472 remain. The
edges over the adjusted capacity lie mostly at the centre of the macro band, where the
broadcast crosses between the macro columns. The band densities, cells of the clock
tree and the repairs included, all lie within 10 points of the block's 68.5%.

.. code-block:: text

   [INFO GRT-9010] 948 gcell edges exceed the adjusted capacity by 956 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (127.7, 76.4) (130.0, 78.7) um: 110% of what detailed routing can fill; 2.3% of the die is above 100%.
   grt: centre line M2 2822 tracks, 0 under macros, 193 under straps, 1971 usable
   grt: centre line M4 2267 tracks, 0 under macros, 0 under straps, 1700 usable
   grt: centre line M6 1700 tracks, 0 under macros, 225 under straps, 1106 usable
   grt: centre line crossed by 2169 nets, 4777 usable tracks

.. list-table:: Gcell edges over the adjusted capacity in the first route, by band
   :header-rows: 1

   * - Band
     - Density
     - West third
     - Centre third
     - East third
   * - North strip
     - 63.4%
     - 0
     - 8
     - 2
   * - Crossbar band
     - 60.1%
     - 0
     - 116
     - 30
   * - Macro band
     - 71.7%
     - 45
     - 483
     - 204
   * - Lane strip
     - 72.0%
     - 0
     - 10
     - 2

The centre line is crossed by 2,169 nets against 4,777 usable horizontal tracks, so the
track count of the specification holds with room. ASAP7 has no antenna rules, and the
antenna check after global and detailed routing found no violation.

Detailed route
--------------

The router started from 9,823 violations and reached none in its sixth iteration. The
filler cells then fill every row.

Timing
------

Setup is read at the slow corner and hold at the fast one, in FULL, each corner with
its own reading of the extracted SPEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - Global route
     - Routed
   * - Setup WNS / TNS, ``core_pll``
     - +9.9 / 0 ps
     - -61.1 / -158.5 ps (10 ends)
     - +10.1 / 0 ps
   * - Setup WNS, ``pclk``
     - +110.4 ps
     - -33.5 ps (15 ends)
     - +85.6 ps
   * - Setup WNS, ``ring_clk``
     - +1954.6 ps
     - +1947.1 ps
     - +1959.9 ps
   * - Hold WNS, every clock
     - +10.0 ps
     - +10.0 ps
     - +10.0 ps
   * - Cells (without fill and taps)
     -
     - 81,124
     - 81,124
   * - Area with macros and taps
     -
     - 16,382 um2
     - 16,382 um2 (69% of the core)
   * - SLVT share
     -
     - 9.0%
     -
   * - Router violations
     -
     -
     - 0

The global route's estimate reads setup 70 to 120 ps worse than the extraction, so the
repair there buys little. The worst routed core path is register to register inside
``link_ctrl``, 15 levels from ``u_link_ctrl.lane_map[54]`` to
``u_link_ctrl.wake_ticks[5]``, at +10.1 ps. The next ones end at the other wake timer
and ``pipe_cfg_logical`` bits.

The flow's own static drop analysis of the final database, with the Liberty's default
activity, reads 1.09% on VDD and 1.05% on VSS.

The routed layout is ``doc/layout.png``.

Checks of the routed design
---------------------------

``make flow_checks`` reads the routed database once for each mode. In FULL every check
passes: no constraint matches nothing, no endpoint is unconstrained, slack is
positive, the macros are fixed, upright, on the grid and apart, every supply pin is
connected and both grids are whole, every net is routed, and the router left no
violation. HALF and SHIFT fail on slack, which the flow does not repair and which
``signoff/pending`` does not list yet. The check names each miss as sign-off does, with
the worst end:

.. code-block:: text

   furling_lwc:slack:hold/HALF/SS -140.6 ps at u_clock_reset.core_edge$_DFF_P_/D
   furling_lwc:slack:hold/HALF/FF -90.6 ps at u_clock_reset.core_edge$_DFF_P_/D
   furling_lwc:slack:output_setup/SHIFT/SS -1527.6 ps at bus_valid
   furling_lwc:slack:output_setup/SHIFT/FF -1431.2 ps at bus_valid
   furling_lwc:slack:hold/SHIFT/SS -224.1 ps at u_link_ctrl.u_request_sync.stage1[1]$_DFF_PN0_/D
   furling_lwc:slack:hold/SHIFT/FF -145.6 ps at u_link_ctrl.u_request_sync.stage1[1]$_DFF_PN0_/D
   furling_lwc:slack:output_hold/SHIFT/SS -168.4 ps at scan_out[25]
   furling_lwc:slack:output_hold/SHIFT/FF -117.8 ps at scan_out[25]

The HALF hold miss comes from the divided clock, which now starts at the pin, taken as
data into the ``sts_core_edge`` flop on the tree. The SHIFT setup miss is the path from
the ``core_rst_n`` port through the output gate of ``bus_valid`` to its port: the
666 ps bound on the reset's assertion also covers that output, whose budget in SHIFT
is 2 ns. The SHIFT hold misses are paths between the trees, which ``scan_clk`` reaches
up to 140 ps apart, and the scan outputs.

Sign-off timing
---------------

``signoff run --only slack,electrical`` on the final DEF passes ``electrical`` (19 of 19
items, the port buffers among them) and every FULL item of ``slack``. Its FULL slack
lies within 7 ps of the flow's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow
     - Sign-off
   * - Setup, FULL, slow
     - +10.1 ps
     - +16.4 ps (``lane_map[33]`` to ``wake_ticks[5]``)
   * - Hold, FULL, fast
     - +10.0 ps
     - +9.7 ps
   * - Setup, FULL, typical and fast
     -
     - +114.1 and +163.2 ps
   * - Hold, FULL, slow and typical
     -
     - +26.9 and +16.0 ps

It fails on the misses that ``make flow_checks`` finds in HALF and SHIFT:

.. code-block:: text

   fail hold/HALF/SS: -0.14331 ns (at least 0), _075050_/Y to u_clock_reset.core_edge$_DFF_P_/D
   fail output_setup/SHIFT/SS: -1.5237 ns (at least 0), core_rst_n to bus_valid
   fail hold/SHIFT/SS: -0.22442 ns (at least 0), u_reg_ring.commit_req$_DFFE_PP_/QN to
        u_link_ctrl.u_request_sync.stage1[1]$_DFF_PN0_/D; 960 of 31970 endpoints miss
   fail output_hold/SHIFT/SS: -0.097842 ns (at least 0), u_reg_ring.commit_cfg[54]$_DFFE_PP_/QN
        to scan_out[25]; 19 of 1151 endpoints miss

Not checked
-----------

DRC and LVS by the kit's decks, the sign-off crossings and clocks checks, and power
with the workload's activity have not been run on this layout. The sign-off timing
above was run on the layout before the global route gained its stop on timing, which
changed no input of the routed design. The HALF insertion and
the SRAM clock offsets were read with ad hoc scripts in the layout tool. The floorplan
check still expects signal routing from M1 and fails on M2.
