Furling-LWC integration
=======================

Furling-LWC is placed in each PCIe root port between the PHY and the link
layer. It takes the PIPE receive lanes on its south edge and gives the link
layer 1,024-bit words on its north edge. The configuration ring and the test
ports enter on the west edge. This document gives what the port's integrating
team needs beyond "Furling-LWC interface", which specifies the ports, formats,
registers and resets.

Pins
----

Pins sit on three edges, and each interface lies over the logic that serves
it. Releases 1.5 to 1.7 have a die of 219.24 by 109.62 um (221.94 by 110.97
um in releases 1.1 to 1.4). Every port keeps its edge, its layer and its place
in the order along the edge, and in release 1.5 every pin moves with the
smaller outline (see Release 1.5). Release 1.6 keeps release 1.5's pins shape
for shape, and release 1.7 keeps release 1.6's (see Release 1.6 and Release
1.7).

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
pins run from west to east in ascending bit order, byte m = 0 first. A slot's
column is 13.57 um wide in release 1.5 (the 217.08 um core over 16, 13.74 um
in release 1.4), and its 64 pins stand 0.144 um apart (three M5 tracks),
9.2 um in all, centred on the column.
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
at 100 MHz, in test only.

Every clock must run while its domain's reset is asserted. ``pclk`` must also
run while ``core_rst_n`` is asserted, because the PIPE control outputs are
reset through a synchronizer on ``pclk``.

Insertion. The port budgets below count from the mean clock arrival at the
block's registers, so the link layer and the PHY must balance their own
registers to that mean. The figures below are from the sign-off run
"Sign-off 8" (release 1.3). The mean arrival is the sign-off's own figure at each corner.
The largest insertion and the skew are from the project's clock report on the
same layout, which extracts with the platform's RC rules. They will change
with each sign-off of a new layout.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Registers
     - Mean arrival SS, TT, FF (ps)
     - Largest insertion SS, FF (ps)
     - Skew SS (ps)
   * - ``core_pll``
     - FULL
     - core logic, bus and status
     - 267.0, 202.4, 168.9
     - 301.8, 191.8
     - 37.9
   * - ``core_div2`` (from ``core_pll``)
     - HALF
     - core logic, bus and status
     - 336.8, 250.3, 204.9
     - 377.2, 230.8
     - 37.9
   * - ``core_pll``
     - HALF
     - divider, rate mux, ``sts_core_edge`` flop
     - 240.6, 182.1, 150.3 (Sign-off 6, release 1.1; sign-off reports no mean
       for it since)
     -
     -
   * - ``pclk``
     - FULL, HALF
     - PIPE front ends and control
     - 245.2, 189.9, 161.3
     - 278.5, 188.0
     - 38.7
   * - ``ring_clk``
     - FULL, HALF
     - ring node and registers
     - 139.0, 107.1, 90.7
     -
     - 7.5
   * - ``scan_clk``
     - SHIFT
     - every scan flop
     - 377.6, 277.8, 226.1
     -
     -

The flop behind ``sts_core_edge`` sits on the core tree, which FULL needs.
In HALF it is clocked 36 ps after the ``core_pll`` mean at SS, because the
divider and rate-mux flops at the pin pull that mean early. Its port paths
pass at every corner.

Port timing
-----------

Each budget is the delay outside the block, as given to the SDC of the mode.
The reference is the mean clock arrival of the named clock (see Insertion). An
input with a budget of 300 ps must be valid 300 ps after the launching edge
and held until the edge. An output with a budget of 300 ps is valid 300 ps
before the capturing edge and holds until after the edge. Every port group
has a minimum of 0 ps on both sides.

.. list-table::
   :header-rows: 1

   * - Ports
     - FULL
     - HALF
   * - ``pipe_rx_data``, ``pipe_rx_valid``, ``pipe_rx_status``,
       ``pipe_rx_elec_idle`` (in)
     - 400 ps on ``pclk`` (1,000 ps)
     - 400 ps on ``pclk`` (2,000 ps)
   * - ``pipe_power_down``, ``pipe_rx_standby``, ``pipe_rate`` (out)
     - 400 ps on ``pclk``
     - 400 ps on ``pclk``
   * - ``bus_ready``, ``sts_txq_depth`` (in)
     - 300 ps on ``core_pll`` (666.67 ps, 625 ps in release 1.7)
     - 300 ps on ``core_div2`` (1,333.33 ps, 1,250 ps in release 1.7)
   * - ``bus_data``, ``bus_valid``, ``sts_link_up``, ``sts_width*``,
       ``sts_rate``, ``sts_lp_req``, ``sts_quiesce_req``, ``sts_retrain``
       (out)
     - 300 ps on ``core_pll``
     - 300 ps on ``core_div2``
   * - ``sts_core_edge`` (out)
     - 300 ps on ``core_pll``
     - 300 ps on ``core_pll``
   * - ``ring_in*`` (in), ``ring_out*`` (out)
     - 1,600 ps on ``ring_clk`` (4,000 ps)
     - 1,600 ps on ``ring_clk``
   * - ``scan_in`` (in), ``scan_out`` (out)
     - at most 2,000 ps, clock latency ignored
     - at most 2,000 ps, clock latency ignored
   * - ``core_rst_n``, ``pclk_rst_n``, ``ring_rst_n`` (in)
     - at most 666 (625 in release 1.7), 1,000 and 4,000 ps, no hold check
     - at most 666 (625 in release 1.7), 2,000 and 4,000 ps, no hold check

The resets are asserted asynchronously and released through synchronizers, so
their bound covers only the assertion. ``core_rst_n`` also withdraws a word on
``bus_valid`` through logic at the assertion, which the timing models show as
an arc from ``core_rst_n`` to ``bus_valid``. The crossings between
``core_pll``, ``pclk`` and ``ring_clk`` are internal and bounded by the shorter
period of each pair. They need nothing at the top.

In HALF the core ports other than ``sts_core_edge`` change and are sampled
only at marked ``core_pll`` edges (see Sampling in HALF). Their 300 ps is
counted against the ``core_div2`` mean, which arrives about 75 ps after the
FULL core mean at SS. The link layer stays on ``core_pll`` and may take two
``core_pll`` cycles for them. ``sts_core_edge`` itself is a single-cycle path
on ``core_pll`` in both modes, with its 300 ps counted against the HALF
``core_pll`` mean, which is about 37 ps earlier than the FULL core mean at SS.

SHIFT bounds only test timing. Every data input and output (``pipe_*``,
``bus_*``, ``sts_*``, ``ring_in*``, ``ring_out*``, ``scan_in``, ``scan_out``)
has 2,000 ps, a fifth of the 10 ns ``scan_clk`` period, on each side against
the ``scan_clk`` mean. The resets are held released and the functional clocks
stopped, so SHIFT sets no budget for the functional ports.

Core bus
--------

Budgets. ``bus_ready`` drives a buffer tree of 32 branches to the output
register's load enable inside the block, which leaves little of its 300 ps. It
should come straight from a flop in the link layer, with no logic after it.

Ready contract. A word is transferred at a core-clock edge where
``bus_valid`` and ``bus_ready`` are both high. The link layer must keep
``bus_ready`` low for at most 16 consecutive core cycles and for at most 32
cycles of any 128. The deskew FIFOs are sized for the worst pattern within
those limits (two 16-cycle stalls one cycle apart). A link layer that holds
``bus_ready`` low for longer makes a FIFO overflow, which takes the link down
and loses the data in the FIFOs.

Acknowledge budget. A word leaves on ``bus_data`` five core cycles after the
read of its last beat from the deskew FIFOs, at every width, when
``bus_ready`` has been high. The link layer's cap is six cycles. The budget is
counted from the last beat because a word needs 16/W beats. At x4 it needs
four, which arrive about 1.5 core cycles apart, so counted from the first beat
a word takes about nine cycles. An assertion in the RTL checks the five
cycles in every testbench run.

Alignment markers
-----------------

The PHY's transmitter must keep two alignment markers on a lane at least 32
words apart, and send one at least once every 256 words of a lane. Each lane
queues at most four marker records, and every marker pauses the lockstep read
for about five core cycles. A probe with markers 17 words apart or closer lost
a record under the worst ``bus_ready`` pattern and 8 ns of lane skew, and the
link went down.

Since release 1.2, a record lost this way sets the lane's bit in MARKER_ERR
(register 0x17). A link-down with MARKER_ERR set and DESKEW_ERR (register
0x15) clear was caused by a dropped marker. Markers dense enough to drop
records usually overflow the FIFOs soon after, and with both registers set
the order cannot be told. If every active lane drops the same marker, the
link stays up and no byte is lost, but the bits are set. Only drops while the
link is up are reported, and a snapshot that clears counters clears the bits.
"Furling-LWC interface", section "Marker drops", gives the rules.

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
block's core tree. While the rate mux switches, the core clock pauses for a
few ``core_pll`` cycles, and ``sts_core_edge`` stays low through them.
``sts_rate`` gives the current rate.

Reset sequencing
----------------

The three domains have separate resets, which may be asserted and released in
any order. Each must be held for its minimum length with its clock running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``core_rst_n``
     - 64 ``core_pll`` cycles, with ``pclk`` also running
   * - ``pclk_rst_n``
     - 32 ``pclk`` cycles
   * - ``ring_rst_n``
     - 16 ``ring_clk`` cycles

What each reset does alone, and why each length is needed, is given in
"Furling-LWC interface", section "Clocks and resets".

At power-on:

1. Start ``core_pll``, ``pclk`` and ``ring_clk``, with ``test_mode`` and
   ``scan_en`` low.
2. Assert ``core_rst_n``, ``pclk_rst_n`` and ``ring_rst_n``, and hold each for
   at least its minimum length with its clocks running.
3. Release them. When both the core and the ``pclk`` domains are out of reset,
   the block brings the link up at the first alignment marker that every
   lane of the widest width reports, in FULL at x16 (x8 with ``LANES`` below
   16, see "Furling-LWC interface").
4. Configure the block over the ring once ``ring_rst_n`` is released, with
   TICK_LEN among the first writes where ``core_pll`` does not run at 1.5 GHz
   (see Tick length). A commit takes effect once the core domain is also out
   of reset. A commit raised while the core is in reset is lost if a ring
   reset follows before the core leaves reset.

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

Tick length
-----------

The block's timers and its queue-depth and idle-gap estimates count a tick of
10 ns that the link controller derives from ``core_pll``. Releases 1.1 to 1.5
fix the tick at 15 ``core_pll`` cycles. From release 1.6 its length is set by
a ring register, so the timers keep their lengths at any ``core_pll``
frequency from 1.0 to 2.0 GHz.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0E
     - TICK_LEN
     - R/W
     - 0x0F00 (15.0 cycles)
     - tick length in ``core_pll`` cycles, bits 15:8 integer and bits 7:0
       fraction in 1/256; values below 4.0 (0x0400) act as 4.0

The reset value gives 10 ns at 1.5 GHz, so a port that runs ``core_pll`` at
1.5 GHz need not write the register. At another frequency f, software sets it
over the ring:

1. Compute TICK_LEN = round(2560 x f / 1 GHz).
2. Write TICK_LEN, then write COMMIT.

.. list-table::
   :header-rows: 1

   * - ``core_pll``
     - TICK_LEN
   * - 1.5 GHz
     - 0x0F00, the reset value
   * - 1.55 GHz
     - 0x0F80
   * - 1.6 GHz
     - 0x1000

The new length takes effect at the commit, which restarts the tick once. The
commit needs no quiesce and does not disturb traffic. A commit that leaves the
length as it was does not move the tick, so commits of the other registers
never do. A core reset returns the live length to 15.0 but keeps the written
value in the register, so after a core reset at another frequency software
must write COMMIT again. A ring reset returns the register to 0x0F00, so
TICK_LEN must then be written again before the next commit. The rule, the tick
spacing at each setting and every case of commit, rate change and reset are
given in "Furling-LWC interface", section "Tick".

The register sets the tick alone. Release 1.6 is timed with ``core_pll`` at
1.5 GHz (see Port timing), and a higher frequency needs timing of its own.
Release 1.7 is timed at 1.6 GHz and needs 0x1000 (see Release 1.7).

Power
-----

The block's supply pins are its M7 straps, 0.288 um wide and running the
height of the core. In releases 1.5 and 1.6 they stand at a pitch of 9.024 um,
24 on each rail, with the VDD straps centred at x = 5.152 + 9.024k um (k = 0
to 23) and each VSS strap 0.384 um west of its VDD strap, so that a pair lies
over the middle of every SRAM column. The easternmost pair ends 6.39 um from
the die's east edge. Releases 1.3 and 1.4 had the same pattern at a pitch of
9.152 um (VDD at x = 5.130 + 9.152k um), and releases 1.1 and 1.2 had 21 pairs
at a pitch of 10.8 um. A top grid that lines its own vias or straps up with
the block's straps must therefore follow the release that it integrates. A top
that crosses the block with horizontal M8 straps meets every M7 pin.

The static drop budget is 2% of the supply on each rail, counting 1.5 mW in
each of the 16 SRAMs. Drops in the levels above add to it, so the chip's grid
must keep its own drop at the block's straps within the rest of the chip's
budget.

Power on the activity of the testbench's workload run (x16 in FULL,
``bus_ready`` high, 4,545 ns), at TT, from "Sign-off 8" (release 1.3):

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
   * - SRAM macros, 16, estimate
     - 108.7
   * - Sequential cells
     - 23.2
   * - Combinational cells
     - 19.0
   * - Clock tree and clock gates
     - 15.4
   * - Total
     - 166.3
   * - of the total, leakage
     - 2.2

The SRAM figure is an estimate. The kit's SRAM model has a typical view only,
and its power comes from that view alone, with no check against a real macro.
Since release 1.1 each macro's clocks are gated by its enables. On the
workload the model gives about 5.4 mW for each macro (6.9 mW in release
1.0.1), and the power check adds the 1.5 mW that the drop budget counts for
each. Leakage is given at TT only.

At the model's figure the static drop is over budget. On the candidate layout
of release 1.0.1, with 8.37 mW in each SRAM and the logic at the workload's
activity, the worst drop is 18.1 mV (2.59%) on VDD and 17.5 mV (2.50%) on VSS,
both over the SRAM of lane 11 (x 156.4 to 164.8 um, y 45.4 to 73.4 um). The
same analysis at 1.5 mW per SRAM gives 1.43%, beside sign-off's 1.49%. The
worst SRAMs are those of lanes 6 and 7, 10 and 11, and 14 and 15, whose
columns have no M7 strap of their own. An M7 strap pitch of 5.4 um in place of
10.8 um would put a strap pair over every column, and M7 has room for it. A
trial of that grid gives an estimate of about 1.7% on VDD and 1.6% on VSS,
which a layout run must still confirm. The analysis and the trial are recorded
in "Drop 1".

On the layout of release 1.1, whose SRAM clocks are gated, the same analysis
gives 16.0 mV (2.29%) on VDD and 15.5 mV (2.21%) on VSS, again over the SRAM
of lane 11, and 1.28% at 1.5 mW per SRAM beside sign-off's 1.33% ("Drop 2").
Release 1.3's grid, with a pair over every column, brings it within 2% on
both rails (README, "Targets and results").

Test
----

The block has full scan in 48 chains, each inside one clock tree: 29 on the
core tree, 17 on ``pclk`` and 2 on ``ring_clk``. From release 1.3 each tree's
flops are chained in clock gate order and cut into chains of equal length, so
the routed layout's chains hold 326 or 327 flops on the core tree, 309 or 310
on ``pclk`` and 196 on ``ring_clk``, 15,102 in all with the 54 spare flops,
within the limit of 400 (release 1.2 had 195 to 325 flops, 15,048 in all).
The scan flops have an inverted output, so 18 chains give ``scan_out``
inverted from ``scan_in``; the chain table gives each chain's count. Every clock gate, the 406 of release 1.1 included, is open
while ``scan_en`` is high, so shift reaches every flop behind them. The layout flow writes each chain's tree, length, inversion
count and flops in shift order to build/flow/scan_chains.txt, which test
pattern generation needs.

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``test_mode``
     - high in test. It puts ``scan_clk`` on the core, ``pclk`` and ring roots
       through test muxes whose select is not synchronized, so it may change
       only while ``scan_clk`` is stopped.
   * - ``scan_en``
     - high to shift. It also opens every clock gate.
   * - ``scan_clk``
     - the shift clock, 100 MHz
   * - ``scan_in``, ``scan_out``
     - 48 each, one per chain, with 2 ns on each side in shift

During shift the tester holds ``core_pll``, ``pclk`` and ``ring_clk`` low and
the three resets high. The divider, the rate-mux flops, the ``sts_core_edge``
flop and the synchronizers are off the chains. In functional modes
``test_mode`` and ``scan_en`` are low, ``scan_in`` is ignored and ``scan_out``
is not read.

Spare cells
-----------

The layout holds 54 groups of spare cells for metal-only changes. Each group
sits at the middle of the unit that it serves and holds the same 18 cells.
The gates are LVT, and the ties and the flop are RVT.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
   * - ``spare_G_inv_0``, ``spare_G_inv_1``
     - INVx2
   * - ``spare_G_inv_strong_0``
     - INVx4
   * - ``spare_G_buf_0``
     - BUFx2
   * - ``spare_G_buf_strong_0``
     - BUFx4
   * - ``spare_G_nand2_0``, ``spare_G_nand2_1``
     - NAND2x1
   * - ``spare_G_nor2_0``, ``spare_G_nor2_1``
     - NOR2x1
   * - ``spare_G_aoi21_0``, ``spare_G_oai21_0``
     - AOI21x1, OAI21x1
   * - ``spare_G_aoi22_0``, ``spare_G_oai22_0``
     - AOI22x1, OAI22x1
   * - ``spare_G_ao22_0``
     - AO22x1, a 2:1 mux with a spare inverter on its select
   * - ``spare_G_tiehi_0``, ``spare_G_tielo_0``
     - TIEHIx1, TIELOx1, for a patch
   * - ``spare_G_tie``
     - TIELOx1 that drives the group's tie net ``spare_G_low``
   * - ``spare_G_flop``
     - SDFHx1 scan flop

``G`` is the group's name in the table below. Every gate input is on the
group's tie net and every gate output is open. The flop's D input is on the
tie net, its scan enable on the scan enable tree, and its clock on a leaf of
its domain's tree ahead of every clock gate, so it is clocked whenever its
domain is. The flop is a member of a scan chain. Its scan input is driven by
a delay cell ``scan_entry_G`` and its output drives a buffer ``scan_exit_G``,
both beside it. These two cells belong to the chain, not to the spares, and
the chain table lists the flop alone.

Every spare cell is locked in place and marked dont_touch, as are the tie
nets, the entry and exit cells and the nets between them and the flop. No
repair of the layout flow moves, sizes or buffers them ("Spare cells 2").

A patch lifts the dont_touch mark from the cells that it uses and from their
tie net, moves their inputs from the tie net onto its own nets and connects
their outputs. The other inputs stay on the tie net. A patch that uses a
spare flop moves its D input onto the new logic and connects its output to
the new loads beside ``scan_exit_G``, so the chain and the chain table stay
as they are. The flop runs on the ungated clock. A register that needs a
gated clock moves the flop's clock pin onto that gate's output net, and the
flop then shifts with that gate open, as every gated register does.

The table is written by ``make spare_report`` (``flow/report_spares.tcl``)
from the final database, which also checks every spare cell against its
master and connections when it was created. The place is the box of the
group's cells in um. The clock gives the domain and the leaf buffer that
drives the flop, and the chain gives the ``scan_in`` port of the chain and the
flop's position counted from ``scan_in``. The table below is the one of
release 1.5's layout ("Sign-off 10"), regenerated for its outline: all 54
groups and their 972 cells are as created, 1.55 um from their group's origin
on average and 4.37 um at most.

Release 1.4 used two spares of release 1.3's layout and no spare flop ("Metal
ECO 1"): the NOR2 ``spare_ring_nor2_0`` and the AO22
``spare_control_1_ao22_0``. Release 1.5 is a new layout, so all its groups are
whole. Release 1.3's table, with release 1.4's two cells marked, is the one of
this document at commit d220e96.

.. list-table::
   :header-rows: 1

   * - Group
     - Unit
     - Place (um)
     - Cells
     - Tie net
     - Flop clock
     - Flop chain
   * - ``front_0``
     - ``g_lane[0].u_front``
     - 5.62, 12.15 to 9.40, 13.50
     - 18 (``spare_front_0_*``)
     - ``spare_front_0_low``
     - pclk, ``clkbuf_leaf_73__015532_``
     - 13, 296 of 310
   * - ``fifo_0``
     - ``g_lane[0].u_fifo``
     - 25.22, 11.34 to 28.57, 12.42
     - 18 (``spare_fifo_0_*``)
     - ``spare_fifo_0_low``
     - core, ``clkbuf_leaf_234__015533_``
     - 6, 12 of 326
   * - ``front_1``
     - ``g_lane[1].u_front``
     - 13.12, 26.46 to 16.04, 27.81
     - 18 (``spare_front_1_*``)
     - ``spare_front_1_low``
     - pclk, ``clkbuf_leaf_70__015532_``
     - 10, 87 of 309
   * - ``fifo_1``
     - ``g_lane[1].u_fifo``
     - 31.05, 34.29 to 35.10, 35.10
     - 18 (``spare_fifo_1_*``)
     - ``spare_fifo_1_low``
     - core, ``clkbuf_leaf_135__015533_``
     - 11, 17 of 326
   * - ``front_2``
     - ``g_lane[2].u_front``
     - 31.91, 10.53 to 36.88, 11.61
     - 18 (``spare_front_2_*``)
     - ``spare_front_2_low``
     - pclk, ``clkbuf_leaf_75__015532_``
     - 3, 305 of 309
   * - ``fifo_2``
     - ``g_lane[2].u_fifo``
     - 51.41, 11.88 to 54.86, 12.96
     - 18 (``spare_fifo_2_*``)
     - ``spare_fifo_2_low``
     - core, ``clkbuf_leaf_136__015533_``
     - 6, 51 of 326
   * - ``front_3``
     - ``g_lane[3].u_front``
     - 40.18, 33.48 to 43.36, 34.83
     - 18 (``spare_front_3_*``)
     - ``spare_front_3_low``
     - pclk, ``clkbuf_leaf_72__015532_``
     - 20, 101 of 309
   * - ``fifo_3``
     - ``g_lane[3].u_fifo``
     - 39.80, 49.14 to 44.71, 50.76
     - 18 (``spare_fifo_3_*``)
     - ``spare_fifo_3_low``
     - core, ``clkbuf_leaf_132__015533_``
     - 26, 138 of 326
   * - ``front_4``
     - ``g_lane[4].u_front``
     - 58.21, 10.80 to 62.42, 11.88
     - 18 (``spare_front_4_*``)
     - ``spare_front_4_low``
     - pclk, ``clkbuf_leaf_85__015532_``
     - 1, 218 of 309
   * - ``fifo_4``
     - ``g_lane[4].u_fifo``
     - 60.97, 34.83 to 64.91, 35.91
     - 18 (``spare_fifo_4_*``)
     - ``spare_fifo_4_low``
     - core, ``clkbuf_leaf_139__015533_``
     - 12, 301 of 326
   * - ``front_5``
     - ``g_lane[5].u_front``
     - 67.34, 13.23 to 71.28, 14.85
     - 18 (``spare_front_5_*``)
     - ``spare_front_5_low``
     - pclk, ``clkbuf_leaf_77__015532_``
     - 9, 70 of 309
   * - ``fifo_5``
     - ``g_lane[5].u_fifo``
     - 83.16, 40.50 to 86.62, 41.58
     - 18 (``spare_fifo_5_*``)
     - ``spare_fifo_5_low``
     - core, ``clkbuf_leaf_177__015533_``
     - 11, 116 of 326
   * - ``front_6``
     - ``g_lane[6].u_front``
     - 83.75, 11.34 to 87.91, 12.69
     - 18 (``spare_front_6_*``)
     - ``spare_front_6_low``
     - pclk, ``clkbuf_leaf_88__015532_``
     - 5, 279 of 309
   * - ``fifo_6``
     - ``g_lane[6].u_fifo``
     - 88.29, 29.43 to 91.75, 30.24
     - 18 (``spare_fifo_6_*``)
     - ``spare_fifo_6_low``
     - core, ``clkbuf_leaf_169__015533_``
     - 12, 277 of 326
   * - ``front_7``
     - ``g_lane[7].u_front``
     - 95.09, 12.42 to 98.87, 13.77
     - 18 (``spare_front_7_*``)
     - ``spare_front_7_low``
     - pclk, ``clkbuf_leaf_90__015532_``
     - 13, 80 of 310
   * - ``fifo_7``
     - ``g_lane[7].u_fifo``
     - 109.78, 23.76 to 113.72, 24.84
     - 18 (``spare_fifo_7_*``)
     - ``spare_fifo_7_low``
     - core, ``clkbuf_leaf_170__015533_``
     - 12, 139 of 326
   * - ``front_8``
     - ``g_lane[8].u_front``
     - 115.94, 8.91 to 120.20, 9.99
     - 18 (``spare_front_8_*``)
     - ``spare_front_8_low``
     - pclk, ``clkbuf_leaf_82__015532_``
     - 4, 33 of 309
   * - ``fifo_8``
     - ``g_lane[8].u_fifo``
     - 114.53, 18.90 to 119.50, 20.25
     - 18 (``spare_fifo_8_*``)
     - ``spare_fifo_8_low``
     - core, ``clkbuf_leaf_172__015533_``
     - 6, 82 of 326
   * - ``front_9``
     - ``g_lane[9].u_front``
     - 130.03, 10.53 to 133.54, 12.15
     - 18 (``spare_front_9_*``)
     - ``spare_front_9_low``
     - pclk, ``clkbuf_leaf_82__015532_``
     - 7, 285 of 309
   * - ``fifo_9``
     - ``g_lane[9].u_fifo``
     - 140.51, 27.54 to 144.61, 28.62
     - 18 (``spare_fifo_9_*``)
     - ``spare_fifo_9_low``
     - core, ``clkbuf_leaf_199__015533_``
     - 12, 125 of 326
   * - ``front_10``
     - ``g_lane[10].u_front``
     - 150.17, 10.26 to 152.93, 11.88
     - 18 (``spare_front_10_*``)
     - ``spare_front_10_low``
     - pclk, ``clkbuf_leaf_78__015532_``
     - 7, 115 of 309
   * - ``fifo_10``
     - ``g_lane[10].u_fifo``
     - 146.93, 22.68 to 151.90, 23.76
     - 18 (``spare_fifo_10_*``)
     - ``spare_fifo_10_low``
     - core, ``clkbuf_leaf_207__015533_``
     - 12, 43 of 326
   * - ``front_11``
     - ``g_lane[11].u_front``
     - 164.32, 17.01 to 167.94, 18.36
     - 18 (``spare_front_11_*``)
     - ``spare_front_11_low``
     - pclk, ``clkbuf_leaf_94__015532_``
     - 14, 119 of 309
   * - ``fifo_11``
     - ``g_lane[11].u_fifo``
     - 170.05, 37.53 to 173.88, 38.88
     - 18 (``spare_fifo_11_*``)
     - ``spare_fifo_11_low``
     - core, ``clkbuf_leaf_205__015533_``
     - 17, 81 of 326
   * - ``front_12``
     - ``g_lane[12].u_front``
     - 176.63, 9.72 to 179.33, 10.80
     - 18 (``spare_front_12_*``)
     - ``spare_front_12_low``
     - pclk, ``clkbuf_leaf_95__015532_``
     - 8, 250 of 309
   * - ``fifo_12``
     - ``g_lane[12].u_fifo``
     - 174.64, 27.54 to 178.47, 28.35
     - 18 (``spare_fifo_12_*``)
     - ``spare_fifo_12_low``
     - core, ``clkbuf_leaf_214__015533_``
     - 6, 270 of 326
   * - ``front_13``
     - ``g_lane[13].u_front``
     - 191.11, 34.56 to 194.51, 35.91
     - 18 (``spare_front_13_*``)
     - ``spare_front_13_low``
     - pclk, ``clkbuf_leaf_92__015532_``
     - 16, 244 of 309
   * - ``fifo_13``
     - ``g_lane[13].u_fifo``
     - 192.83, 56.70 to 195.70, 58.32
     - 18 (``spare_fifo_13_*``)
     - ``spare_fifo_13_low``
     - core, ``clkbuf_leaf_226__015533_``
     - 17, 157 of 326
   * - ``front_14``
     - ``g_lane[14].u_front``
     - 200.02, 7.83 to 204.93, 8.91
     - 18 (``spare_front_14_*``)
     - ``spare_front_14_low``
     - pclk, ``clkbuf_leaf_96__015532_``
     - 8, 88 of 309
   * - ``fifo_14``
     - ``g_lane[14].u_fifo``
     - 197.05, 16.47 to 201.80, 17.82
     - 18 (``spare_fifo_14_*``)
     - ``spare_fifo_14_low``
     - core, ``clkbuf_leaf_217__015533_``
     - 6, 208 of 326
   * - ``front_15``
     - ``g_lane[15].u_front``
     - 203.26, 30.24 to 207.52, 31.32
     - 18 (``spare_front_15_*``)
     - ``spare_front_15_low``
     - pclk, ``clkbuf_leaf_92__015532_``
     - 16, 39 of 309
   * - ``fifo_15``
     - ``g_lane[15].u_fifo``
     - 200.34, 54.81 to 203.42, 56.16
     - 18 (``spare_fifo_15_*``)
     - ``spare_fifo_15_low``
     - core, ``clkbuf_leaf_223__015533_``
     - 23, 191 of 327
   * - ``crossbar_0``
     - ``u_lane_xbar``
     - 61.78, 87.48 to 65.50, 88.56
     - 18 (``spare_crossbar_0_*``)
     - ``spare_crossbar_0_low``
     - core, ``clkbuf_leaf_129__015533_``
     - 35, 164 of 326
   * - ``crossbar_1``
     - ``u_lane_xbar``
     - 87.97, 80.19 to 91.85, 81.27
     - 18 (``spare_crossbar_1_*``)
     - ``spare_crossbar_1_low``
     - core, ``clkbuf_leaf_190__015533_``
     - 26, 44 of 326
   * - ``crossbar_2``
     - ``u_lane_xbar``
     - 98.55, 84.78 to 101.68, 86.13
     - 18 (``spare_crossbar_2_*``)
     - ``spare_crossbar_2_low``
     - core, ``clkbuf_leaf_239__015533_``
     - 44, 320 of 326
   * - ``crossbar_3``
     - ``u_lane_xbar``
     - 118.26, 99.63 to 122.15, 100.98
     - 18 (``spare_crossbar_3_*``)
     - ``spare_crossbar_3_low``
     - core, ``clkbuf_leaf_191__015533_``
     - 43, 60 of 326
   * - ``crossbar_4``
     - ``u_lane_xbar``
     - 148.61, 96.12 to 151.79, 97.47
     - 18 (``spare_crossbar_4_*``)
     - ``spare_crossbar_4_low``
     - core, ``clkbuf_leaf_201__015533_``
     - 43, 298 of 326
   * - ``crossbar_5``
     - ``u_lane_xbar``
     - 166.10, 78.57 to 169.56, 79.92
     - 18 (``spare_crossbar_5_*``)
     - ``spare_crossbar_5_low``
     - core, ``clkbuf_leaf_230__015533_``
     - 33, 199 of 326
   * - ``crossbar_6``
     - ``u_lane_xbar``
     - 173.34, 69.39 to 176.74, 71.28
     - 18 (``spare_crossbar_6_*``)
     - ``spare_crossbar_6_low``
     - core, ``clkbuf_leaf_220__015533_``
     - 23, 12 of 327
   * - ``crossbar_7``
     - ``u_lane_xbar``
     - 197.48, 75.06 to 200.72, 76.14
     - 18 (``spare_crossbar_7_*``)
     - ``spare_crossbar_7_low``
     - core, ``clkbuf_leaf_230__015533_``
     - 27, 27 of 326
   * - ``slot_0``
     - ``u_bus_out``
     - 27.16, 98.55 to 31.32, 100.44
     - 18 (``spare_slot_0_*``)
     - ``spare_slot_0_low``
     - core, ``clkbuf_leaf_103__015533_``
     - 38, 178 of 327
   * - ``slot_1``
     - ``u_bus_out``
     - 45.09, 92.34 to 48.55, 93.69
     - 18 (``spare_slot_1_*``)
     - ``spare_slot_1_low``
     - core, ``clkbuf_leaf_124__015533_``
     - 38, 166 of 327
   * - ``slot_2``
     - ``u_bus_out``
     - 66.31, 99.36 to 71.50, 100.98
     - 18 (``spare_slot_2_*``)
     - ``spare_slot_2_low``
     - core, ``clkbuf_leaf_129__015533_``
     - 45, 232 of 326
   * - ``slot_3``
     - ``u_bus_out``
     - 90.56, 100.71 to 94.34, 101.79
     - 18 (``spare_slot_3_*``)
     - ``spare_slot_3_low``
     - core, ``clkbuf_leaf_191__015533_``
     - 40, 240 of 326
   * - ``slot_4``
     - ``u_bus_out``
     - 160.54, 103.41 to 164.16, 105.03
     - 18 (``spare_slot_4_*``)
     - ``spare_slot_4_low``
     - core, ``clkbuf_leaf_210__015533_``
     - 42, 167 of 326
   * - ``slot_5``
     - ``u_bus_out``
     - 181.39, 91.80 to 184.90, 93.15
     - 18 (``spare_slot_5_*``)
     - ``spare_slot_5_low``
     - core, ``clkbuf_leaf_231__015533_``
     - 46, 116 of 326
   * - ``slot_6``
     - ``u_bus_out``
     - 193.81, 91.80 to 197.21, 93.15
     - 18 (``spare_slot_6_*``)
     - ``spare_slot_6_low``
     - core, ``clkbuf_leaf_231__015533_``
     - 30, 282 of 326
   * - ``slot_7``
     - ``u_bus_out``
     - 208.60, 92.88 to 212.92, 94.77
     - 18 (``spare_slot_7_*``)
     - ``spare_slot_7_low``
     - core, ``clkbuf_leaf_231__015533_``
     - 47, 168 of 326
   * - ``snapshot_0``
     - ``u_pclk_snapshot``
     - 5.35, 48.33 to 9.40, 49.41
     - 18 (``spare_snapshot_0_*``)
     - ``spare_snapshot_0_low``
     - pclk, ``clkbuf_leaf_70__015532_``
     - 22, 105 of 309
   * - ``snapshot_1``
     - ``u_pclk_snapshot``
     - 31.16, 57.78 to 34.78, 58.86
     - 18 (``spare_snapshot_1_*``)
     - ``spare_snapshot_1_low``
     - pclk, ``clkbuf_leaf_83__015532_``
     - 18, 266 of 309
   * - ``ring``
     - ``u_reg_ring``
     - 32.24, 78.30 to 35.96, 79.92
     - 18 (``spare_ring_*``)
     - ``spare_ring_low``
     - ring, ``clkbuf_leaf_5__015920_``
     - 28, 77 of 196
   * - ``control_0``
     - ``u_link_ctrl``
     - 8.64, 87.48 to 12.37, 88.83
     - 18 (``spare_control_0_*``)
     - ``spare_control_0_low``
     - core, ``clkbuf_leaf_94__015533_``
     - 26, 311 of 326
   * - ``control_1``
     - ``u_link_ctrl``
     - 62.91, 58.86 to 67.28, 60.21
     - 18 (``spare_control_1_*``)
     - ``spare_control_1_low``
     - core, ``clkbuf_leaf_148__015533_``
     - 21, 197 of 326
   * - ``deskew``
     - ``u_deskew_ctrl``
     - 86.13, 52.38 to 90.18, 54.00
     - 18 (``spare_deskew_*``)
     - ``spare_deskew_low``
     - core, ``clkbuf_leaf_185__015533_``
     - 21, 259 of 326

Hand-off views
--------------

``make views`` builds the views from the routed database of ``make flow``, which
is release 1.7's, into build/views/, with the constraints in constraints/. Any
other final database and GDS can be named instead (``VIEW_DATABASE``,
``VIEW_GDS``, with ``VIEWS`` for the folder), and other constraints with
``VIEW_CONSTRAINTS``. ``make views_release_1_6`` builds release 1.6's views from
build/release_1_6/final/ with release 1.6's copies of the constraints into
build/release_1_6/views/ and compares their LEF with release 1.5's, and ``make
views_release_1_4`` builds release 1.4's from build/release_1_4/final/
into build/release_1_4/views/, compares their LEF with release 1.3's, written
from release 1.3's final database in build/release_1_3/final/ (``make
release_1_3``), and reads them back. It runs the model
comparison last, which fails at ``sts_txq_depth`` (see Long port nets), so the
target ends in that failure after the read-back has passed.
Liberty and SPEF of a corner each come from a session with that corner alone,
because with several corners loaded the fast view takes the slow
clock-to-output. The mode SDCs name library cells without their library, so
each of them can be read with any one corner's libraries loaded.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Built by
   * - ``furling_lwc.gds``
     - merged layout
     - ``make views`` (copy of the final GDS from ``make final``)
   * - ``furling_lwc.lef``
     - abstract with pins on their edges, obstructions on M1 to M7 and the
       M7 supply straps
     - ``make build/views/furling_lwc.lef``
   * - ``furling_lwc.v``
     - layout netlist without physical-only cells (fillers and taps), with the 16
       SRAM macros
     - ``make build/views/furling_lwc.v`` (with the LEF)
   * - ``furling_lwc_full_ss.lib``, ``_full_tt.lib``, ``_full_ff.lib``
     - timing model of the ports in FULL at SS (0.63 V, 100 C), TT (0.70 V,
       25 C) and FF (0.77 V, 0 C)
     - ``make build/views/furling_lwc_full_ss.lib`` and so on
   * - ``furling_lwc_half_ss.lib``, ``_half_tt.lib``, ``_half_ff.lib``
     - timing model of the ports in HALF at the same corners
     - ``make build/views/furling_lwc_half_ss.lib`` and so on
   * - ``furling_lwc_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics of the routed layout at each corner
     - ``make build/views/furling_lwc_ss.spef`` and so on
   * - ``furling_lwc_full.sdc``, ``_half.sdc``, ``_shift.sdc``
     - the mode's constraints as written on the routed layout, with each port
       budget's reference register named
     - ``make build/views/furling_lwc_full.sdc`` and so on

The SRAM macros are black boxes in the GDS. The kit has no layout for
``fakeregfile_64x64``, so its 16 instances are empty cells, and the GDS is not
complete for tape-out.

The timing models are written from the mode's SDC without its
``set_driving_cell`` lines, so that the driver of a clock port is not counted
into every arc. Their arcs run from the clock ports with the block's insertion
included, and each clock-to-output arc is given twice, with the early delays
in the timing group that carries an ``sdf_cond``. In the HALF model the core
ports are related to ``core_pll``, since ``core_div2`` is internal, so the
two-cycle relation comes from ``sts_core_edge`` alone. The models leave out
exceptions given with ``-to``, so ``scan_out`` has the plain clock-to-output
arcs of its last flop rather than the 2,000 ps bound. Every arc through an
SRAM rests on the kit's typical-only model with a 10% derate, so it is an
estimate.

The platform has one set of RC rules, so the three SPEF files carry the same
parasitics. Sign-off extracts its own, and on the views of release 1.3 the worst
setup slack at SS is 3.2 ps lower in FULL, 8.1 ps lower in HALF and 11.8 ps lower
in SHIFT than "Sign-off 8" found (run "Views 7"). The views of releases 1.5 to
1.7 have not yet been read against sign-off's figures.

The LEF of release 1.2 has release 1.1's size and pins, line for line, and its
netlist has the same ports. Its obstructions on M2 to M7 and on the threshold
implant layers differ, because the ECO routed 3,328 nets again and placed new
cells ("Views 6"). The LEF of release 1.3 has release 1.2's size and all 2,347
signal pins shape for shape, and the same ports. Its supply pins follow the new
M7 straps (24 on each rail), and its obstructions follow the new layout
("Views 7"). The LEF of release 1.4 is release 1.3's byte for byte (see
Release 1.4 below). The LEF of release 1.5 has a new size, and every pin and
supply strap moves with it (see Release 1.5 below). The LEF of release 1.6 has
release 1.5's size, signal pins and supply pins shape for shape, and its
obstructions follow the new layout (see Release 1.6 below). Release 1.7 keeps
release 1.6's LEF at the pins and straps in the same way (see Release 1.7
below).

``make views_lef_compare`` compares the LEF with release 1.6's, written by the
same script from release 1.6's final database in build/release_1_6/final/. It
fails when a port is missing from either LEF, stands on no single edge or
changes edge, or when the order of the ports along an edge changes. By default
it runs with ``LEF_COMPARE_PINS=same`` and ``LEF_COMPARE_SUPPLY=same``,
because release 1.7 keeps release 1.6's pins and straps, and then the size and
every pin and strap shape must also match. A release in a new outline sets
both to ``listed``, and the moves are then listed, not checked: the size
change, each edge's pin count, order, layer, pitch and the smallest, largest
and mean move of its pins, bus by bus, and the supply straps' count, width,
pitch and extent. ``make views_release_1_4`` compares release 1.4 with release
1.3 in the ``same`` mode. ``make views_lef_order_fails`` swaps the pins of
``bus_data[0]`` and ``bus_data[1]`` in a copy of the LEF and requires the
failure on the north edge's order, and ``make views_lef_compare_fails`` moves
``bus_ready`` by one M5 track (0.048 um) in a copy of the LEF and requires the
failure on its shapes. The move is written for release 1.5's coordinates, which
releases 1.6 and 1.7 keep, and for release 1.3's in ``make views_release_1_4``.

In SHIFT every clock gate is held open by ``scan_en``. The kit's clock gate
Liberty (``ICG*`` in the sequential libraries) gives the fall arc from ``CLK``
to ``GCLK`` of an open gate the condition ``(ENA) + (!ENA * SE)``. With
``scan_en`` held high, OpenSTA then keeps that fall arc alone and drops the
unconditional arc that carries the rising edge, so the 13,152 registers and 16
SRAM clock pins behind the gates are left unclocked. A top
that times SHIFT must therefore read its sequential libraries with that one
``when`` line removed from each clock gate, which is how sign-off times them.
``flow/views_gate_liberty.py`` writes such a copy of a kit file and changes
nothing else in it, and ``make views`` keeps the copies of the nine sequential
libraries in build/flow/views/liberty/. The functional modes are not affected,
because ``scan_en`` is held low there and neither condition is constant. With
the copies, the read-back of release 1.2's views in SHIFT is within 17.2 ps of
"Sign-off 7" in setup and 2.9 ps in hold, against 1.8 ns with the kit's
library ("SHIFT read-back").

The mode SDC names, for each port budget, the register nearest the mean clock
arrival at all three corners at once. The three corners share the session that
picks it, since the router's timer gives each corner there the same arrivals as
a session of that corner alone. Sign-off picks that register at each
corner alone, so a few budgets may refer to another register of the same tree
there, within its skew. This shows in a mode whose worst path is a port path.
On the release 1.0 layout the worst SHIFT hold at SS runs from ``scan_in[28]``
to the first flop of its chain. The views' SDC counts its 0 ps budget from a
register clocked 16.1 ps later at SS than the one that the committed SDC names
when read at SS alone, so the views read 23.6 ps of hold there and the committed
SDC 7.5 ps, on the same netlist and SPEF (run "Views 3"). A top that times SHIFT
from the views should keep that margin on hold at the data ports.

The README's table of targets and results gives the sign-off state of the
database that the views were built from.

Timing models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views_load`` first runs ``make views_compare``, which times every port of
each timing model twice under the same top constraints. One session times the
model in a wrapper whose ports are wired straight to it, and another times the
layout netlist with the SPEF of the model's corner, each with that corner alone.
Both sides get the functional clocks at the ports with the periods of the
mode's SDC, propagated, a
``BUFx4_ASAP7_75t_R`` driver on every input including the clocks, 4 fF on every
output, the budgets of Port timing against the mean clock arrival that the flat
side measures, the bounds on the resets, the scan ports and the crossings, and
the 5% derates. The worst setup and hold slack through each port are compared
per port group (PIPE lane, ``bus_data`` slot, ``bus_valid`` and ``bus_ready``,
``sts_*``, ring, resets and scan), and the table is written to
build/views/furling_lwc_model_check.txt.

Integration may rely on the following bound, model slack minus flat slack, at
every corner of both models, provided the top constrains the model as below.

.. list-table::
   :header-rows: 1

   * - Port groups
     - Optimistic by at most
     - Pessimistic by at most
   * - PIPE lanes, ``pipe_rate``, ``bus_data`` slots, ``bus_valid``,
       ``bus_ready``, ``sts_*``, ring
     - 5 ps
     - 10 ps
   * - resets, ``scan_in``, ``scan_out``
     - 5 ps
     - no bound

The bound was taken from run "Views 3" on the candidate 1.0.1 layout, whose largest
optimism was 3.1 ps (PIPE inputs, hold at SS) and largest pessimism 7.5 ps
(``bus_ready``, hold at SS), with about 2 ps added to each and rounded up. On
the layout of release 1.0.1 (run "Views 4") they were 1.3 and 9.6 ps. On
release 1.1 (run "Views 5") they were 2.4 ps (PIPE inputs, hold at SS) and
1.9 ps (``sts_core_edge``, setup at FF), and on release 1.2 (run "Views 6") the
same, since the model sessions now time each
input of a gate on its own, as the open timer does. Timed as switching
together, two inputs of one AO32 on one net had made ``sts_txq_depth[2]``'s
model 15 ps pessimistic. On releases 1.3 and 1.4 (runs "Views 7" and "Views 8")
the comparison fails at the ``sts_txq_depth`` inputs alone, whose hold the models
read up to 6.6 ps optimistic at SS (6.2 ps in FULL) and whose setup up to 5.4 ps
pessimistic. Every other port stays within the bound. On release 1.5 (run
"Views 9") the comparison passes at every port of both models at every corner,
``sts_txq_depth`` included. Worst differences over both models and the three
corners, model slack minus flat slack, in ps:

.. list-table::
   :header-rows: 1

   * - Port groups
     - Optimistic by
     - Pessimistic by
   * - PIPE lanes
     - 1.76 (``pipe_rx_status[39]`` and ``pipe_rx_valid[13]``, hold at SS)
     - 0.26 (``pipe_rx_data[431]``, setup at SS)
   * - ``sts_*`` outputs
     - 0.92 (``sts_lp_req`` and three others, hold in FULL)
     - 1.73 (``sts_core_edge``, setup at SS)
   * - ``bus_data`` slots
     - 0.93 (slots 11 and 12, hold in FULL at SS)
     - 1.19 (slot 5, setup in FULL at FF)
   * - ``sts_txq_depth``
     - 1.13 (bit 3, hold in HALF at SS)
     - 0.67 (bit 14, hold in FULL at FF)
   * - ``bus_valid``, ``bus_ready``
     - 1.04
     - 0.97
   * - ``pipe_rate``
     - 0.96
     - 0.06
   * - ring
     - 0.35
     - 0.61
   * - resets, ``scan_in``, ``scan_out``
     - none
     - 343 (``scan_out[11]``, setup in HALF at SS)

On release 1.6 (run "Views 10") the comparison passes again at every port of
both models at every corner, with at most 1.60 ps of optimism
(``pipe_rx_data[253]``, hold at SS) and 1.82 ps of pessimism on the clocked
groups (``sts_core_edge``, setup in FULL at SS). Its figures by group are given
in Release 1.6 below. On release 1.7 (run "Views 11"), compared at 625 ps, it
passes with at most 1.86 ps of optimism (``pipe_rx_data[431]``, hold at SS)
and 1.75 ps of pessimism (``sts_core_edge``, setup at SS), given in Release 1.7
below.

The comparison fails above the bound, and also for a missing model, a port group
without a path, a line that it cannot parse and a timer error. ``make
views_compare_fails`` reads the SS model in the FF session and requires that
failure.

Long port nets. Release 1.3's layout placed the port buffers of ``sts_txq_depth``
44 to 69 um from their pins, part of the way to the link controller's registers
at the west edge, so each pin reaches its buffer through 0.6 to 2.1 kohm of wire
(release 1.2 had them 2.3 to 15.8 um from their pins). A timing model cuts such a
net at the pin. The top's driver then sees the net's whole capacitance on the
pin, with none of its resistance, and the model's checks time the wire from an
ideal ramp at the pin.
Both make the data later than flat timing of the same net, so hold reads
optimistic and setup pessimistic. The error follows the net's Elmore delay, about
0.5 ps for each ps of it, and is 6.6 ps at ``sts_txq_depth[3]``, whose net is the
longest ("Views 8"). A Liberty pin cannot carry the resistance, so only a layout
with the buffers at their pins removes it, and the metal-only ECO of release 1.4
keeps it. In release 1.5 the buffers of ``sts_txq_depth`` stand 1.7 to 6.4 um
from their pins, behind 0.11 to 0.25 kohm and 0.3 to 1.4 fF of port net, and
the models read their hold at most 1.1 ps optimistic ("Views 9"). Bits with
about 2 um of port net read 0.83 to 0.94 ps, so little of that is the net's.

Against sign-off's parasitics. The bound holds against flat timing with the
views' own SPEF. On release 1.3, flat timing with the SPEF of "Sign-off 8" in its
place read the same models further off, because the views' SPEF carries 7.7% more
capacitance than sign-off's. Worst differences over both models and the three
corners, model minus flat, in ps (release 1.3, "Views 8"):

.. list-table::
   :header-rows: 1

   * - Port groups
     - Hold, optimistic by
     - Setup, pessimistic by
   * - ``bus_data`` slots
     - 13.9
     - 16.3
   * - ``sts_*`` outputs
     - 13.1
     - 15.2
   * - ``sts_txq_depth``
     - 9.6
     - 10.8
   * - PIPE lanes
     - 10.0
     - 10.4
   * - ring
     - 7.9
     - 10.4
   * - ``pipe_rate``, ``bus_valid``, ``bus_ready``
     - 6.0
     - 5.9

A top that times release 1.3 or 1.4 from the models must therefore take 10 ps
of hold margin at the ``sts_txq_depth`` inputs, which covers both readings.
Release 1.5 needs no such margin against the views' own parasitics. Its models
have not yet been compared with flat timing on sign-off's parasitics, so until
they are, a top that needs the ports' hold to sign-off's reading takes the
figures above as its margin in place of the bound, or times the block flat from
the netlist with sign-off's SPEF, which is not among the views.

Derates. The models' clock-to-output and combinational arcs are written without
the block's derates, while their setup and hold checks already include them.
The top's 5% cell delay derates must therefore reach the model instance, and no
``-cell_check`` derate may be applied to it. Without the derate the outputs read
20 to 45 ps optimistic in both setup and hold at SS.

Bounds that ignore clock latency. The models fold each clock's insertion into
their checks and arcs, where ``-ignore_clock_latency`` cannot take it out. They
also leave out the ``-to`` bound on ``scan_out``. Applied to a model as they
stand, the block's bounds on ``scan_in`` and the resets read up to 250 ps
optimistic at SS. The top must therefore cut each bound that ends at a model
input by the largest clock arrival at the block's registers, and raise the
``scan_out`` bound by the smallest. These are the lines that the comparison adds
on the model side, where ``u_block`` is the model instance and its ports are
wired straight to the wrapper's ports of the same names:

.. code-block:: tcl

   set_max_delay -ignore_clock_latency -to [get_ports scan_out*] [expr {2000.0 + $insertion_min}]
   foreach {ports bound} {scan_in* 2000.0 core_rst_n 666.0 pclk_rst_n 1000.0 ring_rst_n 4000.0} {
     set_max_delay -ignore_clock_latency -from [get_ports $ports] $bound
     set_max_delay -ignore_clock_latency -from [get_ports $ports] -to [get_pins u_block/$ports] \
       [expr {$bound - $insertion_max}]
   }
   set_false_path -hold -from [get_ports {core_rst_n pclk_rst_n ring_rst_n}]

In HALF the ``pclk_rst_n`` bound is 2,000 ps, and in release 1.7 the
``core_rst_n`` bound is 625 ps. The comparison takes every bound and clock
period from the mode's SDC. The plain ``-from`` bound stays for
the arc from ``core_rst_n`` to ``bus_valid``, which passes no register. With
these lines the reset and scan ports are never optimistic, but up to 377 ps
pessimistic on release 1.6 (340 ps on release 1.7, 343 ps on release 1.5 and
340 ps on release 1.2). The clock arrivals on the layouts of release 1.7 (run
"Views 11"), release 1.6 (run "Views 10"), release 1.5 (run "Views 9") and
release 1.2 (run "Views 6"), in ps:

.. list-table::
   :header-rows: 1

   * - Model
     - Smallest arrival SS, TT, FF
     - Largest arrival SS, TT, FF
   * - FULL, release 1.7
     - 17.3, 11.8, 9.2
     - 316.8, 237.7, 198.5
   * - HALF, release 1.7
     - 17.3, 11.8, 9.2
     - 381.8, 281.7, 231.5
   * - FULL, release 1.6
     - 17.4, 11.8, 9.2
     - 333.5, 249.0, 206.1
   * - HALF, release 1.6
     - 17.4, 11.8, 9.2
     - 421.2, 307.3, 247.7
   * - FULL, release 1.5
     - 17.7, 12.0, 9.3
     - 310.3, 237.5, 200.0
   * - HALF, release 1.5
     - 17.7, 12.0, 9.3
     - 389.0, 289.0, 237.8
   * - FULL, release 1.2
     - 20.9, 14.3, 11.1
     - 310.1, 242.0, 208.3
   * - HALF, release 1.2
     - 20.9, 14.3, 11.1
     - 384.4, 288.5, 238.7

They are measured on the flat side in each session and change with each layout.

SHIFT has no timing model. A top that times test shift reads the layout netlist
with the SHIFT SDC and the clock gates' library without the open-gate
condition, as described above.

Read-back
~~~~~~~~~

``make views_load`` reads the views back in the open timer, one session for
each mode and corner, as sign-off times them. Each session reads the layout
netlist, the mode's SDC and then the corner's SPEF. Read as scenes of one
session, the modes lost the SDC's 4 fF load on every output. The SHIFT
sessions read the clock gates' library without the open-gate condition. A session fails on an
SDC warning, a loaded driver without parasitics, a register that the clock
reaches without a rising edge, a LEF pin off its edge, and a port missing from
the LEF or the timing model. The model is read last, because its cell has the
name of the netlist's top and changes the flat timing of the output ports once
it is loaded. The worst setup and hold of every mode and corner are written to
build/flow/views/load/slack.txt. ``make views_load_fails`` reads SHIFT at SS
with the kit's library and requires the failure on the unclocked registers.
The figures of each release are given in its section below, beside those of
the release before it.

Release 1.8
~~~~~~~~~~~

Release 1.8 repairs release 1.7's RTL and constraints and is laid out afresh
in the same die, pins and M7 straps, at the same grade. The top keeps its
floorplan, its connections to the pins and its power grid, and takes the
netlist, the parasitics, the timing models, the mode SDCs, the LEF and the
GDS again. What changes at the ports is given in "Furling-LWC interface":

* the ring node keeps its frame through a ring reset, takes valid words from
  the third ``ring_clk`` edge after ``ring_rst_n`` rises and refuses nothing
  in its first cycle for the reset alone (Configuration ring);
* a reset of the core or the ``pclk`` domain makes that domain's snapshot
  registers read 0 until the next snapshot (Snapshots);
* a clearing snapshot clears the counters of a lane in P1 at once;
* a retrain keeps the link down until the AM after the restart that ends its
  wait, and a wake for a wider width counts only an AM sent since the wake
  (Retraining, Width requests).

A top that times the block flat must set ``sta_preset_clear_arcs_enabled``,
as the block's SDCs do, or the timer follows no path through a reset
synchronizer's clear arc. The ``pclk_rst_n`` bound is 625 ps in FULL and in
HALF, one ``core_pll`` period, because that reset reaches the synchronizer
that tells the core of it.

Release 1.7
~~~~~~~~~~~

Release 1.7 is the 1.6 GHz grade of release 1.6 ("Furling-LWC interface",
section "Speed grades"). It lays out the same RTL in release 1.6's die, pins
and M7 straps and is timed with ``core_pll`` at 625 ps. At the pins it is a
drop-in for release 1.6. The top keeps its floorplan, its connections to the
pins and its power grid, runs the core clock faster, sets TICK_LEN for it and
takes the netlist, the parasitics, the timing models, the mode SDCs and the
GDS again.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.6
     - Release 1.7
   * - ``core_pll``
     - 1.5 GHz (666.67 ps)
     - 1.6 GHz (625 ps)
   * - ``core_div2`` in HALF
     - 750 MHz (1,333.33 ps)
     - 800 MHz (1,250 ps)
   * - ``pclk``, ``ring_clk``, ``scan_clk``
     - 1.0 GHz in FULL, 500 MHz in HALF, 250 MHz, 100 MHz
     - unchanged
   * - TICK_LEN
     - 0x0F00, the reset value
     - 0x1000, written by software
   * - ``core_rst_n`` assertion bound
     - 666 ps
     - 625 ps
   * - Crossings with the core clocks
     - 666 ps
     - 625 ps

Tick. Left at its reset value of 15.0 cycles, the tick is 9.375 ns long at
1.6 GHz, and every hold-off, time-out and estimate runs 6.25% short. Software
must therefore write TICK_LEN = 0x1000 and then COMMIT, write COMMIT again
after a core reset and write both again after a ring reset (see Tick length).
Every case of commit, rate change and reset is given in "Furling-LWC
interface", section "Tick".

Port timing. The budgets are absolute, so the outside world keeps the time
that Port timing gives it and the block takes the rest of the faster cycle.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside
     - Cycle in release 1.7
     - Left inside
   * - ``bus_ready``, ``sts_txq_depth`` (in), ``bus_data``, ``bus_valid``
       and the ``sts_*`` outputs
     - 300 ps
     - 625 ps on ``core_pll`` in FULL, 1,250 ps on ``core_div2`` in HALF
     - about 325 ps in FULL, against about 367 ps in release 1.6
   * - ``sts_core_edge`` (out)
     - 300 ps
     - 625 ps on ``core_pll`` in both modes
     - about 325 ps
   * - PIPE ports
     - 400 ps
     - 1,000 ps or 2,000 ps on ``pclk``
     - unchanged
   * - ring ports
     - 1,600 ps
     - 4,000 ps on ``ring_clk``
     - unchanged

The link layer's bus and status registers must meet their 300 ps within the
625 ps cycle, and ``bus_ready`` should still come straight from a flop (see
Core bus). In HALF the core ports are sampled at the ``core_pll`` edges that
``sts_core_edge`` marks, as in release 1.6. A top that constrains the timing
models as given in Timing models against flat timing uses 625 ps for the
``core_rst_n`` bound and release 1.7's clock arrivals.

Bus contract. The ready contract and the acknowledge budget are counted in
core cycles and do not change. At x16 the bus keeps up with the lanes only
with ``core_pll`` at 1.5 GHz or above ("Furling-LWC interface", section "Core
bus and status"). Release 1.7 may run ``core_pll`` anywhere from 1.5 to
1.6 GHz, with TICK_LEN set for
the frequency that it runs at.

Views. Every view but the LEF is built again from release 1.7's layout.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.7 against release 1.6
     - Integration
   * - ``furling_lwc.v``
     - 75,622 cells in place of 73,339, with the same 15,162 scan flops and
       the same 2,347 ports in the same order
     - read again
   * - ``furling_lwc_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - 77,197 nets in place of 74,932, with 138.3 pF against 143.5 pF in all
     - read again
   * - the six timing models
     - written from the new layout with ``core_pll`` at 625 ps, with new arcs
       and checks and the same 2,347 pins; 1,966 pin capacitances change by
       more than 0.01 fF, most at ``bus_data`` and ``pipe_rx_data``, by at
       most 2.25 fF (``bus_data[463]``); the pins of ``sts_txq_depth`` carry
       at most 1.79 fF and those of ``scan_in`` 0.61 fF
     - read again
   * - ``furling_lwc_full.sdc``, ``_half.sdc``, ``_shift.sdc``
     - ``core_pll``, the ``core_rst_n`` bound and the crossing bounds at
       625 ps in FULL and HALF, with the same port budgets and SHIFT's
       constraints unchanged, each budget naming a register of the new layout
     - read again
   * - ``furling_lwc.gds``
     - the new layout, with the boundary and the pin shapes and labels on
       M4, M5 and M7 unchanged
     - merge again
   * - ``furling_lwc.lef``
     - the same size, the same 2,347 signal pins and the same 25 shape lines
       of each supply pin, shape for shape, as ``make views_lef_compare``
       requires; the obstructions on M2 to M7 and on the threshold implant
       layers follow the new layout, and M1's are unchanged
     - no change at the pins and straps; read again for the obstructions

The figures below compare the views built from the final databases of both
releases by the same scripts, each at its own grade ("Views 11"). The final
DEFs of both releases have the same die area, the same pins section line for
line and the same 48 M7 strap lines. ``make views_lef_compare``, which requires
the same size, pins and straps, passed with no move:

.. code-block:: text

   size: 219.24 BY 109.62 ; -> 219.24 BY 109.62 ;: same
   supply pin VDD: 25 -> 25 shape lines, same
   supply pin VSS: 25 -> 25 shape lines, same
   edge north: 1057 -> 1057 pins, order kept, M5, pitch 0.144 (least 0.096) -> 0.144 (least 0.096) um,
     moves +0.000 to +0.000 um, mean +0.000 um
   edge south: 1155 -> 1155 pins, order kept, M5, pitch 0.144 (least 0.096) -> 0.144 (least 0.096) um,
     moves +0.000 to +0.000 um, mean +0.000 um
   edge west: 135 -> 135 pins, order kept, M4, pitch 0.768 -> 0.768 um, moves +0.000 to +0.000 um,
     mean +0.000 um
   signal pins: 2347 in the old LEF, 2347 in the new, 0 differences

With ``bus_ready`` moved east by one M5 track in a copy of the LEF, the
comparison failed on its shapes, and with ``bus_data[0]`` and ``bus_data[1]``
swapped it failed on the north edge's order, as ``make views_lef_compare_fails``
and ``make views_lef_order_fails`` require.

Read back in every mode and corner, every session passed, and ``make
views_load_fails`` failed as required on SHIFT at SS with the kit's library
(13,168 registers without a rising edge). Worst slack in ps, release 1.6 at
666.67 ps and release 1.7 at 625 ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, release 1.6
     - Setup, release 1.7
     - Hold, release 1.6
     - Hold, release 1.7
   * - FULL, SS
     - +20.0
     - +22.6
     - +30.6
     - +25.4
   * - FULL, TT
     - +117.0
     - +98.0
     - +18.2
     - +17.1
   * - FULL, FF
     - +164.0
     - +141.3
     - +11.5
     - +12.0
   * - HALF, SS
     - +78.8
     - +41.0
     - +30.6
     - +25.4
   * - HALF, TT
     - +179.6
     - +162.2
     - +18.2
     - +17.1
   * - HALF, FF
     - +227.8
     - +201.3
     - +11.5
     - +12.0
   * - SHIFT, SS
     - +7,253.4
     - +7,377.3
     - +30.6
     - +25.4
   * - SHIFT, TT
     - +7,480.7
     - +7,559.0
     - +18.8
     - +17.1
   * - SHIFT, FF
     - +7,600.5
     - +7,653.6
     - +12.2
     - +12.0

Release 1.6's own layout timed at 625 ps reads -21.7 ps of FULL setup at SS in
the same read-back, so release 1.6's views must not be used at 1.6 GHz.

The model comparison passes at every port of both models at every corner at
625 ps. Worst differences over both models and the three corners, model slack
minus flat slack, in ps:

.. list-table::
   :header-rows: 1

   * - Port groups
     - Optimistic by
     - Pessimistic by
   * - PIPE lanes
     - 1.86 (``pipe_rx_data[431]``, hold at SS)
     - 0.27 (``pipe_rx_data[297]``, setup at SS)
   * - ``sts_*`` outputs
     - 0.99 (``sts_width[2]``, setup in HALF at SS)
     - 1.75 (``sts_core_edge``, setup at SS)
   * - ``bus_data`` slots
     - 0.93 (``bus_data[697]``, hold in FULL at FF)
     - 0.60 (``bus_data[845]``, setup in FULL at FF)
   * - ``sts_txq_depth``
     - 1.29 (bit 8, hold in HALF at SS)
     - 0.08 (bit 10, hold in FULL at FF)
   * - ``bus_valid``, ``bus_ready``
     - 1.17
     - 0.52
   * - ``pipe_rate``
     - 1.09
     - 0.06
   * - ring
     - 0.59
     - 0.11
   * - resets, ``scan_in``, ``scan_out``
     - none
     - 340 (``scan_out[44]``, setup in HALF at SS)

These figures are from the layout of commit b8a01fb ("Views 11"). The released
layout, final DEF ``736ec6a9...`` from commit d30c8c9, differs from it by one
buffer and a few cells' masters near two pins that power recovery had left over
the slew limit. Its views, built again ("Views 12"), read back with the same
worst slacks, keep every pin and strap of release 1.6, and agree with flat timing
within 1.86 ps of optimism and 1.74 ps of pessimism. Take the views of "Views 12".

A top that constrains the models as given in Timing models against flat timing
must take release 1.7's clock arrivals, whose largest is 16.7 ps earlier in FULL
and 39.4 ps earlier in HALF at SS than release 1.6's (see Bounds that ignore
clock latency). Every signal port's buffer is still the first cell on its net,
at most 6.38 um from its pin (``pipe_rx_status[37]``, ``make port_buffers``).

Release 1.6
~~~~~~~~~~~

Release 1.6 lays out release 1.6's RTL, which adds TICK_LEN (see Tick length),
in release 1.5's die, pins and M7 straps. It is a drop-in for release 1.5 at
integration: the top keeps its floorplan, its connections to the pins and its
power grid, and takes the netlist, the parasitics, the timing models, the mode
SDCs and the GDS again. The figures below compare the views built from the
final databases of both releases by the same scripts ("Views 10").

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.6 against release 1.5
     - Integration
   * - ``furling_lwc.v``
     - 73,339 cells in place of 73,483, with 390 ``TIEHIx1`` in place of
       1,163 because the SRAM write-mask pins share their ties, and 60 more
       scan flops; the same 2,347 ports in the same order
     - read again
   * - ``furling_lwc_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - 74,932 nets in place of 75,073, with 143.5 pF against 148.7 pF in all
     - read again
   * - the six timing models
     - new arcs and checks; 1,920 pin capacitances change by more than
       0.01 fF, most at ``bus_data`` and ``pipe_rx_data``, by at most 2.26 fF
       (``bus_data[463]``); the pins of ``sts_txq_depth`` carry at most
       2.05 fF (1.91 fF in release 1.5) and those of ``scan_in`` 0.61 fF as
       before
     - read again
   * - ``furling_lwc_full.sdc``, ``_half.sdc``, ``_shift.sdc``
     - the same budgets, since the committed constraints are unchanged; each
       budget names a register of the new layout as its reference, and the
       divided clock a new source pin
     - read again
   * - ``furling_lwc.gds``
     - the new layout; the boundary and the pin shapes and labels on M4, M5
       and M7 unchanged
     - merge again
   * - ``furling_lwc.lef``
     - the same size, the same 2,347 signal pins and the same 25 shape lines
       of each supply pin, shape for shape; the obstructions on M2 to M7 and
       on the threshold implant layers follow the new layout, and M1's are
       unchanged
     - no change at the pins and straps; read again for the obstructions

The final DEFs of both releases have the same die area, the same pins section
line for line and the same 48 M7 strap lines. ``make views_lef_compare``, which
requires the same size, pins and straps, passed with no move:

.. code-block:: text

   size: 219.24 BY 109.62 ; -> 219.24 BY 109.62 ;: same
   supply pin VDD: 25 -> 25 shape lines, same
   supply pin VSS: 25 -> 25 shape lines, same
   edge north: 1057 -> 1057 pins, order kept, M5, pitch 0.144 (least 0.096) -> 0.144 (least 0.096) um,
     moves +0.000 to +0.000 um, mean +0.000 um
   edge south: 1155 -> 1155 pins, order kept, M5, pitch 0.144 (least 0.096) -> 0.144 (least 0.096) um,
     moves +0.000 to +0.000 um, mean +0.000 um
   edge west: 135 -> 135 pins, order kept, M4, pitch 0.768 -> 0.768 um, moves +0.000 to +0.000 um,
     mean +0.000 um
   signal pins: 2347 in the old LEF, 2347 in the new, 0 differences

With ``bus_ready`` moved east by one M5 track in a copy of the LEF, the
comparison failed on its shapes, and with ``bus_data[0]`` and ``bus_data[1]``
swapped it failed on the north edge's order, as ``make views_lef_compare_fails``
and ``make views_lef_order_fails`` require.

Read back in every mode and corner, every session passed, and ``make
views_load_fails`` failed as required on SHIFT at SS with the kit's library
(13,168 registers without a rising edge). Worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, release 1.5
     - Setup, release 1.6
     - Hold, release 1.5
     - Hold, release 1.6
   * - FULL, SS
     - +20.1
     - +20.0
     - +30.4
     - +30.6
   * - FULL, TT
     - +115.7
     - +117.0
     - +19.4
     - +18.2
   * - FULL, FF
     - +163.0
     - +164.0
     - +12.2
     - +11.5
   * - HALF, SS
     - +84.0
     - +78.8
     - +30.4
     - +30.6
   * - HALF, TT
     - +191.3
     - +179.6
     - +19.4
     - +18.2
   * - HALF, FF
     - +236.9
     - +227.8
     - +12.2
     - +11.5
   * - SHIFT, SS
     - +7,321.1
     - +7,253.4
     - +30.4
     - +30.6
   * - SHIFT, TT
     - +7,514.5
     - +7,480.7
     - +19.4
     - +18.8
   * - SHIFT, FF
     - +7,623.4
     - +7,600.5
     - +12.2
     - +12.2

The model comparison passes at every port of both models at every corner.
Worst differences over both models and the three corners, model slack minus
flat slack, in ps:

.. list-table::
   :header-rows: 1

   * - Port groups
     - Optimistic by
     - Pessimistic by
   * - PIPE lanes
     - 1.60 (``pipe_rx_data[253]``, hold at SS)
     - 0.24 (``pipe_rx_valid[14]``, setup at SS)
   * - ``sts_*`` outputs
     - 0.93 (``sts_width_req[0]``, hold in FULL at SS)
     - 1.82 (``sts_core_edge``, setup in FULL at SS)
   * - ``bus_data`` slots
     - 1.00 (``bus_data[870]``, hold in FULL at SS)
     - 0.99 (``bus_data[965]``, setup in FULL at TT)
   * - ``sts_txq_depth``
     - 1.16 (bit 4, hold in HALF at SS)
     - 0.32 (bit 14, hold in FULL at FF)
   * - ``bus_valid``, ``bus_ready``
     - 1.01
     - 0.83
   * - ``pipe_rate``
     - 0.96
     - 0.02
   * - ring
     - 0.55
     - 0.42
   * - resets, ``scan_in``, ``scan_out``
     - none
     - 377 (``scan_out[33]``, setup in HALF at SS)

The tree stage now leaves the net between each port and its port buffer alone,
so in release 1.6 every signal port's buffer is the first cell on its net, at
most 6.38 um from its pin (``pipe_rx_status[37]``, ``make port_buffers``). The
13 hold buffers that stood ahead of PIPE port buffers in release 1.5 are gone.
A top that constrains the models as given in Timing models against flat timing
must take release 1.6's clock arrivals, whose largest is 23 to 32 ps later at
SS than release 1.5's.

Release 1.5
~~~~~~~~~~~

Release 1.5 lays out release 1.4's RTL again in a smaller outline, a die of
219.24 by 109.62 um with a core of 217.08 by 107.46 um at (1.08, 1.08) um.
Every view changes, the LEF and the pins included, so integration must take all
of them again. Each port keeps its edge, its layer and its place in the order
along the edge, and the netlist has the same 2,347 ports in the same order. The
figures below compare the views built from the final databases of both releases
by the same scripts ("Views 9").

The pins move along their edges as the columns shrink. Each lane column and
bus slot is 13.57 um wide in place of 13.74 um, so the groups of pins over the
columns move further west the further east they stand. Moves are given in um,
negative to the west on the north and south edges and to the south on the west
edge, as ``make views_lef_compare`` lists them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Pitch (um)
     - Move (um)
   * - north
     - ``bus_data`` slots 0 to 15, 1,024 pins
     - M5
     - 0.144
     - slot j as a whole, from -0.096 (slot 0) to -2.592 (slot 15), mean -1.350
   * - north, centre
     - ``bus_valid``, ``bus_ready``, ``sts_txq_depth``, ``sts_*`` outputs,
       ``core_pll``, ``core_rst_n``, 33 pins
     - M5
     - 0.096
     - -1.344 each
   * - south
     - PIPE lanes 0 to 15, 1,152 pins
     - M5
     - 0.144 within a lane
     - lane p as a whole, from -0.096 (lane 0) to -2.592 (lane 15), mean -1.350
   * - south, centre
     - ``pclk``, ``pclk_rst_n``, ``pipe_rate``
     - M5
     - 0.096
     - -1.344 each
   * - west
     - ring, ``ring_clk``, ``ring_rst_n``, ``scan_in``, ``scan_out``,
       ``scan_clk``, ``scan_en``, ``test_mode``, 135 pins
     - M4
     - 0.768
     - -0.672 each

The supply pins are the 24 M7 straps of each rail at the new pitch of 9.024 um
(see Power). Strap k moves by 0.022 - 0.128k um, from +0.022 to -2.922 um, and
each strap now ends at y = 108.549 um in place of 109.899 um.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.5 against release 1.4
     - Integration
   * - ``furling_lwc.lef``
     - size 219.24 by 109.62 um; every signal pin and supply strap moves as
       above; new obstructions on every layer
     - read again, top connections moved to the new pins
   * - ``furling_lwc.v``
     - 73,483 cells in place of 74,487; the same 2,347 ports
     - read again
   * - ``furling_lwc_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - 75,073 nets in place of 76,081, with 148.7 pF against 156.4 pF in all
     - read again
   * - the six timing models
     - new arcs and checks; at HALF and SS the pins of ``sts_txq_depth``
       carry at most 1.9 fF and those of ``scan_in`` 0.6 fF, against 13.9 and
       22.3 fF in release 1.4
     - read again
   * - ``furling_lwc.gds``
     - the new layout
     - merge again
   * - ``furling_lwc_full.sdc``, ``_half.sdc``, ``_shift.sdc``
     - the same budgets; each budget names a register of the new layout as its
       reference; SHIFT also disables the clock-to-data arc of the ``SDFHx3``
       scan registers in the LVT and SLVT flavours, which only the new layout
       uses
     - read again

Read back in every mode and corner, every session passed, and ``make
views_load_fails`` failed as required on SHIFT at SS with the kit's library
(13,168 registers without a rising edge). Worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, release 1.4
     - Setup, release 1.5
     - Hold, release 1.4
     - Hold, release 1.5
   * - FULL, SS
     - +21.3
     - +20.1
     - +29.5
     - +30.4
   * - FULL, TT
     - +117.1
     - +115.7
     - +18.2
     - +19.4
   * - FULL, FF
     - +163.7
     - +163.0
     - +11.3
     - +12.2
   * - HALF, SS
     - +70.1
     - +84.0
     - +29.5
     - +30.4
   * - HALF, TT
     - +192.1
     - +191.3
     - +18.2
     - +19.4
   * - HALF, FF
     - +238.0
     - +236.9
     - +11.3
     - +12.2
   * - SHIFT, SS
     - +7,353.9
     - +7,321.1
     - +30.3
     - +30.4
   * - SHIFT, TT
     - +7,559.9
     - +7,514.5
     - +18.4
     - +19.4
   * - SHIFT, FF
     - +7,665.7
     - +7,623.4
     - +12.2
     - +12.2

The model comparison passes at every port, ``sts_txq_depth`` included, with
at most 1.76 ps of optimism (see Timing models against flat timing), so the
10 ps hold margin that releases 1.3 and 1.4 need there does not apply.

Release 1.4
~~~~~~~~~~~

Release 1.4 is a metal-only ECO on release 1.3's routed database. It wires
two spare gates into the link controller's restart logic, moves the D input of
``u_link_ctrl.restart`` onto them and routes the eight touched nets again on M2
to M4. No cell is added, removed, moved or resized. Integration must therefore
take release 1.4's netlist, SPEF, timing models and GDS again, while the LEF,
the pins and the constraints stay as they were. The figures below compare the
views built from both final databases by the same scripts ("Views 8").

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.4 against release 1.3
     - Integration
   * - ``furling_lwc.v``
     - the same 74,487 cells and 2,347 ports; ``spare_ring_nor2_0`` and
       ``spare_control_1_ao22_0`` leave their tie nets and the register's D
       input moves, onto two new nets (``commit_retrains``, ``restart_next``)
     - read again
   * - ``furling_lwc_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - 76,081 nets in place of 76,079; 1,154 nets change capacitance, most of
       them by coupling to the new wires, and ``_014135_`` most, from 1.29 to
       10.83 fF
     - read again
   * - the six timing models
     - the arcs of 8 to 10 outputs move by at most 1.45 ps (``sts_rate``, HALF
       at SS), every other arc and every check by less than 0.05 ps; pin
       capacitances unchanged
     - read again
   * - ``furling_lwc.gds``
     - wires on M2 (29 shapes added, 9 removed), M3 (45, 6) and M4 (21, 1) and
       89 vias added and 16 removed on V1 to V3, all in the top cell; every
       other layer and every cell unchanged
     - merge again
   * - ``furling_lwc.lef``
     - release 1.3's byte for byte: the size, all 2,347 signal pins, the 25
       shape lines of each supply pin and every obstruction
     - no change
   * - ``furling_lwc_full.sdc``, ``_half.sdc``, ``_shift.sdc``
     - release 1.3's byte for byte
     - no change

The LEF stays the same. Its obstructions on M1 to M4, where the new wires lie,
already cover 22,925 to 23,908 um2 of the 24,629 um2 die. ``make views_release_1_4`` requires the size, the
signal pins and the supply pins of release 1.3's LEF and lists the obstructions
that differ.

Read back in every mode and corner, release 1.4's views give release 1.3's
worst slack within 1.1 ps. HALF setup at SS reads +70.1 against +71.2 ps and
FULL setup at SS +21.3 against +21.4 ps, and every other figure, hold included,
is unchanged. The model comparison fails at the ``sts_txq_depth`` inputs alone,
with release 1.3's figures (6.58 ps at HALF and SS), since the ECO leaves the
port nets as they were (Long port nets). A top keeps the 10 ps hold margin there.
