Furling-LWC specification
=========================

Furling-LWC is the receive lane de-striping and link-width controller of a
PCIe 6.0 x16 root port. It sits between the PHY's PIPE interface and the link
layer. Each ``pclk`` cycle it registers one 64-bit word from each of sixteen
lanes, descrambles it and strips ordered sets. Each lane is deskewed in its own
two-clock SRAM, and the lanes are read in lockstep on the core clock. A
crossbar maps physical to logical lanes and rebuilds the byte stream as
1,024-bit words on a valid/ready bus. A controller smooths utilization,
transmit-queue depth and idle-gap length, changes the link width and requests
low power from them, and sequences lane retraining. A 16-bit daisy-chained ring
configures the block.

The block is built flat as one level, ``furling_lwc``, in ASAP7 with a core
clock of 1.5 GHz. The sizing parameter ``LANES`` is 16. Values from 12 to 16
are accepted. Below 16 the widest width is x8, which halves the throughput
(see "Furling-LWC interface"), and 12 lanes take about a third off the size. The planned size is 50,000 to 60,000 cells at synthesis and about
80,000 as placed, with 16 SRAM macros. If the first synthesis puts
``LANES`` = 16 far from that, ``LANES`` moves within its range and this
specification is revised.

What is seen at the ports and registers is specified in "Furling-LWC
interface". This document describes how the block is built to meet it.
Figures marked as estimates hold until the first synthesis and layout replace
them.

Data flow
---------

At width W the stream is striped byte by byte over logical lanes 0 to W-1, as
given in "Furling-LWC interface", section "Stream layout on the lanes". A bus
word carries 128 consecutive stream bytes. Its pins are placed in lane-major
slots on the north edge. Slot j (0 to 15) holds bytes j, j+16, ..., j+112 and
sits above lane column j. At every width, each byte of slot j comes from
logical lane j mod W. The crossbar therefore moves no byte between slots. Each
slot selects one lane word and then the symbols of that word that belong to the
current beat.

A beat is one lockstep read of the active lanes. A bus word needs 16/W beats,
one at x16 and sixteen at x1. At x16 the lanes bring 128 bytes per ``pclk``
cycle, which is 2/3 of a word per core cycle in either rate.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Count
     - Function
   * - ``lane_front``
     - ``pclk``, gated per lane
     - 16
     - PIPE input register, ordered-set detection, descrambler, error and
       idle counters, FIFO write side
   * - ``deskew_fifo``
     - ``pclk`` write, core read
     - 16
     - SRAM wrapper and its two port gates, Gray write pointer, read
       pointer, marker record queue
   * - ``deskew_ctrl``
     - core
     - 1
     - marker matching, lockstep read enable, switch point, overflow
       detection
   * - ``lane_xbar``
     - core
     - 1
     - lane broadcast, slot word selects, beat assembly
   * - ``bus_out``
     - core
     - 1
     - output register, skid, valid/ready
   * - ``link_ctrl``
     - core
     - 1
     - estimators, width and low-power policy, retraining sequencer, 10 ns
       tick, rate and map changes, live configuration
   * - ``pipe_ctrl``
     - ``pclk``
     - 1
     - registered PIPE control outputs, logical lane numbers for the seeds
   * - ``reg_ring``
     - ``ring_clk``
     - 1
     - ring node, shadow registers, commit and snapshot handshakes
   * - ``pclk_snapshot``
     - ``pclk``
     - 1
     - ``pclk`` side of the snapshot: counter capture and clear, marker drop
       bits
   * - ``clock_reset``
     - all
     - 1
     - divider, rate mux, test muxes, ``pclk`` lane clock gates, reset
       synchronizers, ``sts_core_edge``

SRAMs, clock gates, clock muxes and synchronizers are instantiated only
through wrappers. The deskew SRAM is the kit's ``fakeregfile_64x64``: 64 words
of 64 bits, a write port on ``wclk`` and a read port on ``rclk``, 8.36 by
28.0 um, with its pins on the west edge in M4 and obstructions on M1 to M4.
The write mask is tied high. The kit's simulation model has the wrong ports,
so the project supplies its own. That model makes ``rdata_out`` unknown after
an ``rclk`` edge with ``ren_in`` low, as the kit's does. The read clock gate
passes an edge only with a read, so in operation the macro never sees such an
edge, and its read data holds from one read to the next.

Write side
----------

The front end registers the PIPE word and classifies it by its raw content.
Ordered sets are never written to the FIFO. A data word is descrambled and
written at the lane's write pointer, which counts in Gray code. The lane's
LFSR advances 64 steps per data word and is reseeded at each alignment marker
(AM) with the seed of the lane's logical lane number. That number comes from
the live lane map. ``link_ctrl`` passes it to ``pipe_ctrl`` on ``pclk`` when a
map is applied, which happens only while the link is quiesced or down. A
reversed or repaired lane therefore descrambles with its logical lane's seed.

At 64 GT/s a lane delivers one word per ns, so the 64 entries hold 64 ns of
data.

Marker records and their crossing
---------------------------------

For each AM the write side builds a record: the FIFO address of the first data
word after the AM, the sequence number, the switch flag and the width code that
the marker carries. Records enter a queue of four per lane, whose write pointer
also crosses to the core clock in Gray code.

The core must never see data beyond a marker before it sees that marker's
record, because the read stops at a switch point and loads read pointers from
records. To ensure it, the record pointer is published at least two ``pclk``
cycles before the data write pointer that passes the marker's address. Two
``pclk`` cycles are three core cycles in either rate, and the two
synchronizers can differ by at most one core cycle in when they resolve.

A marker that finds its lane's queue full is dropped (``record_drop``, in a
cycle in which the lane's clock runs). ``pclk_snapshot`` keeps one sticky bit
a lane on the ungated ``pclk``, which a drop sets while the link is up, and
which a clearing snapshot clears in its capture cycle. The link state is
``deskew_ctrl``'s ``running``, taken to ``pclk`` through a two-flop
synchronizer. The drop is also masked by the ``core_rst_n`` synchronizer on
``pclk``, which asserts at once. A core reset returns ``record_rptr`` to zero
while the write side keeps its pointer, so a queue can read as full from the
fourth marker of the reset until the core side flushes after the release, and
the synchronized link state alone would fall up to a cycle later than that
false full first appears. The bits reach the ring through the
snapshot like the counters, as one held bit a lane captured through the
lane's snapshot gate. The sticky bits and the held bits are scan flops, and
the two synchronizer flops stay off the chains.

Read side
---------

Lockstep read
~~~~~~~~~~~~~

All active lanes are read together, one word each per read. A read is issued
by the lockstep enable E, a single register whose output reaches all 16 read
enables and read-pointer increments in the cycle after it is set.

Each lane computes its unread count from the synchronized write pointer and
its read pointer, and registers three flags: unread > 0, unread > 1 and
unread > 2. A two-level AND tree combines each flag over the active lanes.
When the flags are used they are one cycle old, and the enables issued in the
current and previous cycles are not yet in their counts. The number of those
enables (0, 1 or 2) selects which AND sets E, so a read is issued only when
every active lane holds a word beyond those already being read. Because the
correction is the same for every lane, two lanes whose last words arrive one
core cycle apart cannot hold the enable low by turns.

Reading starts when every active lane has reported a record with the same
sequence number and none of them is in a retrain's sleep or wait. Each lane's read pointer is then loaded from its own record.
A lane whose unread count reaches the overflow level takes the link down, as
given in "Furling-LWC interface", section "Core bus and status" (deskew
errors).

Read pipeline
~~~~~~~~~~~~~

The pipeline has five stages on the core clock. The budgets below are for
FULL at SS, where one cycle is 666.67 ps. Each stage first loses the 20 ps
setup uncertainty, about 33 ps for 5% OCV and about 25 ps of capture setup,
which leaves about 590 ps. HALF has twice the period on the same tree.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Placed
     - Budget
   * - C0
     - E and the lane's read address drive the SRAM's ``ren_in`` and
       ``raddr_in``
     - E at the middle of the macro band, addresses beside each macro
     - 559 ps for E's fanout over up to 120 um (the SRAM's derated setup of
       55 ps in place of a flop's)
   * - C1
     - SRAM read into the lane read register, on the register's own gate
     - within 40 um of the macro's read-data pins
     - 350 ps of wire after the SRAM's 240 ps derated read
   * - C2
     - each read register drives a 64-bit broadcast across the block, and
       slot j selects physical lane ``map[j mod W]`` (16:1) into its slot
       register
     - crossbar band, slot register in the slot's column
     - 590 ps for 212 um of wire and the 16:1 select
   * - C3
     - a 5:1 symbol select by width for each byte of the slot, written only
       in its beat, into the assembly register
     - slot column
     - 590 ps, local
   * - C4
     - output register and skid drive ``bus_data`` and ``bus_valid``
     - north strip, under the slot's pins
     - 347 ps after the 300 ps output budget

A word therefore leaves on ``bus_data`` five core cycles after the read of
its last beat. The link layer's cap is six, counted from the same read. It
cannot be counted from the first beat, because at x4 the four beats of a word
take about six core cycles to arrive.

The SRAM figures rest on the kit's typical-only model. Its read of 218 ps and
its input hold of 50 ps are taken with a 10% derate (240 ps and 55 ps) at
every corner. Both are estimates, as are the stage budgets built on them.

Stalls and the skid
~~~~~~~~~~~~~~~~~~~

The output register takes its load enable straight from ``bus_ready``
through a buffer tree of 32 branches. After the 300 ps input budget and the
uncertainty, 347 ps remain for that tree and the enable, of which about
320 ps are planned (estimate). This is the tightest path of the read side.

A word that arrives while the output register holds goes into a skid of
three words. The output register's source select depends only on registers,
so ``bus_ready`` reaches nothing but the load enables. The pipeline hold is a
register set from the skid's fill, early enough that the output register and
the skid never need to take more than four words between them. It reaches the
16 banks, their clock gates and the read issue, and the words in flight behind
it stop where they are. The hold acts through clock gates. It also closes each
macro's read clock gate and each lane's read register gate, so no ``rclk``
edge reaches a held macro and no entry is read and lost while the read
register holds.

Width changes
-------------

A width change takes effect at a switch marker, an AM with the switch flag
sent at one stream position on every lane of the wider of the two widths. The
marker carries the width that the link layer granted. The read side takes its
width only from the switch record, never from the controller's request, so a
grant that differs from the request is de-striped correctly.

At a switch record the read stops before the marker's address and waits until
every lane of the new width has reported the same switch marker. It then loads
the read pointers of those lanes from their switch records, sets the width
from the record and resumes.

Downshift. The lanes that drop out send no data after the switch marker. When
the switch is taken, their read clock and read register gates close, and the
controller puts them into P1, which closes their ``pclk`` gates.

Upshift. The new lanes are woken before the request is raised:

1. The controller sets the new physical lanes to P0, which opens their
   ``pclk`` gates.
2. It waits until each new lane has left electrical idle and its first AM
   record has reached the core domain.
3. It raises the width request. Until the switch record of a woken lane
   arrives, the core side discards that lane's words as they are written, so
   its FIFO never fills. The record's lead over the data pointer keeps the
   words after the switch marker from being discarded.
4. The link layer negotiates and sends the switch marker on every lane of the
   new width.
5. The read takes the switch point as above. The woken lanes' read pointers
   are loaded from their switch records, so the words they wrote earlier are
   dropped.

The timeouts and the request's timing are given in "Furling-LWC interface",
section "Core bus and status". The width change is model-checked in the
``width_change`` model, and the read pipeline in the ``read_pipeline`` model.

Controller
----------

The controller keeps three exponentially smoothed estimates. Each has 16
fraction bits below the sample's own width (17 bits for utilization, 32 for
queue depth and idle gap), and k is at most 8. The update rounds, so that a
one-bit sample moves the estimate. The update rule and the readable values
are in "Furling-LWC interface", section "Estimators".

Timers count a 10 ns tick from a fractional accumulator, as in "UART in
Verilog with Fractional Clock Dividers" (section "Fractional Scaling"). The
accumulator adds the core cycle's length in ``core_pll`` cycles, 1 in FULL
and 2 in HALF, and subtracts the tick length L at each tick. L is the ring
register TICK_LEN, with 8 fraction bits, so the ratio is a setting and the
tick keeps 10 ns at any ``core_pll`` frequency. TICK_LEN can be set for
``core_pll`` from 1.0 to 2.0 GHz. The rest of the block is specified and timed
at 1.5 GHz, and the bus contract of "Furling-LWC interface", section "Core bus
and status", holds at x16 only with ``core_pll`` at 1.5 GHz or above, so the
range is that of the tick alone. At 1.5 GHz,
TICK_LEN's reset value of 15.0, a tick is 15 cycles of 666.67 ps in FULL and
on average 7.5 cycles of 1,333.33 ps in HALF, as in release 1.5.

A tick's mean length is L / f, where f is the ``core_pll`` frequency. A timer
starts at any phase of the tick, so at a constant rate a timer of n ticks
lasts between (n - 1) x L / f and n x L / f, within one core cycle. With L set
to round(2560 x f / 1 GHz) / 256, the tick is 10 ns within 0.02% for every f
from 1.0 to 2.0 GHz, so the 16-tick hold-off and P1 time are 150 to 160 ns,
the 4-tick electrical idle mask, which starts on a tick, 40 ns, and the
1,024-tick wake and retrain limits 10.23 to 10.24 us. With L left at 15.0 at another frequency, every timer scales by
1.5 GHz / f (at 1.6 GHz they run 6.25% short, a tick of 9.375 ns). The rule,
the outcome of a write, a commit, a rate change and a reset against the tick,
and settings for 1.5, 1.55, 1.6 and 1.23 GHz are in "Furling-LWC interface",
section "Tick".

The ring writes shadow registers. A commit moves them into ``link_ctrl``'s
live registers in one handshake. A change of rate or lane map is applied only
after the link has been quiesced and the FIFOs and read pipeline have drained.
The controller then updates ``pipe_rate``, the rate mux select, the lane map
and the logical lane numbers for the seeds, and restarts deskew.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - Signals
     - From, to
     - Method
   * - FIFO write pointer, per lane
     - ``pclk``, core
     - Gray code, two-flop synchronizer
   * - Marker record queue pointer, per lane
     - ``pclk``, core
     - Gray code, two-flop synchronizer, published two ``pclk`` cycles
       ahead of the data pointer
   * - Electrical idle, per lane
     - ``pclk``, core
     - two-flop synchronizer
   * - ``pclk`` domain in reset
     - ``pclk``, core
     - two-flop synchronizer
   * - Power-down states, rate, logical lane numbers
     - core, ``pclk``
     - toggle through a two-flop synchronizer, with the data held for at least
       8 core cycles after each toggle
   * - ``core_rst_n``
     - port, ``pclk``
     - its own reset synchronizer on ``pclk``, for ``pipe_ctrl`` and the
       marker drop report
   * - Link up, for the marker drop report
     - core, ``pclk``
     - two-flop synchronizer
   * - Commit
     - ring, core
     - four-phase request and acknowledge, commit buffer stable while the
       request is high
   * - Snapshot
     - ring, core and ``pclk``
     - four-phase request, one acknowledge from each domain, values held
       until the next request

In each mode eight core cycles (5.3 ns in FULL, 10.7 ns in HALF) are longer
than the three ``pclk`` cycles (3 ns, 6 ns) that the synchronizer and the
capture take.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - FULL
     - HALF
     - SHIFT
   * - ``core_pll``
     - port, north centre
     - 666.67 ps
     - 666.67 ps, divider and ``sts_core_edge`` only
     - 666.67 ps or stopped
   * - ``core_div2``
     - divide by 2 of ``core_pll``
     - none
     - 1,333.33 ps
     - none
   * - ``pclk``
     - port, south centre
     - 1,000 ps
     - 2,000 ps
     - 1,000 ps or stopped
   * - ``ring_clk``
     - port, west
     - 4,000 ps
     - 4,000 ps
     - 4,000 ps or stopped
   * - ``scan_clk``
     - port, west
     - none
     - none
     - 10,000 ps

Clock structure
~~~~~~~~~~~~~~~

The divider and the rate mux sit beside the ``core_pll`` pin. The divider is
one toggle flop on ``core_pll``. The rate mux is glitch-free. Its select is
synchronized into each of its two clocks through two flops, each side enables
a clock gate, and an OR merges the gated clocks. A core reset forces the mux
to ``core_pll`` asynchronously, so it leaves HALF even while the divider is
held.

A test mux on each root (core, ``pclk``, ring) passes ``scan_clk`` when
``test_mode`` is high. Its select is not synchronized, so it switches with
either clock stopped. ``test_mode`` changes only while ``scan_clk`` is
stopped, and the select is static in each mode, so the mux is a single
AND-OR cell on the clock path.

Each test mux stays one cell in the layout, and every register of its root is
clocked through it. The tree builder is told to make no copies of gates in the
clock network. Left to itself, it copied the core test mux into two cells and
the ring test mux into 21, each copy driving a part of its tree. The core root
was then split below the rate mux's merge gate, so a path launched through one
copy and captured through the other lost the common clock path through the
mux and the buffer behind it. Kept whole, the tree stage needed 329 fewer hold
buffers, and sign-off's FULL setup at SS rose from +14.1 to +31.0 ps (run
records "CTS 2" and "Sign-off 5").

Behind the ``pclk`` root, each lane has its own clock gate. It feeds the
lane's front end and the FIFO's write pointers, and closes while the lane is
in P1. It is open while the ``pclk`` domain is in reset, so a gated lane still
resets. The core side has no lane gate. The lane's macro ports, its read
register and the other banks have gates of their own, given in "Clock
gating". ``scan_en`` opens every gate.

``sts_core_edge`` is a flop on ``core_pll`` beside the divider. It is high in
each ``core_pll`` cycle that ends in an active core-clock edge, so in HALF the
link layer can sample the core ports at the right ``core_pll`` edges.

Insertion delay
~~~~~~~~~~~~~~~

The core clock's insertion from the ``core_pll`` pin must match the link
layer's: at most 380 ps in FULL and 450 ps in HALF. Both modes share one tree
behind the rate mux, and the HALF path adds the divider flop's clock to
output, about 87 ps at SS with the derate. The tree is therefore built to at
most 360 ps in FULL, which gives at most 447 ps in HALF. The ``pclk`` tree is
at most 380 ps. Skew is at most 60 ps in each domain.

The SRAM inputs need hold margin. With the derated 55 ps input hold, each of
the 1,248 SRAM inputs (78 per macro) needs about 30 ps of added delay at FF.
The macro clock pins are tapped 20 ps early within the 60 ps skew, and the
rest is repaired with delay cells. Early macro clocks also give C1 more time.

The PIPE inputs may change right at the mean ``pclk`` arrival, so each input
register absorbs the 5% derates of the whole tree, about 30 ps at FF. The PIPE
input registers are tapped 20 ps early as well, which keeps them within the
port skew limit of 5% of the period and the domain within 60 ps. Hold repair
adds delay cells only where an end misses the 12 ps hold margin, which keeps
hold at least 8 ps positive at FF in every mode.

Constraints
~~~~~~~~~~~

There is one SDC file per mode, FULL, HALF and SHIFT, with case analysis on
``test_mode``, ``scan_en`` and the rate mux select. ``core_div2`` is a
generated clock at the divider output and is defined only in HALF. Setup
uncertainty is 20 ps on the core clocks, ``ring_clk`` and ``scan_clk``, and
30 ps on ``pclk``. Hold uncertainty is 8 ps on every clock. No other clocks
are defined. In HALF the core ports are timed against ``core_div2``, except
``sts_core_edge``, which is timed on ``core_pll``.

Clock gating
------------

A register bank or an SRAM port is clocked only in the cycles that load it.
At x16 in FULL the bus carries 127 of a possible 192 bytes per ns, so the
lockstep read is issued in about two core cycles of three, and a bank behind
the read is loaded in the same share of cycles. The SRAM's timing view
charges 1.345 pJ on every rising and every falling edge of ``rclk`` and
``wclk``, whatever ``ren_in`` and ``wen_in`` say, so each SRAM port has its
own gate.

Every gate is an instance of ``cell_clock_gate`` with its test pin on
``scan_en``. The block has 406 gates. Release 1.0 had 226: a core and a
``pclk`` gate per lane, two in the rate mux, and the 16 slot word, 128
assembly byte and 48 skid entry gates. The 16 core-side lane gates and
``clk_core_lane`` are removed, and 196 gates are added. Every added gate hangs
from a root clock (``clk_core`` or ``clk_pclk``, behind its test mux) and
drives registers or one macro pin, never another gate. Where a bank was
clocked by a lane gate, the lane's enable is folded into the new gate's
enable. The read pipeline's cycle counts are unchanged, so a word still leaves
on ``bus_data`` five core cycles after the read of its last beat.

SRAM clocks
~~~~~~~~~~~

Each lane has three gates at its macro, in ``deskew_fifo``.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Enable
     - Drives
     - Placed
   * - ``u_read_gate``
     - ``clk_core``
     - ``read_enable & active & core_lane_en[lane]``
     - the macro's ``rclk`` alone
     - beside the ``rclk`` pin
   * - ``u_read_data_gate``
     - ``clk_core``
     - ``read_done & core_lane_en[lane]``
     - the 64-bit lane read register
     - at the middle of the read register
   * - ``u_write_gate``
     - ``clk_pclk``
     - ``write_valid & (pclk_lane_en[lane] | ~pclk_rst_sync_n)``
     - the macro's ``wclk`` alone
     - beside the ``wclk`` pin

``core_lane_en[lane]`` is ``awake_lanes[lane] & ~hold``, the enable of the
removed lane gate. The macro pins keep their drivers, the read strobe
(``read_enable & active``) on ``ren_in`` and ``write_valid`` on ``wen_in``.
The macro therefore sees a clock edge only when it reads or writes. The hold
stops the macro's read clock, so no entry is read and lost while the read
register holds.

In release 1.0 ``clk_core_lane`` clocked the macro's ``rclk``, the read
register and ``read_done``, and nothing else. ``read_done`` is now clocked by
``clk_core`` and loads only while ``core_lane_en[lane]`` is high or the core
domain is in reset, which are the cycles in which the lane gate was open. It
keeps its synchronous reset. The read register has no reset and loads on its
own gate in the cycle after each read, or when the hold that followed the read
ends. Its enable multiplexers are removed. Neither the macro nor the read
register needs a clock edge in reset, so the read gates have no reset term.

Read clock enable
~~~~~~~~~~~~~~~~~

The enable of the read clock gate is made from the lockstep enable E itself,
in an AND beside each gate of E, the lane's active flag and
``core_lane_en``. The gate samples it at its own clock pin, which is ahead of
the macro pin by the gate's delay, and the gate's setup is longer than the
SRAM's derated 55 ps. The budget below is for FULL at SS, with the arrival
times of "Sign-off 3" (estimates until the gated layout).

.. list-table::
   :header-rows: 1

   * - Item
     - Time from the ``core_pll`` edge
   * - Clock at E
     - 293 ps
   * - E at the lane channels, before the lane's read strobe logic
     - about 485 ps
   * - ``hold`` at the farthest lane
     - about 535 ps
   * - Enable at the gate, after the AND
     - about 585 ps
   * - Clock at the gate, the macro pin's (268 to 285 ps) less about 35 ps
       in the gate
     - about 240 ps
   * - Enable required, 240 + 666.7 ps less 20 ps of uncertainty and 75 ps
       of gate setup, plus about 12 ps of common path
     - about 824 ps

This leaves about 240 ps, against 111 ps at ``ren_in`` in release 1.0, which
also carries about 119 ps of hold delay cells that the gate's enable does not
need. The 35 ps gate delay holds for a gate that drives one macro pin. E is
neither copied nor made a cycle ahead. Its own input path has 54.5 ps of
slack, and a copy beside each gate would add up to 107 um of wire to it. An
enable made one cycle ahead would need lane flags two cycles old, which
changes when reads are issued. The enable's hold check is met by structure,
because every term is launched by a register whose clock arrives after the
gate's.

The read register gate takes ``read_done``, a flop in the lane's own channel,
and the write clock gate takes ``write_valid``, which has about 590 ps of
slack to ``wen_in`` in a 1,000 ps cycle.

Register banks
~~~~~~~~~~~~~~

The banks below load through gates in the cycles that load them. A held value
matters wherever a later cycle reads the bank without reloading it, and it
does for every bank here.

.. list-table::
   :header-rows: 1

   * - Bank
     - Registers
     - Gates, flops each
     - Enable
     - Reset
   * - Lane read register
     - ``g_lane[*].u_fifo.read_data``
     - 16, 64
     - ``read_done & core_lane_en[lane]``
     - none
   * - Output register
     - ``u_bus_out.g_slot[*].g_half[*].held_n``
     - 32, 32
     - ``has_word``
     - none
   * - Skid entries (gates of release 1.0)
     - ``u_bus_out.g_slot[*].g_entry[*].stored``
     - 48, 64
     - ``skid_load[entry]``, now ``arrive & (output_valid | ~skid_empty)``
       at the entry's write index
     - none
   * - Slot selects
     - ``u_lane_xbar.g_slot[*].slot_select``
     - 16, 16
     - ``~running | start | switch_taken``
     - none, open in reset
   * - Record heads
     - ``g_lane[*].u_fifo.head_addr``, ``head_seq``, ``head_switch``,
       ``head_width``
     - 16, 19
     - ``refill``, with the load enable kept behind the gate
     - none
   * - Marker record queue
     - ``g_lane[*].u_fifo.g_record[*].record_mem``
     - 64, 19
     - ``record_push & ~record_full`` at the entry's write index, and
       ``pclk_lane_en[lane] | ~pclk_rst_sync_n``
     - none
   * - Counter snapshot
     - ``u_pclk_snapshot.g_lane[*].err_held``, ``idle_held``, ``marker_held``
     - 16, 33
     - ``capture | ~pclk_rst_sync_n``
     - ``pclk_rst_sync_n``
   * - Pending lane map
     - ``u_link_ctrl.pending_map``
     - 1, 64
     - ``commit_take | ~core_rst_sync_n``, with the load enable kept
     - ``core_rst_sync_n``
   * - Live lane map
     - ``u_link_ctrl.lane_map``
     - 1, 64
     - ``seq_state == SEQ_APPLY`` or ``~core_rst_sync_n``
     - ``core_rst_sync_n``
   * - Logical lane of each physical lane
     - ``u_link_ctrl.logical_of_lane``
     - 1, 64
     - ``map_applied | ~core_rst_sync_n``
     - ``core_rst_sync_n``
   * - Logical lane numbers toward ``pclk``
     - ``u_link_ctrl.pipe_cfg_logical``
     - 1, 64
     - ``publish | ~core_rst_sync_n``
     - ``core_rst_sync_n``

Every bank with a synchronous reset has its domain's reset term in its gate's
enable, so it resets as before. The others had no reset in release 1.0
either. Each of them is read only under a flag that does reset: the read
register and the slot registers under the beat tokens, the output register
and the skid under ``output_valid`` and the skid count, the record heads under
``head_valid`` and the record queue under its pointers. ``head_switch``, for
example, can keep a stale 1 through a core reset, but ``head_valid`` is
cleared, and all four head fields load together with the next refill before
it is set again.

The output register keeps its load from ``bus_ready`` in the last gate before
each flop. Its gate takes ``has_word`` (a word in the skid or arriving), which
comes from registers alone, so ``bus_ready`` still reaches nothing but the
load enables and the contract of "Furling-LWC interface", section "Core bus
and status", is kept. The load is never true without ``has_word``.

A skid entry is written only when the arriving word may not go straight to the
output register. With the output register empty and the skid empty, the word
is taken whatever ``bus_ready`` does, so the write is dropped there. The
write index moves as before, and the enable still holds no ``bus_ready``.

The slot selects follow the lane map and the width, and load only while
deskew is stopped and in the cycles with ``start`` or ``switch_taken`` high.
Their gates are open in reset, since ``running`` is then low. This rests on
two properties of the controller, each checked by an assertion in
``lane_xbar``:

* While ``running`` is high, the width differs from its value in the cycle
  before only in a cycle with ``start`` or ``switch_taken`` high. The width
  changes at the edge where deskew enters RUN and at a switch, and that flag
  rises at the same edge, at least three cycles before the next read.
* While ``running`` is high, the lane map differs from its value in the cycle
  before only in a cycle with no beat in C1 or C2 and no read issued, and
  ``running`` is low in the next cycle. The map is applied only after the
  drain, and the restart that follows stops deskew at the next edge, so the
  select gates open before any read.

A third assertion checks the result: at every C2 load each slot select equals
the select decoded from the present map and width.

The record heads take their entry from the queue, which is written on
``pclk``, so they are a crossing destination. Their load enable ``refill``
stays behind the gate as the crossing's qualifier. ``refill`` comes from the
record pointer's synchronizer and the lane's release terms, and must reach its
gate about 110 ps ahead of a flop's setup (estimate, before the gate's
branch delay). The pending lane map keeps its load enable for the same reason,
since it takes the commit buffer from ``ring_clk``. Sign-off's crossing check
accepts a clock gate whose enable follows a listed synchronizer as the
qualifier of held data, so both would pass without the multiplexers as well.

Each record queue entry has its own gate on the ``pclk`` root, whose enable
repeats the lane gate's own. The counter snapshot's gates take the
synchronized ``pclk`` reset, as the snapshot flops do, so no path runs from
the ``pclk_rst_n`` port to a gate enable. ``logical_of_lane`` follows the live
map one cycle later, so its gate opens on ``map_applied``, a flop set in the
cycle after the map loads.

Measured enables
~~~~~~~~~~~~~~~~

``make gate_duty`` counts each gate's enabled cycles on the bench's workload
run, over the whole run and while the link is up. Each class must stay below
its limit, so an enable stuck high fails there, which no functional check can
see.

.. list-table::
   :header-rows: 1

   * - Gates
     - Count
     - Enabled, whole run
     - Enabled, link up
     - Limit
   * - Read clock
     - 16
     - 64.4%
     - 66.2%
     - 80%
   * - Read register
     - 16
     - 64.4%
     - 66.2%
     - 80%
   * - Write clock
     - 16
     - 96.6%
     - 99.1 to 99.2%
     - 99.5%
   * - Output register
     - 32
     - 64.4%
     - 66.2%
     - 80%
   * - Skid entries
     - 48
     - 11.0%
     - 0 to 33.8%
     - 50%
   * - Slot selects
     - 16
     - 2.7%
     - 0%
     - 1%
   * - Record heads
     - 16
     - 0.3%
     - 0.3%
     - 5%
   * - Marker record queue
     - 64
     - 0.1%
     - 0.1%
     - 5%
   * - Counter snapshot
     - 16
     - 1.8%
     - 0%
     - 1%
   * - Lane maps
     - 4
     - 1.8%
     - 0%
     - 1%
   * - Slot words, assembly bytes (release 1.0)
     - 16, 128
     - 64.4%
     - 66.2%
     - 80%
   * - ``pclk`` lanes
     - 16
     - 100%
     - 100%
     - 100%

The limit applies to the link-up share. The whole-run share of the slot
selects, snapshot and lane maps is their reset and deskew start-up. At the
workload's arrival pattern skid entry 0 takes half the arriving words and the
other entries none.

Test
~~~~

In SHIFT ``scan_en`` opens every gate, so every flop shifts on ``scan_clk``.
In capture the gates follow their enables. Every chain stays inside one tree,
since a gate moves no flop from its root's tree. The macros take ``scan_clk``
edges in shift, as they did through the lane gates.

In SHIFT the timer passes ``scan_clk`` through a gate whose test pin is held
high, as it did through the 226 gates of release 1.0. Sign-off's constrained
check, which fails on an unclocked register, passed in every mode at
"Release 1" with 10,800 flops behind gates. The 2,352 flops that ran free in release 1.0
and are now gated (output register, slot selects, record heads, snapshot, lane
maps) are timed in shift in the same way, which brings the gated flops to
13,136 of 15,497. Release 1.2 adds 16 held marker bits behind the snapshot
gates and 16 sticky bits on the free ``pclk``, all scan flops, and two
synchronizer flops off the chains (13,152 gated of 15,531). ``scan_en`` is held by case analysis in every
mode, so the hold repair must not treat it as a data input.

Clock tree
~~~~~~~~~~

The two trees have 406 gates in place of 226. Each gate is a level of the
tree, and the tree builder balances its sinks with the free registers of its
root, so the gate's delay comes out of the buffers above it. The limits are
unchanged: 360 ps core insertion in FULL as built, 447 ps in HALF with the
divider, 380 ps on ``pclk``, 45 ps of skew as built and 60 ps in sign-off.
The tree stage moves each gate to the middle of its sinks, so a macro's two
gates come to rest in the channel beside its clock pins.

The layout must meet three conditions that the RTL cannot.

* Macro clock pins early. Each macro pin must still arrive 20 ps ahead of its
  lane's registers (the read register, ``read_done`` and the write pointers),
  within 5 ps at SS and FF. The pin is now the only sink of its gate and no
  longer a sink of the root, and the tree builder carries no latency set on a
  pin through a gate. The tree stage therefore takes each of the 32 macro gates
  and its pin as one sink: the gate is taken off the tree before it is built
  and hung afterwards on a tap 20 ps plus the gate's delay (about 55 ps at SS)
  ahead of the lane's registers, or the registers' leaf nets are moved later
  by the same amount. A latency set on the pin or the gate is not relied on.
* Output register arrival. The ``bus_ready`` path to the output register
  keeps about 27 ps (estimate) only while the ``held_n`` clock pins arrive
  where they did in release 1.0, and a later arrival takes the same time from
  the ``bus_data`` output path. After the tree, the arrival at those pins must
  be release 1.0's within 5 ps, set by their leaf buffers.
* Gate sizes. An ``ICGx1`` drives one macro pin in about 35 ps at SS, but a
  bank of 19 flops in about 95 ps, 32 flops in about 130 ps and 64 flops in
  about 240 ps with a 480 ps slew, over the 320 ps limit. Each bank's gate is
  sized for its load (the kit has ``ICGx2`` to ``ICGx8``) or buffered below,
  and each enable is budgeted with the real branch delay below its gate.
  ``refill`` and ``has_word`` are rechecked with it.

Constraints
~~~~~~~~~~~

No clock is added. The gates are integrated clock-gating cells, so the timer
infers a clock gating check on every enable from the cell library, and no
gating check is set in the SDC. The three SDC files name no lane gate, no
``clk_core_lane`` and no latency on a macro clock pin (the macro pins' early
tap is set by the tree stage), so only their comments changed. In SHIFT the
case analysis on ``scan_en`` opens every gate, and the rate mux lines of FULL
and HALF name no gate that moved.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - What it sees
   * - slack
     - gating setup and hold on 404 enables outside the rate mux, in every
       mode at every corner
   * - clocks
     - gated branches balanced with the free registers, macro pins 20 ps
       early
   * - crossings
     - no new domain, since a gated clock belongs to its root. The record
       queue and the snapshot stay qualified under their new names, and the
       record heads and the pending map keep their load enables
   * - equiv, rtl
     - gates proved as enables, with ``scan_en`` and ``test_mode`` held at 0,
       as for the inserted scan ports
   * - mutants
     - an enable held high only adds edges that no output uses. The check
       replaces such a mutant when its proof finishes, and it stays a
       survivor when the proof does not. ``make gate_duty`` covers these
       terms
   * - gatesim
     - the wrapper instantiates the kit's gate cell, so the RTL and the
       netlist run the same latch
   * - power
     - the workload's activity on gated clock pins

The synthesized netlist is proved equal to this RTL (``make
equivalence_synth``). The release 1.0 layout netlist is not register-equivalent
to it, because of the skid's dropped write, the removed read register
multiplexers and ``read_done`` on another clock, so the layout netlist's
equivalence is proved only on a layout rebuilt from this RTL.

Saving
~~~~~~

The saving is estimated from the per-instance power of the workload run in
"Sign-off 3" (200.8 mW, within 0.1 mW of "Sign-off 4"), with the enabled
shares above. A flop whose data does not change draws 2.04 uW from its clock
at 1.5 GHz (1.36 fJ per cycle, taken from the slot selects) and 1.23 uW at
1.0 GHz (from the front-end error counters). Tree buffers that drive only the
gated bank scale with its enable, and buffers shared with other registers are
counted at half their share. Gates are charged at 3 to 7 uW each on the core
clock and 1.5 uW on ``pclk``.

.. list-table::
   :header-rows: 1

   * - Lever
     - Arithmetic
     - Saving (mW)
   * - SRAM read clocks
     - 16 x 2 x 1.345 pJ x 1.5 GHz x (1 - 0.644)
     - 22.98
   * - SRAM write clocks
     - 16 x 2 x 1.345 pJ x 1.0 GHz x (1 - 0.966)
     - 1.46
   * - SRAM clock branches and lane gates
     - 0.17 + 0.01 of tree + 0.19 of lane gates removed - 0.07 of new gates
     - 0.30
   * - Lane read register
     - 0.74 of flops + 0.60 of tree + 0.28 of enable multiplexers - 0.11 of
       gates
     - 1.51
   * - Output register
     - 0.74 of flops + 0.48 of tree - 0.22 of gates
     - 1.00
   * - Skid entries
     - half the writes of entry 0 at the workload's arrival pattern, 0.9 of
       flops + 0.3 of tree
     - 1.2
   * - Slot selects
     - 0.52 of flops + 0.29 of tree - 0.05 of gates
     - 0.76
   * - Record heads
     - 0.56 of flops + 0.21 of tree - 0.05 of gates
     - 0.72
   * - Marker record queue
     - 1.43 of flops + 0.67 of tree - 0.10 of gates
     - 2.00
   * - Counter snapshot
     - 0.63 of flops + 0.40 of tree - 0.02 of gates
     - 1.01
   * - Live lane map and its copies
     - 0.48 of flops + 0.20 of tree - 0.01 of gates
     - 0.67

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.0
     - Estimate with every lever
     - Limit
   * - Workload power, TT
     - 200.7 mW
     - about 167 mW
     - 180 mW
   * - Cells and tree
     - 66.0 mW
     - about 56.8 mW
     - 58.0 mW
   * - SRAMs, estimate
     - 134.7 mW
     - about 110.3 mW
     - (reported)

The SRAM clocks alone meet the workload target. The cells and tree reach
their target only with every bank in the table, by about 1.2 mW, which is
within the error of the estimate. The banks of the read side, the crossbar and
the bus output give about 5.5 mW, or 60.5 mW for cells and tree. The 1.5 mW
per SRAM that the static drop counts is not changed by gating.

On the layout of release 1.1 ("Sign-off 6") the workload power is 166.6 mW,
110.4 mW of it in the SRAMs and 56.2 mW in cells and tree, with the power
recovery stage of the flow included ("Power 2"). The macro clock pins stayed
early behind their gates, and the gates were sized for their loads by the tree
stage.

The gates add about 51 um2 of cells (196 at 0.262 um2). With the load
multiplexers of the read register, the record queue, the snapshot and three
of the lane maps removed, synthesis gives 59,278 cells and 13,190.7 um2,
against 63,738 cells and 13,539.8 um2 for the RTL of release 1.0 with the same
synthesis, so the fixed outline is kept. Throughput and the width and rate
switch keep their cycle counts, and the bench figures (127.14 bytes per ns,
7,383 core cycles) are unchanged.

Risks
~~~~~

* The read clock enable is the tightest new check, at about 240 ps of spare
  in FULL at SS, and ``hold`` is its latest term. The figures come from the
  release 1.0 layout and move with the new tree.
* If the early tap of the macro clock pins is lost behind the gates, hold
  into the macros needs about 50 ps of added delay per input at FF in place
  of about 30 ps, and C1 loses 20 ps.
* Gated and free branches scale differently from SS to FF, since a gate's
  delay is not a buffer's. Hold from free registers into gated ones and into
  the macro inputs is rechecked at FF, and the 45 ps skew limit must still
  hold with 180 more gated branches.
* The record head enable (``refill``) and the output register enable
  (``has_word``) are new gating checks on logic that reached only a load
  enable at the flop in release 1.0.
* The cells and tree target rests on estimates of tree power shared between
  banks. The first layout's power run replaces them.

Resets
------

Each domain has its own reset (``core_rst_n``, ``pclk_rst_n``,
``ring_rst_n``). What each does alone, the bytes it loses and its minimum
length are given in "Furling-LWC interface", section "Clocks and resets".

Each reset is asserted asynchronously into a two-flop synchronizer on its own
clock and released synchronously. Every other flop resets synchronously from
a synchronizer output, or has no reset, so it maps to a scan flop.
``pipe_ctrl``'s outputs are reset by ``core_rst_n`` through a synchronizer
on ``pclk``, not by ``pclk_rst_n``, so a ``pclk`` reset alone keeps the PHY's
rate and lane power.
The divider is held by a synchronizer on ``core_pll``, and the rate mux takes
the raw ``core_rst_n``. The ring node's synchronizers of the other domains'
acknowledge and snapshot valid levels take the raw ``ring_rst_n``, so they
show those levels by the node's first cycle out of reset and the node refuses
nothing for the reset alone. While a domain is in reset its port accepts
nothing.

The assertion is timed through the synchronizers' clear arcs, which the
constraints enable. Each path from a reset port is bounded by one period of
the fastest clock that the reset reaches: 625 ps for ``core_rst_n`` and for
``pclk_rst_n``, which reaches the ``core_pll`` synchronizer that tells the core
of a ``pclk`` reset, and 4 ns for ``ring_rst_n``. Registers on ``pclk`` behind a
reset synchronizer take one ``pclk`` period. Past a data synchronizer's clear
arc the assertion is not timed, because the registers behind it take the same
reset from their domain's tree. Nothing orders the notice to the core against
the reset of the FIFO write pointers beyond these bounds.

Floorplan
---------

Outline
~~~~~~~

The die is a 2:1 rectangle at 57% starting utilization. The core area is the
synthesized logic area plus the macros, divided by 0.57, and the core sits
1.08 um inside the die on each side. The core height H follows from
2H x H = area with the die, not the core, at 2:1, so the core is 2H + 2.16 um
wide. H is rounded to whole rows (0.27 um) and the width to whole sites
(0.054 um). The estimate of 9,000 um2 of logic gives the sizes below.

Releases 1.0 to 1.4 kept the outline that this derivation gave once, from the
synthesis of the RTL at freeze: a 221.94 by 110.97 um die and a 219.78 by
108.81 um core at (1.08, 1.08) um. Integration had placed its pins, so later
netlists kept it. Clock gating (release 1.1) took about 350 um2 out of the
synthesized netlist, and the starting utilization fell to 55.7% against 57%,
which stood open for releases 1.1 to 1.4.

Release 1.5 replaces that outline. It is a derivative layout of release 1.4's
RTL with new pins and a new LEF, so nothing holds the old die. ``make
outline`` derives the die from the flow's synthesis of the RTL, with the
steps above, and fails unless the flow's settings hold the figures that it
prints ("Outline 1"):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Release 1.5, from release 1.4's RTL
   * - Synthesized area
     - 59,415 cells, 9,543.4 um2, and 16 macros, 3,745.3 um2: 13,288.7 um2
   * - Core area at 57%
     - 23,313.5 um2, so H = 107.428 um
   * - Core
     - 217.08 by 107.46 um (4,020 sites, 398 rows), 23,327.4 um2
   * - Die
     - 219.24 by 109.62 um, ratio 2.0000, 24,033.1 um2
   * - Starting utilization
     - 56.97%
   * - Lane column, macro column, channel
     - 13.567 um, 27.135 um, 16.58 to 16.61 um (a macro column is 502.5 sites)

The floorplan settings hold these figures. Release 1.5's sign-off
configuration takes the die area as its own goal, beside the locked bound,
and its floorplan check holds the starting utilization to 57% within half a
point. Releases 1.1 to 1.4 are still built on the old outline.

The estimate below sized the first outline.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - At the estimate
   * - Macros
     - 16 x 8.36 x 28.0 um
     - 3,745 um2
   * - Core area
     - (logic area + 3,745 um2) / 0.57
     - 22,360 um2
   * - Core outline
     - height H from 2H x H = area, rounded to rows
     - 211.5 by 105.7 um, taken as 212 by 106 um
   * - Lane column
     - width / 16
     - 13.25 um
   * - Macro column
     - two lane columns
     - 26.5 um
   * - Channel
     - 26.5 - 8.36 um, less a 1.08 um halo on each side
     - 18.14 um, 15.98 um of rows
   * - Macro band
     - stack pitch 28.08 um (28.0 on the 2.16 um grid) + 28.0 + two 0.54 um
       halos
     - 57.16 um
   * - Logic density outside the macros
     - 9,000 / (22,472 - 3,745)
     - 48%

The 2.16 um grid is both a multiple of the 0.27 um row and of the 48 nm M4
pitch on which the macro pins lie.

Columns
~~~~~~~

The block is cut into 16 lane columns, lane 0 westmost. Each column lies under
its lane's PIPE pins and its bus slot. Each pair of lanes shares a macro
column, which holds the pair's two macros stacked at its east side (lane 2k
below lane 2k+1, both R0) and a channel to their west. The macros' pins face
the channel. The channel must keep at least 14 um of rows, for the rest of
both lanes' front ends, their FIFO control and their read registers.

Bands
~~~~~

From south to north there are three bands. The lane strip holds the PIPE input
registers and the logic that they drive. The macro band holds the eight macro
columns. The band above the macros, where M2 and M4 are open, is split in
two. Its lower part, the crossbar band, carries the 1,024-bit broadcast and
the slot selects. Its upper part, the north strip, holds each slot's
assembly, output and skid registers under its pins. The controller, divider
and rate mux sit at north centre by ``core_pll``, and the ring node at the
west edge.

A band's density is the area of its cells, macros included, over its own
area. Each band's density must lie within 10 points of the block's 57%. The
macro band's height is set by the stacks. The rest of the height is shared
between the lane strip and the band above the macros in proportion to the
logic that each takes, so both have the same density. If the channels then
fall outside the range, logic moves between them and the lane strip. At the
estimate, with the logic spread at the block's 48%, the bands are:

.. list-table::
   :header-rows: 1

   * - Band
     - Height
     - Logic
     - Density
   * - Above the macros
     - 36.84 um
     - 3,750 um2
     - 48%
   * - Macro band
     - 57.16 um
     - 4,020 um2 and the macros
     - 64%
   * - Lane strip
     - 12 um
     - 1,220 um2
     - 48%

The floorplan script prints each band's height and density from the
synthesized netlist, and the floorplan check in CI reports them from the
placed design.

As built, the script sizes the crossbar band and the north strip for the
register ranks that they hold at 57%, keeps the macro band at the stack
height, and gives the lane strip the rest. The synthesis of the RTL at commit
9669b72 (9,871 um2 of cells) gave the outline and bands below.

.. list-table::
   :header-rows: 1

   * - Quantity
     - As built
   * - Core
     - 219.78 by 108.81 um (23,914 um2), 56.94% starting utilization
   * - Die
     - 221.94 by 110.97 um (24,629 um2)
   * - Lane column, macro column, channel
     - 13.74 um, 27.49 um, 19.1 um
   * - Lane strip
     - y 1.08 to 16.74 um, 58%
   * - Macro band
     - y 16.74 to 73.90 um, 57%
   * - Crossbar band
     - y 73.90 to 89.37 um, 56%
   * - North strip
     - y 89.37 to 109.89 um, 57%

Centre-line tracks
~~~~~~~~~~~~~~~~~~

The broadcast sends every lane's word across the whole width, so 1,024 wires
cross the block's centre line, 512 in each direction. Over the macro band the
macros obstruct M1 to M4, so only M6 crosses there. The horizontal track
supply per um of height is:

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch
     - Tracks per um
   * - M2
     - 7 per 0.27 um row, one under the rail
     - 22.2
   * - M4
     - 48 nm
     - 20.8
   * - M6
     - 64 nm, 17% taken by straps
     - 13.0

After the router's 0.25 derate the rows above the macros give 42.0 usable
tracks per um, about 1,550 over 36.84 um, and M6 over the macro band adds
about 560. Of about 2,100 usable tracks the broadcast needs 1,024, and the
rows above the macros alone carry it with about 500 to spare for the slot
logic. These are estimates until the first global route, whose overflow and
congestion map are recorded in runs/.

Lockstep enable reach
~~~~~~~~~~~~~~~~~~~~~

The macros' pin edges lie at x = 26.5(k+1) - 9.44 um for k = 0 to 7, from
17.1 to 202.6 um. E and the AND tree sit at the middle, x = 109.8 um, halfway
between the control pin rows of the lower and upper macros, which are
28.08 um apart near the top of each macro. The farthest ``ren_in`` pin is then
92.8 um across and 14.0 um vertically, about 107 um in all, within the 120 um
that C0 allows. Each lane's read-pointer logic sits in the channel beside its
macro.

Budgets
-------

FIFO depth. The deskew FIFO must hold the following, in words of one lane at
64 GT/s (one word per ns):

.. list-table::
   :header-rows: 1

   * - Item
     - Words
   * - Lane-to-lane skew, 8 ns
     - 8
   * - Pointer crossing: the data pointer's two-cycle delay behind its record,
       and the synchronizers
     - 4
   * - Worst stall pattern: two 16-cycle stalls one cycle apart, at 2/3 word
       per core cycle for 33 cycles
     - 22
   * - Wait at an upshift's switch point for the latest woken lane's record
     - 12
   * - Total
     - 46 of 64

The 18 entries left over include the margin below the overflow level. In HALF
a lane brings one word per 2 ns, so FULL is the worst case.

Throughput. At x16 in FULL the lanes bring 128 bytes per ns. The bus must
carry at least 124.8 bytes per ns, which is 97.5% of that. Ordered sets take
under 1% of lane words in the workload. The bus can move 192 bytes per ns,
and 144 bytes per ns with ``bus_ready`` low for a quarter of the cycles, so it
never limits the rate.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Broadcast, C2 at SS
     - about 590 ps for 212 um of wire and a 16:1 select
   * - SRAM read to lane read register
     - about 350 ps of wire after the derated 240 ps, within 40 um
   * - Lockstep enable
     - one cycle from E to 16 macros, at most 120 um
   * - Centre-line wires
     - 1,024 against about 2,100 usable tracks
   * - Core insertion
     - 360 ps in FULL, 447 ps in HALF with the divider
   * - SLVT cells
     - at most 35%
   * - Throughput, x16 in FULL
     - at least 124.8 bytes per ns
   * - FIFO depth
     - 46 of 64 entries

Scan
----

The block has full scan. Chains stay inside one clock tree (core, ``pclk`` or
ring) and hold at most 400 flops, so no chain needs a lockup latch. There are 48 chains, which cover up to
19,200 flops. How many chains each tree takes is set by the first synthesis.
One load shifts in 400 cycles of ``scan_clk``, 4 us. Scan flops are swapped in
after the floorplan and stitched by location after global placement.

In SHIFT, ``test_mode`` selects ``scan_clk`` on every root, and ``scan_en``
opens every clock gate. A few flops stay off the chains:

* Synchronizer flops, for reset and data. They have an asynchronous reset, so
  they have no scan equivalent, and shifting through them would disturb the
  domain's reset.
* The divider, the rate mux flops and the ``sts_core_edge`` flop. They are
  clocked by ``core_pll`` ahead of the test muxes, so on a chain they would
  shift on the wrong clock or not at all.

The scan shift simulation runs every chain with the functional clocks
stopped.

Power grid
----------

The grid runs from M1 and M2 follow-pin rails on every row, through M5 and M6
straps, to M7 straps, which are the block's supply pins. M6 straps take about
17% of M6. Over the macros, M5 straps connect to the macros' M4 supply
stripes, which repeat every 1.536 um. Static drop is at most 2% of the supply
on each rail, counting 1.5 mW in each SRAM (24 mW in all, in the macro band)
and the logic's power from the workload run's activity. Signals route on M1
to M7.

Layout changes of release 1.3
-----------------------------

Releases 1.1 and 1.2 share one layout, whose thin margins were traced to their
causes on scratch builds ("Tree trace", "Paths 1", "Grid trace", "Spare
cells"). Release 1.3 lays out release 1.2's RTL afresh with a fix for each.
Function, RTL, limits, outline and the signal pins stay as they were. Every
change is a layout setting of the release (a make variable), and release 1.1's
values give its old commands, so ``make release_1_1`` and ``make release_1_2``
rebuild both earlier layouts byte for byte from the same checkout.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Change
     - Measured cause
     - In release 1.3
   * - Scan chains stitched in clock gate order
     - 7,767 of 14,968 chain hops ran between different gated branches, and
       they carried most of the scan-input hold buffers ("Tree trace")
     - each tree's flops are visited by clock gate, in groups of at most 32
       flops in bands across the core, and the sequence is cut into chains of
       equal length, with the spare flops in them ("Scan chains 1")
   * - ``pclk`` skew fixed at its cause
     - one detoured net of the ``pclk`` root tree, feeding the record and
       write gates of five lanes, added 16 to 27 ps after routing ("Tree
       trace")
     - the clock nets above the leaves, with double width and spacing on M4
       to M7, and the upper levels of the scan enable tree are routed
       globally and in detail ahead of every other net, which then routes
       around them, so the root net no longer detours ("Clock route 1")
   * - Recovery guard of 20 ps per path, nets left without wires routed
     - the 5 ps guard took FULL setup at SS from +16.8 to +3.9 ps, a swap of
       threshold voltage alone left nets without wires, and the stage failed
       on several new placements ("Paths 1", "Spare cells", "Tree trace")
     - ends under the guard are held and the rest is sized, swapped cells keep
       their wires, and each failure found is fixed at its cause ("Recover
       2"). The setup repairs after the tree and on global routes aim at
       20 ps, and the routed hold repair keeps 20 ps of setup
   * - M7 straps at a pitch of 9.152 um with an offset of 3.666 um
     - an SRAM's drop rises about 1 mV per um between its middle and the
       nearest M7 strap of its net, and three SRAM columns had no strap over
       them ("Grid trace")
     - a VDD and VSS pair lies over the middle of every SRAM column, which
       ``make drop_straps`` checks on the final DEF ("Grid 1"). The supply
       pins move with the straps
   * - Timing model read-back in SHIFT with the clock gates timed
     - the kit's clock gate Liberty passes no clock edge with ``scan_en``
       held high, so the read-back left the gated registers unclocked
       ("Paths 1")
     - the read-back reads run-time copies of the sequential libraries with
       the gates' open-gate condition removed, one session for each mode and
       corner ("SHIFT read-back")
   * - Spare cells
     - the block had none, so a late fix needed new placement
     - 54 groups of 18 cells, added after global placement and kept from
       every repair ("Spare cells 2")

Two faults of the routed hold repair showed on the first layout of release
1.3, and both are fixed for it. The delay cells ahead of the
``sts_core_edge`` flop counted every path into its gate, so the loop ran to
its limit on the enable's path, which no cell on the divided clock's input
mends, and HALF setup fell to -182 ps. They now count the divided clock's
paths alone. A hold buffer on the trunk of ``bus_ready`` took FULL setup from
+51.7 to +4.5 ps, so the hold repair now keeps the recovery guard of setup
slack.

Spare cells
~~~~~~~~~~~

The spares come in groups of the same contents, added after global placement
and ahead of the scan stitch by ``flow/spare_cells.tcl``. A group holds two
INVx2 and one INVx4, a BUFx2 and a BUFx4, two NAND2x1 and two NOR2x1, one each
of AOI21x1, OAI21x1, AOI22x1, OAI22x1 and AO22x1 (a 2:1 mux with a spare
inverter on its select, since the kit has no mux cell), a TIEHIx1 and a
TIELOx1 for a patch, an SDFHx1 scan flop, and a TIELOx1 that holds the group's
gate inputs low. The gates are LVT, since a late fix is most likely on a setup
path, and the ties and the flop are RVT.

.. list-table::
   :header-rows: 1

   * - Unit
     - Groups
     - Clock of the spare flop
   * - Lane fronts (``g_lane[N].u_front``)
     - 16, one a lane
     - ``pclk``
   * - Deskew FIFOs (``g_lane[N].u_fifo``)
     - 16, one a lane
     - core
   * - Crossbar band (``u_lane_xbar``)
     - 8
     - core
   * - North strip (``u_bus_out``)
     - 8
     - core
   * - Snapshot (``u_pclk_snapshot``)
     - 2
     - ``pclk``
   * - Ring node (``u_reg_ring``)
     - 1
     - ``ring_clk``
   * - Controller (``u_link_ctrl``)
     - 2
     - core
   * - Deskew control (``u_deskew_ctrl``)
     - 1
     - core

Each group is placed at the median of its unit's cells after global
placement, and a unit with several groups is cut into equal shares along its
wider side. Every gate input is tied to the group's TIELO and every output is
left open. The gates, the ties and the tie nets are kept from optimization
(dont_touch), so no repair removes, resizes or buffers them. The spare flop
stays free of that mark until the tree is built, because the tree builder
cannot reconnect a kept flop. Its D input is tied low and its clock pin hangs
on the free root net of its domain, so that the tree puts it on a nearby leaf.
The scan stitch chains it after the nearest flop of its tree in the clock gate
order, through a delay cell ahead of its scan input and a buffer after its
output, both kept with the nets between them and the spare, so that hold
padding lands outside. Once the tree is built the spare flops are kept too,
and every spare cell is locked in place. Spare flops therefore shift like any
register, and the scan shift simulation counts them. A patch lifts the mark
from the spare and its tie net, moves its inputs to the patch's nets and
connects its output. The integration notes list every group ("Spare
cells").

Release 1.4 change
------------------

Release 1.4 makes a retrain commit take the link down in every state but a
standing width request ("Furling-LWC interface", section "Retraining"). The
change is made on
release 1.3's routed layout from two spare gates, so the RTL change is one
term. The commit's own strobe joins the causes of ``restart`` in
``u_link_ctrl``, except while a width request stands::

    wire commit_restart = commit_retrains & ~width_state[1];
    restart <= ... | retrain_restart | commit_restart | ...

``commit_retrains`` is ``commit_take & (|new_retrain)``, which release 1.3
already forms for the width logic, and ``width_state[1]`` is set in the width
state REQUEST alone. ``restart`` is a register, so deskew is restarted in cycle
1 and ``sts_link_up`` is low from cycle 3, with no new register. In REQUEST the
term is held off, because a restart there flushes the record of a switch
marker that the link layer has just sent, and the request would then never end
("Furling-LWC design review", section "Release 1.4 retrain fix review", T4). The
same term is also written into the reset branch of ``restart``. It is low
there, because the request synchronizer is held in reset with the rest of the
core, and writing it there keeps the register's next-state function the same
as the patched netlist, which places the gate behind the existing reset logic.
For the same reason, synthesis of the patched RTL names the register
``u_link_ctrl.restart$_DFF_P_``, while the metal-only change keeps release
1.3's instance ``u_link_ctrl.restart$_SDFF_PP0_``. Every other register keeps
its name.

In gates, a NOR2 forms the strobe from two nets of release 1.3's netlist, and
an AO22 gates it with the width state and adds it to the existing next state,
with both inputs of its second pair on one net.

.. list-table::
   :header-rows: 1

   * - Cell
     - Group
     - Pins
   * - ``spare_ring_nor2_0`` (NOR2x1)
     - ``ring``
     - A on ``_023040_``, B on ``_039417_``, Y on a new net ``commit_retrains``
   * - ``spare_control_1_ao22_0`` (AO22x1)
     - ``control_1``
     - A1 on ``commit_retrains``, A2 on ``_014135_``, B1 and B2 on
       ``_056525_``, Y on a new net ``restart_next`` to
       ``u_link_ctrl.restart$_SDFF_PP0_/D``

The tapped nets keep their names from synthesis to the final DEF.

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Function
   * - ``_023040_``
     - ``_068700_`` (OR2x2), from the QN of
       ``u_link_ctrl.u_request_sync.stage2[1]`` and the inverted QN of
       ``u_link_ctrl.commit_ack``
     - ``~commit_take``
   * - ``_039417_``
     - ``_084455_`` (AND4x2) over four AND4 of the QN of
       ``u_reg_ring.commit_cfg[155]`` to ``[170]``
     - high when the RETRAIN field of the commit buffer is zero
   * - ``_014135_``
     - QN of ``u_link_ctrl.width_state[1]$_SDFFE_PP0P_``
     - high outside the width state REQUEST
   * - ``_056525_``
     - ``_100827_`` (AOI21x1)
     - release 1.3's next state of ``restart``, reset included; it now feeds
       the AO22 instead of the register

The register's D pin moves from ``_056525_`` to ``restart_next``. The NOR2's
inputs and the AO22's inputs leave their group's tie net. Nothing else changes
connection, and no spare flop is used, because the rule needs no new state.

The two groups are the nearest to the logic that each gate joins. The NOR2 is
4.5 um from ``_068700_`` and 5.6 um from ``_084455_`` (Manhattan, cell origins),
beside the ring node where the commit handshake and the commit buffer sit. The
AO22 is 6.4 um from the register, 8.0 um from ``_100827_`` and 28.3 um from
``u_link_ctrl.width_state[1]``. The new net
``commit_retrains`` spans the 66 um between the two groups. The path through
it has a wide margin (below), so a buffer on that net is needed only if the
router's slew on it exceeds the limit, in which case ``spare_ring_buf_strong_0``
(BUFx4) drives it.

Timing on Sign-off 8's layout and parasitics was read with the open timer at
SS and FF in FULL. For the column with the patch, the two gates were connected
in a scratch copy of the final database and each new net was given its wire as
a lumped load of 0.2 fF/um (13.2 fF and 1.3 fF), with no wire resistance. The
28.3 um added to ``_014135_`` was left out, which can only raise the hold
figure through it. These figures are estimates for the metal-only stage to
confirm.

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.3
     - With the patch (estimate)
   * - ``restart`` setup at SS, worst path (from ``lane_overflow[0]``)
     - arrival 712.8 ps, required 882.6 ps, slack +169.8 ps
     - the AO22 adds 44.5 ps, slack +127.1 ps
   * - ``restart`` setup at SS from ``u_request_sync.stage2[1]``
     - ``_023040_`` at 445.3 ps
     - NOR2 82.7 ps (output slew 157 ps), AO22 48.2 ps, slack +295.7 ps
   * - Commit buffer to ``restart`` (``ring_clk`` to core, 666 ps data-only
       maximum)
     - ``_039417_`` at 235.2 ps
     - arrival 364.3 ps, slack +275.3 ps
   * - ``restart`` hold at FF, worst path
     - from ``pclk_down_seen``, slack +80.3 ps
     - from ``width_state[1]`` through the AO22 alone, slack +43.1 ps; from
       ``commit_ack`` through the NOR2 +95.6 ps, and from ``pclk_down_seen``
       +96.1 ps
   * - ``sts_link_up`` output at SS (300 ps budget)
     - slack +72.7 ps
     - unchanged, since the patch ends at an internal register

The hold check from ``_039417_`` is waived as a crossing from ``ring_clk``.
That path is a qualified word, like the existing paths from the commit buffer
into ``retrain_pending``: the buffer is stable while the request is high, and
``_023040_`` gates it. In HALF the core cycle is 1,333 ps, and SHIFT does not
time the functional input of a scan flop. The sign-off of release 1.4 replaces
these estimates.

On the routed ECO and sign-off's parasitics ("Metal ECO 1", "Sign-off 9"),
``restart`` setup at FULL and SS is +119.2 ps through the AO22, the path from
the commit buffer through both spares +252.3 ps, and ``restart`` hold at FF
+79.4 ps from ``width_state[1]``. ``commit_retrains`` is 66 um of M2 to M4
driven by the NOR2x1, within the slew limit, so no buffer was added.

Layout changes of release 1.5
-----------------------------

Release 1.5 lays out release 1.4's RTL afresh in the outline that its
synthesis gives (section "Outline"). Function, RTL, constraints and limits are
release 1.4's, the pins keep their edges and their order, and everything else
of the layout is derived again from the new core by the same scripts, by
query: the macro columns and bands, the pins, the grid, the spare groups, the
scan order by clock gate and the clock tree. Each change is a layout setting
of the release (a make variable), and releases 1.1 and 1.3 are built with their
own values, so that ``make release_1_2``, ``make release_1_3`` and ``make
release_1_4`` still rebuild the earlier layouts byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Change
     - Measured cause
     - In release 1.5
   * - Outline derived at 57%
     - releases 1.1 to 1.4 kept release 1.0's outline at 55.7% ("Outline 1")
     - a die of 219.24 by 109.62 um from release 1.4's synthesis
       (``make outline``), 56.97% starting utilization
   * - M7 strap pitch and offset derived
     - release 1.3 set them for its own columns (9.152 and 3.666 um)
     - a third of the mean macro column pitch on whole M7 tracks (9.024 um,
       141 tracks) and the offset that centres the pairs on the columns
       (3.688 um), computed by the grid script from the placed macros.
       ``make drop_straps`` checks that a pair lies over every column
   * - Port buffers at their pins
     - release 1.3 placed the port buffers of ``sts_txq_depth`` 44 to 69 um
       from their pins, and the views' models were 6.6 ps optimistic there
       ("Views 8")
     - after global placement each port buffer becomes a BUFx4 and is moved
       to the nearest free sites beside its pin, in the edge row or the next
       rows inward, and it stays fixed and untouched to the end, so that the
       legalizer moves other cells around it and no repair moves, resizes or
       removes it (``flow/port_buffers.tcl``). ``scan_en`` and ``test_mode``,
       which had none, get one, and the scan enable tree hangs from it. Every
       buffer ends within 8.5 um of its pin (``make port_buffers``,
       "Placement 2")
   * - Read registers in their channel
     - 585 of the 1,024 read registers had drifted out of their pair's
       channel toward the crossbar, so the SRAMs' read data crossed the macro
       columns on M6, the one horizontal layer open over a macro. Global route
       overflowed on 1,330 gcell edges, most on M6 over the four middle
       columns ("Placement 2")
     - after global placement each read register is brought back across the
       nearest edge of its pair's channel, where the plan puts it
       (``flow/read_registers.tcl``). Trial builds then read 707 and 730
       edges, but the final build 1,334, against 788 in release 1.3: the
       crossbar's broadcast and its repair buffers still cross the middle
       columns on M6, and the count moves with small changes of the placement.
       This stays open

Layout changes of release 1.6
------------------------------

Release 1.6 lays out release 1.6's RTL, which adds TICK_LEN (section
"Controller"), in release 1.5's outline, pins and M7 straps, by release 1.5's
scripts. Two settings are new, and releases 1.1, 1.3 and 1.5 are built with
both off (``FLOW_HOLD_PORT_NETS=0``, ``FLOW_TIE_SHARE=0``), so that they
rebuild byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Change
     - Measured cause
     - In release 1.6
   * - Port nets kept from the repairs
     - in release 1.5 the tree stage's hold repair put a delay cell between
       the pin and the port buffer of 13 PIPE data inputs, because the net
       from the port to its fixed buffer was free to the repair ("Layout 1")
     - the tree stage marks the net between each signal port and its buffer
       dont_touch, so hold delay goes behind the buffer. The later stages stop
       if such a net holds more than its buffer, and ``make port_buffers``
       requires the buffer to be the first cell on the pin's net
   * - Write-mask ties shared
     - the 1,024 SRAM write-mask pins each had a tie cell (outline review O4)
     - after the placement repair each run of four neighbouring write-mask
       pins keeps one tie within 10 um of its pins: 256 ties in place of
       1,024. Four pins of 5 fF and the wire stay under a fifth below the
       tie's load, which is taken from its output device against INVx1's
       (``flow/tie_share.tcl``, "Layout 1")

Speed grades
------------

Release 1.7 is the 1.6 GHz grade of release 1.6: the same RTL, bench and
model, the same die, pins and M7 straps, laid out and timed with ``core_pll``
at 625 ps. Release 1.6 stays the 1.5 GHz grade. Its constraints and design
description differ from release 1.7's by ``eco/release_1_7/*.patch``, which
make takes back out of copies in ``build/release_1_6``, and releases 1.1 to
1.6 are synthesized and laid out against those copies.

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 42

   * - Item
     - 1.5 GHz (1.6)
     - 1.6 GHz (1.7)
     - Reason
   * - ``core_pll``
     - 666.67 ps
     - 625.0 ps
     - the grade
   * - ``core_div2`` in HALF
     - 1,333.33 ps
     - 1,250 ps
     - generated from ``core_pll``, divided by two
   * - ``pclk``, ``ring_clk``, ``scan_clk``
     - unchanged
     - unchanged
     - set by the PHY, the ring and the tester
   * - Bus and status ports
     - 300 ps outside
     - 300 ps outside
     - absolute budgets, so about 325 ps stay inside at 625 ps
   * - PIPE ports, ring ports
     - 400 ps, 1.6 ns
     - 400 ps, 1.6 ns
     - absolute budgets on clocks that do not change
   * - ``core_rst_n`` assertion
     - 666 ps
     - 625 ps
     - one period of the fastest clock that the reset reaches, ``core_pll``,
       so that every synchronizer and the rate mux see it within a cycle
   * - ``pclk_rst_n`` assertion
     - 1.0 or 2.0 ns
     - 625 ps from release 1.8 (1.0 or 2.0 ns in 1.7)
     - one period of the fastest clock that the reset reaches, ``core_pll``
       (see Resets)
   * - ``ring_rst_n`` assertion
     - 4 ns
     - 4 ns
     - one period of ``ring_clk``
   * - Crossings with the core clocks
     - 666 ps
     - 625 ps
     - the shorter period of each pair, which is ``core_pll``'s in both rates
       (in HALF the divider and the rate-mux flops stay on it), so that a
       Gray pointer bit or a qualified word lands within one cycle of either
       clock
   * - Crossings between ``pclk`` and ``ring_clk``
     - unchanged
     - unchanged
     - the shorter period of the pair, ``pclk``'s
   * - Uncertainty, derates
     - unchanged
     - unchanged
     - 20 ps setup on the core clocks and ``ring_clk``, 30 ps on ``pclk``,
       8 ps hold, 5% on cells and nets, 10% on the SRAM

Every crossing bound keeps its reason from release 1.6. The reason names one
cycle of the faster clock of the pair, so the bounds follow ``core_pll`` to
625 ps, and sign-off's crossing, exception and constrained checks judge them
as before. The design description gives ``core_pll`` 0.625 ns, so the bench
runs at 1.6 GHz and programs TICK_LEN 0x1000. Its ``estimates`` run keeps
1.5 GHz by its own period (0.6667 ns), where TICK_LEN stays at its reset value
and the tick is 15 cycles in FULL and 8 and 7 in HALF. Release 1.7's sign-off
configuration holds ``period_ns`` to at most 0.625; the locked limits give the
longest periods allowed, which 625 ps meets.

Layout changes of release 1.7
------------------------------

Release 1.7 lays out release 1.6's RTL at 625 ps (section "Speed grades") in
release 1.6's outline, pins and M7 straps. Three settings are new, and
releases 1.1 to 1.6 are built with all three off, so that they rebuild byte for
byte.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Change
     - Measured cause
     - In release 1.7
   * - Scan enable whole (``FLOW_SCAN_ENABLE_WHOLE``)
     - placement repair leaves buffers beside the port buffer on ``scan_en``'s
       port net, and the tree hung only behind the one taken as port buffer:
       8,787 of 15,566 SE pins in a 625 ps build ("Scan enable 1")
     - the tree stage gathers every load through every repair cell on the port
       net, hangs all of them from one tree at the port buffer, keeps that net
       from later repairs and stops if another cell is left on it;
       ``make check_scan_enable`` judges the result
   * - SRAM gates alone moved (``FLOW_SPREAD_FIX``)
     - moving every logic clock gate to the middle of its sinks let the tree
       builder meet its own slew aim on some placements, and it then padded
       every register behind the 20 ps SRAM and PIPE requests (1,872 buffers
       against 1,154 from one netlist, "Spread 1")
     - only the SRAM clock gates move, since their macros' clock pins need them
       close; the global route stage times a fresh read of its saved database,
       which is what detailed routing starts from
   * - Closure at 625 ps (``FLOW_CLOSURE``)
     - the tight classes ended at the repair's 20 ps margin in RVT and LVT cells,
       which the repair on global routes sized back; ``bus_ready``'s capture
       registers and port buffer and the read registers that start the broadcast
       were RVT ("Closure 2")
     - the tree stage takes those cells, and each end's four worst paths under
       50 ps on a global route of its own, to SLVT and keeps them; registers
       whose paths out keep 20 ps more than their paths in are clocked one
       buffer later, port registers within 20 ps of the mean ("Layout 1.7")

Layout changes of release 1.8
------------------------------

Release 1.8 lays out its repaired RTL at 625 ps in release 1.7's outline, pins
and M7 straps. Three rules of the tree stage are new.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Change
     - Measured cause
     - In release 1.8
   * - Clock cells fed from the grid (``FLOW_CLOCK_FEED``)
     - a cell's supply current runs along the 18 nm M1 and M2 rails to the
       via stacks under the M5 stripes; beyond a row segment's outermost
       stripe a rail is fed from one side only, up to 5.2 um beside an SRAM's
       halo, and a tree left its core root there (14.9 mV on VSS, 2.13%) and
       many of its buffers at such ends ("Feed 1")
     - every cell that drives a clock net stands at most 1.35 um outside its
       segment's outermost stripe of each rail, which is the resistance of the
       middle of a bay fed from both sides; each tree's level-0 buffer, the
       FULL gate and the rate mux stand on a stripe pair
   * - Useful skew within the domain's bar
     - the 60 ps skew bar counts the SRAM clock pins, which the tree clocks
       about 20 ps ahead of the registers, and the routed layout clocks them up
       to 12 ps earlier still against the tree stage's estimate ("Feed 1")
     - a register is clocked later by one buffer only while it stays within
       50 ps of the domain's earliest sink, SRAM pins included, at the tree
       stage
   * - Scan enable loads beside their leaves
     - the scan enable's tree is built by location ahead of the clock tree,
       and the tree builder then moves clock gates: 59 SE pins, all of clock
       gates, ended 20 to 134 um from their leaf buffer, and the farthest
       read the block's worst slew, 0.305 ns against 0.32 ("Feed 1")
     - every SE load more than 20 um from its leaf buffer hangs on the
       nearest leaf buffer, so the tree still reaches every SE pin from the
       port buffer

Estimates and open points
-------------------------

Until the first synthesis and layout, the following are estimates: the cell
count and logic area, the outline and every size derived from it, the band
heights and densities, the track supply, the stage budgets and the
``bus_ready`` tree. The SRAM's read time and hold, with their 10% derate, rest
on a typical-only model and stay estimates after layout.

Open points:

* A switch marker that grants a width wider than the awake lanes cannot be
  taken. The read waits at the switch point until a lane overflows. What
  width deskew restarts at after that is not yet specified.
* During a rate change the core and ``pclk`` rates can be briefly mismatched
  (FULL core with a 500 MHz ``pclk``). There, eight core cycles are shorter
  than the ``pclk`` side's capture, so the PIPE controls must not change again
  until the new rate is in force on both sides.
