Placement 2
===========

Release 1.5's outline ("Outline 1") was judged at placement and global route
before any detailed route, on release 1.4's synthesized netlist. Each trial
ran ``make grt`` from an empty work folder, with the flow of commit 87ce2bc's
scripts and the settings in the table, on 4 threads (the first on 8). The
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
   * - release 1.3 (Sign-off 8)
     - release 1.0
     - placer's
     - 788
     - 661
     - 
     - 

Every trial with the port buffers at their pins, as release 1.5 builds them.
The two trials on release 1.0's outline give the same-RTL baseline that the
outline review asked for (O11).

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
below release 1.3's 788 (661 on M6). The same fix takes release 1.0's outline
from 812 to 586, so the smaller outline costs about 150 edges against the
same netlist. Lifting the crossbar's cells out of the macro band, the other
candidate, made it worse, since the lifted selects pulled the broadcast and
the read registers with them.

The stripes remain in the final build, thinner, over the same columns and at
their west edges, where each SRAM's 416 pins face its channel on M4 (the
outline review's O4). The 1,024 write-mask pins of the SRAMs are each tied by
a tie cell of their own (1,272 tie cells in the final database); fewer tie
cells were not tried.

Release 1.5's build
-------------------

The final build (``make flow`` at commit 87ce2bc, 8 threads) placed the port
buffers and the read registers as above, and reached global route with:

.. code-block:: text

   port buffers: 2342 placed beside their pins, mean 3.96 um and at most 6.11 um (sts_link_up) from pin to buffer, fixed until the tree stage
   placement: 585 of 1024 read registers brought into their pair's channel
   placed: 69881 cells, 11.3% SLVT, area 15255 um2, utilization 65.4%
   placed: 1663 gcell edges over the adjusted capacity
   timing: FULL  core_pll   WNS    -71.3 ps  TNS    -2193.3 ps  (20852 register ends)
   grt: centre line crossed by 2072 nets, 4642 usable tracks
   grt: 730 gcell edges over the adjusted capacity
   grt: macro_band    west   48  centre  337  east  250  worst 2 over
   grt: crossbar_band west    0  centre   62  east   26  worst 3 over
   grt: setup slow core_pll     WNS     -4.6 ps  TNS        0.0 ps      1 failing
   grt: hold  fast core_pll     WNS      3.5 ps  TNS        0.0 ps      0 failing

The placement's worst setup, -71.3 ps with ideal clocks, is the recovery of
the core reset into lane 14's synchronizers, which the tree stage's repair
meets (+48.2 ps after the tree on the first placement). Setup at -4.6 ps on
global routes is within the flow's bound for detailed routing (-100 ps), and
the estimate there reads worse than extraction. Detailed routing finished
with 0 violations, the routed hold repair left FULL setup at SS at +28.7 ps
and hold at FF at +11.9 ps, and the power recovery +20.9 and +12.1 ps (flow
reports). Sign-off's slack on this layout is in "Sign-off 10".

The port buffers
----------------

Every port buffer of the block (2,342: all signal ports but the four clock
ports, which the flow does not buffer) stands at most 6.11 um from its pin,
measured from the pin's middle to the buffer's, along both axes. The pins are
on the die edge and the buffers in the core's edge rows, so 1.2 um of that is
the core margin. Release 1.3 placed the 16 buffers of ``sts_txq_depth`` 44 to
69 um from their pins. The effect on the views is in "Views 9".
