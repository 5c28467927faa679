Layout 1
========

Two layout changes of release 1.6 were tried on release 1.5's synthesized netlist, and at the end
once on release 1.6's. Hold repair now keeps off the net between a port and its port
buffer (switch ``FLOW_HOLD_PORT_NETS``), and the SRAM write-mask pins share tie cells (switch
``FLOW_TIE_SHARE``). Both switches are 1 for release 1.6 and 0 for release 1.5's rebuild. Each
build ran ``make final flow_checks place`` at 4 threads from an empty work folder. The builds
with both switches at 0 and both at 1 ran on commit a40e525. The two builds with one switch each
ran on the scripts before their last edits (a comment, and the rule that a pin without a tie of its
own ends a run, which changes nothing on this netlist). The figures below are the flow's own
reports.

Port nets
---------

In release 1.5 the tree stage's hold repair put a delay cell (HB1xp67) between 13 PIPE data
inputs and their port buffers: ``pipe_rx_data`` bits 391, 427, 526, 534, 559, 569, 688, 891, 896,
930, 935, 946 and 951. The same 13 cells stand in its tree, global route, routed repair and
final databases, so the later stages added none. The port buffers are fixed and dont_touch from
placement on, but the net from the port to the buffer was not. Hold repair may start its delay at
any driver of a failing path, and on an input path the port itself is the first driver, so the
repair could split that net.

The tree stage now marks the net between each signal port and its port buffer dont_touch
ahead of its repair, 2,343 nets. The mark is saved with the design. The global route, routed
repair and recovery stages stop with an error if such a net holds anything but its port buffer,
and each reported ``2343 port nets hold their port buffer alone``. The 13 bits now have their delay
behind the buffer (``pipe_rx_data[391]``: ``input434``, then an HB2xp67). The build with the tie
sharing alone, where the port nets were left open, shows why the mark is needed: there 49 ports
(48 PIPE inputs and ``scan_in[26]``) got a delay cell ahead of their buffer.

Port buffer check
-----------------

``make port_buffers`` now requires the port buffer to be the first cell on the pin's net. An input
port's net must reach exactly one cell input, that of a fixed BUF cell, and an output port's net
must be driven by a fixed BUF cell and have no other load. A delay cell, or any cell that the
repairs placed, is not taken for a port buffer. The 10 um distance rule stands. The distance
figure of release 1.5 is now 6.38 um at most, where the old check read 8.50 um because it took the
13 delay cells for buffers.

.. list-table::
   :header-rows: 1

   * - Case
     - Target
     - Result
   * - layout with both switches at 1
     - ``port_buffers``
     - PASS, 2,343 ports, mean 4.25 um, most 6.38 um
   * - release 1.5's final DEF
     - ``port_buffers_fails_1_5``
     - fails at the 13 PIPE inputs alone, as required
   * - ``bus_ready``'s buffer moved 30 um
     - ``port_buffers_fails``
     - fails at ``bus_ready`` on distance
   * - delay cell ahead of ``pipe_rx_data[0]``'s buffer
     - ``port_buffers_fails``
     - fails at ``pipe_rx_data[0]``
   * - delay cell between ``bus_valid``'s buffer and its pin
     - ``port_buffers_fails``
     - fails at ``bus_valid``

Tie cells
---------

Every bit of ``wmask_in`` on the 16 SRAMs is tied high, 1,024 pins. The placement repair gives each
pin a TIEHIx1 of its own, which makes 1,024 of the 1,111 tie cells outside the spare groups. The
outline review's figure of about 1,272 counts every tie cell of the placed design, and the final
DEF's 110 TIELOx1 are the spare groups' 108 and two others. The spare groups' own tie nets are left
as they are.

The Liberty view gives TIEHIx1 no capacitance limit, so the limit is taken from its drive. Its
output device is a PMOS of 2 fins, against 3 fins in the pull-up of INVx1, whose limit is 46.08 fF
at SS and FF. At that ratio the tie drives 30.7 fF within the slew that bounds INVx1. A fifth is
kept in hand, as the routed repair keeps a fifth of the slew limit, which leaves 24.6 fF. Each
``wmask_in`` pin loads 5.0 fF, so four pins take 20.0 fF and five would take 25.0 fF. Four pins
share a tie, and the 64 pins of an SRAM make 16 runs.

The 4.6 fF left is 24 um of wire at 0.189 fF/um, the highest of M2 to M5 in the platform's
wire values. The pins lie 0.096 um apart on the SRAM's west edge, so a run of four spans 0.29 um,
and each pin is reached across the 1.08 um halo between the edge and the rows. With the tie within
10 um of every pin of its run, the net takes at most about 10 + 0.3 + 4 x 1.1 = 15 um of wire,
2.8 fF, or 22.8 fF with the pins.

Each pin sits on its own M4 track, every second track of the 0.048 um pitch, and is reached only
along that track from the west. A shared net is joined across the tracks just outside the edge.
Runs are made of neighbouring pins only, and a pin without a tie of its own ends a run, so the
joining wire passes no other net's pin and every other pin keeps its access.

After the placement repair, each run keeps the tie nearest its middle and the others are removed.
The kept ties stood at most 1.45 um from their pins. On the final SPEF a shared net has 0.16 to
0.70 fF of wire (mean 0.30 fF), at most 20.7 fF with its pins. The shared nets are dont_touch,
because the router's repair would otherwise give each pin its own tie again. It now reports 310
constant outputs held as they are, where release 1.5 reported the spare groups' 54.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Ties shared
   * - write-mask ties
     - 1,024 (one pin each)
     - 256 (four pins each)
   * - TIEHIx1 outside the spare groups
     - 1,109
     - 340
   * - placed cells
     - 69,855
     - 69,087
   * - placed cell area
     - 15,353 um2
     - 15,319 um2
   * - tie area freed
     -
     - 33.6 um2 (768 x 0.0437 um2), 0.14% of the core
   * - wire on the write-mask tie nets, final SPEF
     - 281 fF
     - 77 fF

The area gained is small. The sharing mostly saves cells and the 768 tie connections into the
SRAMs' pin fields.

Before and after
----------------

Release 1.5 is the build with both switches at 0. Setup is at the slow corner, hold at the fast
corner, core_pll then pclk, from each stage's report. The routed line is the recovery stage's
last timing in all three modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Both switches at 1
   * - tree stage setup / hold
     - +34.3, +53.0 / +12.2, +12.0 ps
     - +34.8, +101.3 / +12.0, +12.0 ps
   * - global route setup / hold
     - +34.6, +64.4 / +1.8, +3.7 ps
     - +33.8, +44.0 / +3.0, +0.4 ps
   * - routed setup / hold
     - +18.3, +25.8 / +12.5, +12.2 ps
     - +19.6, +20.7 / +12.2, +12.4 ps
   * - routed FULL setup SS, hold FF and SS in every mode
     - +20.2 ps, +12.0 ps, +30.4 ps
     - +19.6 ps, +12.0 ps, +28.8 ps
   * - hold cells after tree, global route, final
     - 1,979, 1,986, 2,223
     - 1,979, 2,253, 2,673
   * - delay cells ahead of a port buffer
     - 13
     - 0
   * - global route overflow, gcell edges
     - 1,334
     - 877
   * - routed wire length
     - 758,874 um
     - 760,130 um
   * - router violations
     - 0
     - 0

Every build passed the flow checks in FULL, HALF and SHIFT. Hold keeps the flow's 12 ps margin
at the fast corner in every mode.

Sign-off's slack and electrical checks passed on the layout with both switches at 1 (72 and 19
items, 9 minutes at 4 threads, from a copy of the sign-off configuration that names this build's
DEF, GDS and netlist). Release 1.5's figures are from "Sign-off 10".

.. list-table::
   :header-rows: 1

   * - Sign-off slack
     - Release 1.5
     - Both switches at 1
   * - setup at SS, FULL / HALF
     - +21.2 / +95.2 ps
     - +23.2 / +89.2 ps
   * - hold at FF, FULL / HALF / SHIFT
     - +10.1 / +10.1 / +10.1 ps
     - +10.1 / +10.1 / +10.4 ps
   * - hold at SS, FULL / HALF / SHIFT
     - +29.2 / +29.2 / +29.2 ps
     - +28.7 / +28.7 / +28.7 ps

Hold cells by switch
--------------------

The layout with shared ties took 450 more hold cells, about a fifth more. The builds with each
switch alone place the cost:

.. list-table::
   :header-rows: 1

   * - Port nets
     - Ties shared
     - Hold cells, final
     - Ends mended on global routes
     - Overflow
     - Delay cells ahead of a buffer
   * - 0
     - 0
     - 2,223
     - 7
     - 1,334
     - 13
   * - 1
     - 0
     - 2,218
     - 24
     - 888
     - 0
   * - 0
     - 1
     - 2,693
     - 247
     - 900
     - 49
   * - 1
     - 1
     - 2,673
     - 224
     - 877
     - 0

The port nets cost no hold cells. The extra cells come with the tie-shared placement, on global
routes and in the routed repair. Of the 274 cells added on global routes, 222 end at the
``rx_data`` registers of lanes 0 to 6 and 27 at the ``wdata_in`` pins of three SRAMs. That
placement's pclk tree read 56.6 ps of spread on global routes, against 41.0 ps in release 1.5
(34.5 and 38.0 ps routed), and the early-clocked PIPE input registers missed hold there.
Removing the ties shifts the legalized placement everywhere, so the tree differs. With one
placement of each kind, it is not shown whether the extra hold cells follow from the sharing or
from the chance of the new placement. The overflow is within the 707 to 1,401 spread that "Placement 2" found between builds
that differ slightly.

Release 1.6's netlist
---------------------

Once release 1.6 had been synthesized (``build/synth/furling_lwc.v`` of 22:20, after the RTL
commit 7979a84), the same scripts laid out its netlist with both switches at 1 in
``build/s8_layout/r16``. It passed the flow checks in every mode and ``make port_buffers`` (2,343
ports, most 6.38 um). Its 1,024 write-mask ties became 256, and every stage kept its 2,343 port
nets to their buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6, both switches at 1
   * - routed FULL setup SS, hold FF and SS in every mode
     - +19.9 ps, +12.1 ps, +30.6 ps
   * - routed HALF setup SS
     - +67.7 ps
   * - hold cells after tree, global route, final
     - 2,031, 2,037, 2,309
   * - ends mended on global routes
     - 4
   * - global route overflow, gcell edges
     - 1,429
   * - placed cells
     - 69,425
   * - router violations
     - 0

This placement of shared ties took 86 hold cells more than release 1.5, not 450, which points to
the chance of the placement above rather than to the sharing. Its overflow of 1,429 gcell edges
lies just above the spread that "Placement 2" found.

Release 1.5 rebuilt
-------------------

With both switches at 0, the build at 4 threads gave release 1.5's final DEF byte for byte
(``2795d7fe...``, built on 8 threads), and its placed DEF matched too (``1ab67794...``). This was
run on commit a40e525, with the tie hook in the placement settings.

Not done
--------

- Release 1.6's netlist was laid out once, with both switches at 1. Sign-off did not run on it.
- Of sign-off, only the slack and electrical checks ran, on release 1.5's netlist with both
  switches at 1. DRC, LVS, the equivalence proof and the other checks were not run on the new
  layouts.
- ``port_buffers_fails_1_5`` reads release 1.5's build folder, which a fresh clone lacks.
- The tie's load limit is reasoned from its fin count against INVx1, since the kit gives none.
  Crosstalk onto the shared nets was not analysed beyond the router's own noise notes. These
  counted 28 nets at risk on global routes (34 in release 1.5) without naming them, and named one
  net, a buffer's, as in release 1.5.
- The 450 extra hold cells with shared ties on release 1.5's netlist are not explained beyond the
  tree's spread. Release 1.6's placement took 86 more, but no second placement of the same netlist
  was tried.
- The placement stamp does not list the tie script, so an edit of that script alone does not
  rebuild placement.
- Release 1.1's rebuild settings, which release 1.2's build also takes, do not set the two
  switches, where those of releases 1.3 and 1.5 set both to 0. With the switches at 1 the tie
  sharing would change release 1.1's layout, and its global route stage would stop, since that
  layout has no port buffers of the kind that the port net rule reads.
