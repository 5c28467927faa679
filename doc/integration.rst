Furling-LWC integration
=======================

Furling-LWC is placed in each PCIe root port between the PHY and the link
layer. It takes the PIPE receive lanes on its south edge and gives the link
layer 1,024-bit words on its north edge. The configuration ring enters on the
west edge. This document gives what the port's integrating team needs beyond
"Furling-LWC interface", which specifies the ports, formats, registers and
resets.

Pins
----

Pins sit on three edges, and each interface lies over the logic that serves
it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Order
   * - north
     - ``bus_data``
     - 1,024
     - 16 slots, slot 0 westmost, slot j above lane column j
   * - north, centre
     - ``bus_valid``, ``bus_ready``, ``sts_txq_depth``, ``sts_*`` outputs,
       ``core_pll``, ``core_rst_n``
     - 33
     - between slots 7 and 8
   * - south
     - PIPE receive and control, per lane
     - 72 per lane, 1,152
     - lane order from west, lane 0 westmost
   * - south, centre
     - ``pipe_rate``, ``pclk``, ``pclk_rst_n``
     - 3
     - between lanes 7 and 8
   * - west
     - ring, ``ring_clk``, ``ring_rst_n``
     - 36
     -
   * - west
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 99
     -

Bus slots. Slot j holds the 64 bits 8(j+16m)+7 : 8(j+16m) of ``bus_data`` for
m = 0 to 7, which are bytes j, j+16, ..., j+112 of the word. Within a slot the
pins run from west to east in ascending bit order, byte m = 0 first. A slot is
13.25 um wide at the estimated outline, so its pins lie about 0.2 um apart.
The link layer's bus registers should be placed in the same order, so that no
bus wire crosses another slot.

PIPE lanes. Lane p occupies lane column p, lane 0 westmost. Its pins are
``pipe_rx_data`` bits 64p+63:64p, ``pipe_rx_valid[p]``,
``pipe_rx_status`` bits 3p+2:3p, ``pipe_rx_elec_idle[p]``,
``pipe_power_down`` bits 2p+1:2p and ``pipe_rx_standby[p]``, in that order
from west to east, each bus in ascending bit order. The PHY's lanes should be
connected in the same order, because lane reversal and repair are done by the
lane map, not by wiring.

The LEF is the reference for every pin's position and layer.

Clocks
------

``core_pll`` must come from the port PLL's root that also clocks the link
layer. The block's core tree is built to an insertion delay from the
``core_pll`` pin of at most 380 ps in FULL and 450 ps in HALF, with at most
60 ps of skew, so that the block's port registers and the link layer's stay
within one clock's skew. ``pclk`` comes from the PHY with an insertion of at
most 380 ps inside the block. ``ring_clk`` runs at 250 MHz and ``scan_clk``
only in test.

Every clock must run while its domain's reset is asserted. ``pclk`` must also
run while ``core_rst_n`` is asserted, because the PIPE control outputs are
reset through a synchronizer on ``pclk``.

Core bus
--------

Budgets. The link layer has 300 ps of each core cycle on every core port.
``bus_data``, ``bus_valid`` and the ``sts_*`` outputs are valid 300 ps before
the capturing edge, and ``bus_ready`` and ``sts_txq_depth`` must be valid
300 ps after the launching edge. Inside the block ``bus_ready`` drives a
buffer tree of 32 branches to the output register's load enable, which leaves
little margin. It should come straight from a flop in the link layer, with no
logic after it.

Ready contract. The link layer must keep ``bus_ready`` within the limits of
"Furling-LWC interface", section "Core bus and status". The deskew FIFOs are
sized for the worst pattern that those limits allow. A link layer that holds
``bus_ready`` low for longer makes the FIFOs overflow, which takes the link
down and loses the data in them.

Acknowledge budget. A word leaves on ``bus_data`` five core cycles after the
read of its last beat from the deskew FIFOs, at every width, when
``bus_ready`` has been high. The link layer's cap is six cycles. The budget is
counted from the last beat because a word needs 16/W beats. At x4 it needs
four, which arrive about 1.5 core cycles apart, so counted from the first beat
a word takes about nine cycles. An assertion in the RTL checks the five
cycles in every testbench run.

Sampling in HALF
----------------

In HALF the block's core logic runs on ``core_div2``, ``core_pll`` divided by
two inside the block, while the link layer stays on ``core_pll``. The block's
core outputs change only at active core-clock edges, and it samples its core
inputs only there. ``sts_core_edge`` marks those edges. It is high in each
``core_pll`` cycle that ends in an active core-clock edge, always in FULL and
every second cycle in HALF.

The link layer must therefore:

* sample ``bus_valid``, ``bus_data`` and the ``sts_*`` outputs only at the
  ``core_pll`` edges that ``sts_core_edge`` marks,
* change ``bus_ready`` and ``sts_txq_depth`` only at those edges,
* count a transfer only at a marked edge where ``bus_valid`` and
  ``bus_ready`` are both high.

``sts_core_edge`` is launched by a flop at the ``core_pll`` pin, ahead of the
block's core tree, and is timed on ``core_pll`` in both modes. In HALF the
other core ports have two ``core_pll`` cycles between marked edges, and the
link layer's constraints may use a two-cycle path for them. While the rate mux
switches, the core clock pauses for a few ``core_pll`` cycles, and
``sts_core_edge`` stays low through them. ``sts_rate`` gives the current rate.

Reset sequencing
----------------

The three domains have separate resets, which may be asserted and released in
any order. The minimum lengths, and what each reset does alone, are given in
"Furling-LWC interface", section "Clocks and resets".

At power-on:

1. Start ``core_pll``, ``pclk`` and ``ring_clk``, with ``test_mode`` and
   ``scan_en`` low.
2. Assert ``core_rst_n``, ``pclk_rst_n`` and ``ring_rst_n``, and hold each for
   at least its minimum length with its clocks running.
3. Release them. When both the core and the ``pclk`` domains are out of reset,
   the block brings the link up at the first alignment marker that all sixteen
   lanes report, in FULL at x16.
4. Configure the block over the ring once ``ring_rst_n`` is released. A commit
   takes effect once the core domain is also out of reset.

A reset of one domain alone is allowed at any time, also during traffic.
During a ring reset the node forwards idle words, so frames that pass through
it are lost and must be sent again.

Rate and map changes
--------------------

A commit that changes the rate or the lane map needs the link quiesced. The
handshake is:

1. Software writes CONFIG.rate_half or the LANE_MAP words, then COMMIT.
2. The block raises ``sts_quiesce_req``.
3. The link layer stops sending data on the lanes and keeps the alignment
   markers going.
4. The block waits until its FIFOs and read pipeline have drained, then
   applies the change. For a rate change it sets ``pipe_rate`` and switches
   the core clock, and the PHY changes ``pclk`` with the clocks running.
5. The block restarts deskew at an alignment marker that every active lane
   reports, and lowers ``sts_quiesce_req``.
6. The link layer resumes data after ``sts_quiesce_req`` falls, starting with
   an alignment marker. After a change to HALF it samples the bus as above.

Data sent after the request and before it falls can be lost. The exact rule is
given in "Furling-LWC interface", section "Core bus and status".

Width changes need no quiesce. The link layer negotiates the width that the
block requests on ``sts_width_req`` and sends a switch marker carrying the
width that it granted, on every lane of the wider of the two widths. The block
takes the width from that marker.

Power and test
--------------

The block's supply pins are its M7 straps. Its static drop budget is 2% of
the supply on each rail, counting 1.5 mW in each of its 16 SRAMs. Drops in
the levels above add to it, so the chip's grid must keep its own drop at the
block's straps within the rest of the chip's budget.

The block has 48 scan chains of at most 400 flops each. ``test_mode`` may
change only while ``scan_clk`` is stopped, and the functional clocks may be
stopped during shift.

Hand-off views
--------------

``make views`` builds the views from the routed database into build/views/.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Variants
   * - GDS
     - merged layout, macros included
     - one
   * - LEF
     - abstract with pins, obstructions and supply straps
     - one
   * - Liberty
     - timing model of the block's ports
     - slow (SS, 0.63 V, 100 C) and fast (FF) corners
   * - Netlist
     - routed Verilog netlist, instantiating the SRAM macros
     - one
   * - SPEF
     - parasitics extracted from the routed layout
     - one
   * - SDC
     - constraints of the block's ports and clocks
     - FULL, HALF and SHIFT

The Liberty arcs through the SRAMs rest on the kit's typical-only SRAM model
with a 10% derate, so they are estimates. The README's table of targets and
results gives the sign-off state of the database that the views were built
from.
