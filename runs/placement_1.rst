Placement 1
===========

The first placement of the full-size netlist (71,512 cells and 15,170
registers at synthesis, 16 SRAMs) ran through the floorplan, the scan swap,
global placement, the scan stitch, design repair and detailed placement with
``make place``. It took about 90 seconds on 8 threads. It was followed by two
changes, each judged on the placed design, and the figures below are from the
third placement unless a column says otherwise.

Floorplan
---------

The outline comes from the synthesized area, 10,424 um2 of cells and
3,745 um2 of macros, at 57%.

.. code-block:: text

   floorplan: core 224.100 x 110.970 um, die 226.260 x 113.130 um (ratio 2.0000)
   floorplan: starting utilization 56.98%
   floorplan: lane logic 5165.5 um2, of it 1285.0 um2 in input registers and descramblers
   floorplan: lane column 14.006 um, pair column 28.012 um, channel 17.492 um

.. list-table::
   :header-rows: 1

   * - Band
     - Height
     - Density at the floorplan
     - Density placed
   * - Lane strip
     - 11.34 um
     - 63%
     - 61.0%
   * - Macro band
     - 57.16 um
     - 57%
     - 68.5%
   * - Crossbar band
     - 17.09 um
     - 53%
     - 58.6%
   * - North strip
     - 25.38 um
     - 57%
     - 61.3%

The placed block is at 64.6%, so every band lies within 10 points of it, and
no fence or blockage was needed. The picture is ``doc/layout_placed.png``.

Pins fit every edge at a pitch of three M5 tracks on the south and north edges
(216 of 291 tracks in each lane column for PIPE, 192 for a bus slot) and
0.816 um on the west edge. The 48 chains hold 14,689 flops: 29 on the core
tree (313 or 314 flops), 17 on ``pclk`` (306 or 307) and 2 on ``ring_clk``
(195 and 196). Five flops stay off the chains (the divider, three rate-mux
flops and the ``sts_core_edge`` flop), besides the synchronizers, which have
no scan twin.

Slow scan flops
---------------

The worst core path of the first placement ran from a FIFO read pointer to
its fill flag:

.. code-block:: text

   g_lane[6].u_fifo.read_ptr[3]/QN (SDFHx1)  fanout 6, 9.1 fF, slew 149 ps, 138.6 ps
   ... 12 cells ...
   g_lane[6].u_fifo.readable2/D              slack -32.6 ps

The read pointer had become an SDFHx1 at the scan swap, and the platform's
dont-use list bars every scan flop, so repair could not size it. The flow now
passes its own list, which bars the same cells but leaves the scan flops
free. That took the core TNS from -2,546 ps to -355 ps.

SRAM supply
-----------

A static analysis of the placed grid at the slow corner, with the SRAM
Liberty's own power (6.9 mW each at an activity of 0.1, over four times the
1.5 mW that sign-off counts), put the SRAMs at 21.6 mV of drop (3.4%). One M5
strap crossed each macro, so every SRAM drew its current through one column
of vias. The SRAM grid now has M5 straps at a 2.16 um pitch over each macro,
and no halo, so that the core straps still reach the rails beside the macro.
The SRAMs' drop fell to 11.7 mV (1.9%) under the same power. The worst node
of the block, at 113 mV, is the core clock's test mux, which drives 8,430
clock pins before the tree is built, and says nothing of the grid.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 1
     - Scan flops sizable
     - SRAM straps
   * - FULL core_pll WNS / TNS
     - -32.6 / -2,546 ps
     - -21.8 / -355 ps
     - -21.4 / -638 ps
   * - FULL pclk WNS
     - 92.1 ps
     - 71.1 ps
     - 65.8 ps
   * - FULL ring_clk WNS
     - 327.5 ps
     - 368.3 ps
     - 377.1 ps
   * - FULL outputs WNS
     - 31.6 ps
     - 41.0 ps
     - 12.1 ps
   * - HALF core_pll / core_div2 WNS
     - 87.8 ps
     - 60.9 ps
     - 70.4 ps
   * - HALF pclk WNS
     - 195.9 ps
     - 192.2 ps
     - 191.0 ps
   * - Gcell edges over the derated capacity
     - 875 (891 tracks)
     - 846 (851 tracks)
     - 961 (979 tracks)
   * - Area with macros and taps
     - 16,071 um2
     - 16,055 um2
     - 16,053 um2

Setup is at the slow corner with ideal clocks and placement parasitics, and
no setup repair has run yet. The worst core paths of the last placement start
at ``bus_ready`` and end at the output register (``u_bus_out.bus_data[125]``,
-21.4 ps): the port's 300 ps budget, then a load of 49 on one buffer and an
OA331 before each register. The pclk paths end at the idle counters of
lane 15.

Congestion
----------

The early global route has no gcell edge over its physical capacity. Of the
961 edges over the derated capacity, 785 are horizontal edges in the macro
band, and most lie in pair columns 3 to 5, near the block's centre. 2,497 nets
cross the vertical centre line, against 4,869 usable horizontal tracks there
(M2 2,007, M4 1,734 and M6 1,128, after straps and the 0.25 derate). The
centre line runs through a channel, so no macro takes a track there.

Not checked
-----------

Hold, clock latency and skew wait for the clock tree, and DRC for routing.
The early sign-off run on the last placed DEF passed its lock, placement
(taps), constrained and exceptions checks. Its sdc check failed on items that
the layout does not set: no port entry of the specification's limits gives the
ports' driver and load, or the SHIFT mode's port budgets.

The static drop was analysed with the Liberty's default activity, not with
the workload, and only on the placed design.
