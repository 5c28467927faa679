Placement 2
===========

Release 1.5's outline ("Outline 1") was judged at placement and global route
before any detailed route, on release 1.4's synthesized netlist. Each trial
ran ``make grt`` from an empty work folder, with the flow scripts of commits
87ce2bc to 0e3752c and the settings in the table, on 4 threads (the builds of
``build/flow`` on 8). The
figures are the flow's own reports: the count of gcell edges over the
router's adjusted capacity after the repairs on global routes, by band and
third of the width, the per-layer count of the router's final congestion
report, and the slack on global routes in FULL, setup of ``core_pll`` at the
slow corner and the worse hold of ``core_pll`` and ``pclk`` at the fast
corner.

.. list-table::
   :header-rows: 1

   * - Trial
     - Outline
     - Read registers
     - Edges over
     - Of them M6
     - Setup
     - Hold
   * - first placement
     - release 1.5
     - where the placer left them
     - 1,330
     - 1,201
     - +7.5 ps
     - +0.7 ps
   * - ``x_r``
     - release 1.5
     - in their pair's channel
     - 730
     - 649
     - -4.6 ps
     - +1.0 ps
   * - ``x_x``
     - release 1.5
     - placer's, crossbar cells lifted above the macros
     - 1,396
     - 1,261
     - +7.6 ps
     - +0.5 ps
   * - ``x_xr``
     - release 1.5
     - in their channel, crossbar cells lifted
     - 985
     - 845
     - +1.5 ps
     - +0.7 ps
   * - ``x_old0``
     - release 1.0
     - placer's
     - 812
     - 658
     - -38.6 ps
     - +0.5 ps
   * - ``x_old1``
     - release 1.0
     - in their channel
     - 586
     - 474
     - +2.6 ps
     - -2.0 ps
   * - port buffers fixed as BUFx4
     - release 1.5
     - in their pair's channel
     - 707
     - 
     - -7.6 ps
     - +2.3 ps
   * - final build (``scan_en`` and ``test_mode`` buffered)
     - release 1.5
     - in their pair's channel
     - 1,334
     - 1,148
     - +34.6 ps
     - +1.8 ps
   * - ``y_t8``
     - release 1.5
     - at the top 8 um of their channel
     - 858
     - 
     - +7.3 ps
     - +0.6 ps
   * - ``y_t14``
     - release 1.5
     - at the top 14 um of their channel
     - 1,401
     - 
     - +24.1 ps
     - +0.4 ps
   * - ``y_m6c1``
     - release 1.5, M6 straps at 10.8 um
     - in their pair's channel
     - 1,318
     - 1,173
     - +31.3 ps
     - +0.7 ps
   * - ``y_m6t8``
     - release 1.5, M6 straps at 10.8 um
     - at the top 8 um of their channel
     - 957
     - 855
     - +6.4 ps
     - +1.7 ps
   * - ``y_c1l3``
     - release 1.5
     - in their channel, the cells within 3 levels lifted
     - 3,759
     - 
     - -38.7 ps
     - +1.0 ps
   * - release 1.3 (Sign-off 8)
     - release 1.0
     - placer's
     - 788
     - 661
     - 
     - 

Every trial had the port buffers placed at their pins. Up to the row "port
buffers fixed as BUFx4" they were set free at the tree stage; from that row on
they stay fixed to the end, as release 1.5 builds them. The trials named
``x_*`` and ``y_*`` ran in scratch folders with the settings of their row and
are not kept as make settings. Two builds with the same settings and threads
(``y_t8`` twice) gave the same figures. The two trials on release 1.0's
outline give the same-RTL baseline that the outline review asked for (O11).

Where the overflow is and why
-----------------------------

The first placement's congestion map, from the repair's congestion report
(each character is a 4 by 3 um bin, darker for more edges over, x in tens of
um along the bottom), shows the overflowing edges in upright stripes over the
four middle macro columns (x 73 to 81, 100 to 109, 127 to 136 and 154 to
163 um) from the lane strip up into the crossbar band, with the worst above
column 3 at the bottom of the crossbar band:

.. code-block:: text

    87.0 |                         -#: . =%=     @                |
    84.0 |                         +#: . #@@.   .@                |
    72.0 |                   .:    =** . @+=-   +*+    :.         |
    63.0 |    :             =:-    +@-   @+@    %-@    : :        |
    57.0 |    : .           : -    @--   @.@    #+@               |
    51.0 |                  *-.    % =   @-@    @:@    - .        |
    45.0 |    .      :      @.+    + :   *.%    #.-               |
    30.0 |                    .    +     @.*    - +               |
    18.0 |                  . .    #-.   - -   -. .               |
          0    1    2    3    4    5    6    7    8    9    0    1

All of them are horizontal edges, and 1,201 of the 1,330 are on M6. Over a
macro, M1 to M4 are obstructed and M6 is the one horizontal layer left, less
its straps. Tracing the nets of the overflowing edges to their drivers on the
global-route database found the SRAMs' read data and the read registers among
the named drivers (292 and 238 nets), with spans of 10 to 100 um across the
middle columns. One net ran from lane 1's SRAM at x = 18.75 um to its read
register at x = 120.76 um. The placer had pulled 585 of the 1,024 read
registers out of their pair's channel toward the crossbar, so each lane's
64-bit read word crossed one or more macro columns on M6 before it reached
the crossbar band.

The fix follows the plan, which puts each lane's read registers in its
channel: after global placement each read register is brought back across the
nearest channel edge, and the placement stage's legalizer settles it
(``flow/read_registers.tcl``). A placement region would have been the usual
tool, but the router's placer fences every other cell out of a region's box,
and the first attempt stopped at 325% utilization outside the regions. With the
read registers in their channels the count fell to 730 edges, 649 on M6,
below release 1.3's 788 (661 on M6), and to 707 in the next build. The same
fix takes release 1.0's outline from 812 to 586, so the smaller outline costs
about 150 edges against the same netlist. In the final build no read register
stands outside its channel at global route.

The final build, which differs from the 707-edge build only in the port
buffers of ``scan_en`` and ``test_mode`` and in where the scan enable tree
starts, overflowed on 1,334 edges, 1,148 on M6, in the same stripes. Traced
through buffers and inverters to the cell that drives them, the nets of its
overflowing edges come from the read registers (33%, the broadcast and its
repair buffers), from unnamed logic (29%, most of it the crossbar's selects,
which flat synthesis leaves without a unit name), from the slot selects (7%)
and from the slot registers (5%). The crossbar sends each lane's 64-bit word to
all 16 slots, 1,024 wires across the middle of the block. The crossbar band
alone cannot carry them (about 675 tracks, "Outline review", O9), so part of
the broadcast and its repair buffers runs in the macro band, where M6 is the
one horizontal layer over the macro columns. Where it lands, and so the count,
moves with small changes of the placement: the builds of this release's
outline with the read registers in their channels read between 707 and 1,401
edges. Neither a sharper placement of the read registers nor lifting the
crossbar's cells, nor M6 straps at twice the pitch (9% more M6 capacity),
lowered it in a repeatable way, and lifting the selects into the crossbar band
made it far worse. The global route overflow of release 1.5 therefore stands
at 1,334 edges against release 1.3's 788, open. Every build above that was
routed in detail (the three builds of ``build/flow``) finished with 0
violations.

The stripes stand over the same columns and at their west edges, where each
SRAM's 416 pins face its channel on M4 (the outline review's O4). The 1,024
write-mask pins of the SRAMs are each tied by a tie cell of their own (1,272 tie
cells in the final database); fewer tie cells were not tried.

Release 1.5's build
-------------------

The final build (``make flow`` at commit 0e3752c, 8 threads, final DEF
``b95d8b9d...``) placed the port buffers and the read registers as above, and
reached global route with:

.. code-block:: text

   port buffers: scan_en had none, one added
   port buffers: test_mode had none, one added
   port buffers: 2344 placed beside their pins as BUFx4, mean 4.25 um and at most 6.38 um (pipe_rx_status[37]) from pin to buffer, fixed to the end
   placement: 585 of 1024 read registers brought into their pair's channel
   placed: 69855 cells, 11.2% SLVT, area 15353 um2, utilization 65.8%
   placed: 2151 gcell edges over the adjusted capacity
   timing: FULL  core_pll   WNS    -69.9 ps  TNS    -2128.3 ps  (20852 register ends)
   grt: centre line crossed by 2160 nets, 4642 usable tracks
   grt: 1334 gcell edges over the adjusted capacity
   grt: macro_band    west  110  centre  698  east  295  worst 3 over
   grt: crossbar_band west    2  centre  153  east   40  worst 3 over
   grt: setup slow core_pll     WNS     34.6 ps  TNS        0.0 ps      0 failing
   grt: hold  fast core_pll     WNS      1.8 ps  TNS        0.0 ps      0 failing

The placement's worst setup, -69.9 ps with ideal clocks, is the recovery of the
core reset into lane 14's synchronizers, which the tree stage's repair meets.
Detailed routing finished with 0 violations. The routed hold repair left FULL
setup at SS at +41.5 ps and hold at FF at +12.1 ps, and the power recovery
+20.2 and +12.1 ps (flow reports). Sign-off's slack on this layout is in
"Sign-off 10".

The port buffers
----------------

Each port buffer is made a BUFx4, the drive that the constraints give the
block's inputs, when it is placed beside its pin, and it stays fixed and
untouched to the end. In the first release 1.5 build the buffers were set free
at the tree stage, and the final database had 604 of them more than 6.2 um
from their pins ("Views 9"): the tree stage's step that buffers each data
input took the inputs' delay cells for unbuffered and added a BUFx4 placed
away from the pin, and the repairs moved output buffers up to 39 um. The inputs
under case analysis, ``scan_en`` and ``test_mode``, had got no buffer when
the ports were buffered, and the scan enable tree's root drove ``scan_en``
from 39.8 um away. Both now get a buffer at the pin, and the scan enable tree
hangs from its output.

``make port_buffers`` checks the final DEF: every signal port but the four
clock ports must have one buffer on its net and nothing else, within 10 um of
its pin. On the final build:

.. code-block:: text

   port buffers: 2343 ports checked, clock ports core_pll,pclk,ring_clk,scan_clk left out
   port buffers: pin to buffer mean 4.25 um, median 4.51 um, most 8.50 um, limit 10.00 um
     pipe_rx_data[935] hold17040 8.50 um
     pipe_rx_data[951] hold17016 7.66 um
   port buffers: PASS

On a few PIPE data inputs the routed hold repair put a delay cell between the
pin and the port buffer (``hold17040`` above), within 8.5 um of the pin. The
check fails on the first build's DEF (365 ports) and on a copy of the final
DEF with ``bus_ready``'s buffer moved 30 um (``make port_buffers_fails``).
Release 1.3 placed the 16 buffers of ``sts_txq_depth`` 44 to 69 um from their
pins. The effect on the views is in "Views 9".
