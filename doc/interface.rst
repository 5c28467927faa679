Furling-LWC interface
=====================

Furling-LWC (level ``furling_lwc``) takes sixteen PIPE receive lanes on the
south edge and delivers the rebuilt byte stream as 1,024-bit words on a
valid/ready bus on the north edge. This document states what is seen at the
ports and in the configuration registers, fully enough to verify the block
from it. The parameter ``LANES`` is 16; ``L`` below stands for it. Widths are
written as codes: 0 = x1, 1 = x2, 2 = x4, 3 = x8, 4 = x16. Codes 5 to 7 are
invalid.

With ``LANES`` below 16 the widest width is x8, which halves the throughput.
The link comes up at x8, and ``sts_width`` reads x16 until it does. Lanes 8
and above carry no logical lane and stay in P0 until the first switch or
apply.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_pll``
     - in
     - Core clock from the port PLL: 1.5 GHz (666.67 ps), or 1.6 GHz
       (625 ps) in the faster grade (see Speed grades). The tick follows its
       frequency through TICK_LEN (see Tick).
   * - ``core_rst_n``
     - in
     - Core domain reset, active low, asserted asynchronously.
   * - ``pclk``
     - in
     - PHY clock, 1.0 GHz at 64 GT/s (FULL) or 500 MHz at 32 GT/s (HALF).
   * - ``pclk_rst_n``
     - in
     - PHY domain reset, active low, asserted asynchronously.
   * - ``ring_clk``
     - in
     - Configuration ring clock, 250 MHz.
   * - ``ring_rst_n``
     - in
     - Ring domain reset, active low, asserted asynchronously.
   * - ``scan_clk``
     - in
     - Scan shift clock, 100 MHz, used only while ``test_mode`` is high.

The core logic runs on ``core_pll`` in FULL and on ``core_div2`` (``core_pll``
divided by two inside the block) in HALF. The rate is chosen over the ring.
Every reset is released synchronously inside the block, through a two-flop
synchronizer on its own clock.

Speed grades
~~~~~~~~~~~~

The block comes in two grades of the same logic, registers and ports. They
differ only in the fastest ``core_pll`` at which the layout is timed, and so in
the TICK_LEN value that software writes for it (see Tick):

.. list-table::
   :header-rows: 1

   * - Grade
     - Release
     - ``core_pll``
     - ``core_div2`` (HALF)
     - TICK_LEN
   * - 1.5 GHz
     - 1.6
     - 1.5 GHz (666.67 ps)
     - 750 MHz (1,333.33 ps)
     - 0x0F00, the reset value
   * - 1.6 GHz
     - 1.7
     - 1.6 GHz (625 ps)
     - 800 MHz (1,250 ps)
     - 0x1000

``pclk``, ``ring_clk`` and ``scan_clk`` are the same in both grades. Either
grade may run ``core_pll`` slower, down to the bus contract's floor given in
Core bus and status.

Port timing is the same at the pins in both grades. The budgets are absolute:
the outside world takes 300 ps of the core clock's cycle at the bus and status
ports, 400 ps of ``pclk`` at the PIPE ports and 1.6 ns of ``ring_clk`` at the
ring ports, each from the mean clock arrival at the block's registers. At
625 ps the bus and status ports therefore keep about 325 ps inside the block,
against about 367 ps at 666.67 ps. In HALF the core ports are sampled at the
``core_pll`` edges that ``sts_core_edge`` marks, as in the 1.5 GHz grade.

Minimum reset lengths, with the named clock running:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Reason
   * - ``core_rst_n``
     - 64 ``core_pll`` cycles
     - synchronizer, rate mux return to FULL (two synchronizers on each side),
       five pipeline stages, and the ``core_rst_n`` synchronizer on ``pclk``
       (3 cycles of a 500 MHz ``pclk``)
   * - ``pclk_rst_n``
     - 32 ``pclk`` cycles
     - synchronizer, front-end pipeline, FIFO pointers and the marker record
       queue, and the notice to the core domain (3 core cycles)
   * - ``ring_rst_n``
     - 16 ``ring_clk`` cycles
     - synchronizer, ring node pipeline, and the commit and snapshot
       handshakes (4 cycles each)

What each reset does alone:

* ``core_rst_n``: the link is taken down. Rate returns to FULL, width to x16,
  every lane is woken (``pipe_power_down`` = P0), the live configuration takes
  its reset values (identity lane map), the estimators, DESKEW_ERR and
  LINK_ERR clear, and deskew waits for a common marker (see Deskew below).
  STATUS, the estimates, DESKEW_ERR and LINK_ERR read 0 from the reset until
  a snapshot taken after the release completes (see Snapshots). ``bus_valid``
  is low from the assertion of ``core_rst_n`` until the first word after that
  marker. Lost: every byte in the FIFOs and the read pipeline at the
  assertion, and every byte that arrives before that marker.
* ``pclk_rst_n``: the front ends, write pointers and record queues clear, and
  the core domain sees the reset within 3 core cycles and takes the link down.
  ``pipe_rate``, ``pipe_power_down`` and ``pipe_rx_standby`` keep their values,
  because they are reset only by ``core_rst_n``. Width, rate and lane map are
  kept. Lost: every byte in the FIFOs that the read had not taken, the PIPE
  words received during the reset, and the bytes before the next marker on
  every active lane. Words that the read had taken before the core saw the
  reset can still be offered after ``sts_link_up`` falls, in order.
  ERR_COUNT, IDLE_COUNT and MARKER_ERR read 0 from the reset until a snapshot
  taken after the release completes (see Snapshots).
* ``ring_rst_n``: the ring node, the shadow registers and the snapshot
  handshake clear. Ring words in the node are lost, and the node forwards idle
  (``ring_out_valid`` low) while in reset. The live configuration, the data
  path and a commit already seen by the core domain are not affected. No data
  byte is lost.

No port accepts a transfer while the logic behind it is in reset:
``bus_valid`` and ``ring_out_valid`` are low, PIPE words are dropped, and
``ring_in_valid`` is ignored.

PIPE receive and control (south edge, ``pclk``)
-----------------------------------------------

Pins are in lane order from west to east, lane 0 westmost. All are sampled or
launched on ``pclk`` with a budget of 400 ps.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``pipe_rx_data``
     - 64L
     - in
     - Lane p word in bits 64p+63:64p, eight symbols, symbol 0 in bits 7:0
   * - ``pipe_rx_valid``
     - L
     - in
     - The lane's word is valid in this cycle
   * - ``pipe_rx_status``
     - 3L
     - in
     - PIPE RxStatus of the lane's word (3p+2:3p); 000 is good
   * - ``pipe_rx_elec_idle``
     - L
     - in
     - The lane sees electrical idle
   * - ``pipe_power_down``
     - 2L
     - out
     - Lane power state (2p+1:2p): 00 P0 active, 10 P1 idle
   * - ``pipe_rx_standby``
     - L
     - out
     - High for a lane held in P1
   * - ``pipe_rate``
     - 1
     - out
     - 1 for 64 GT/s (FULL), 0 for 32 GT/s (HALF)

A word with ``pipe_rx_valid`` low is not used. A valid word is classified by
its raw (scrambled) content:

.. list-table::
   :header-rows: 1

   * - Word
     - Symbols 0 to 7
   * - SKP ordered set
     - every symbol 0xAA
   * - Alignment marker (AM)
     - 0x1E, 0x2D, 0x3C, 0x4B, S, F, ~S, ~F; F bits 7:4 are zero
   * - Data
     - any other word

S is the marker's 8-bit sequence number. F bit 0 marks a switch marker. F bits
3:1 carry the width code in force from the marker on: the width in use in an
ordinary AM, and the width that the link has negotiated in a switch marker.
Ordered sets are
never written to the FIFO. A data word is descrambled and written. Every valid
word whose ``pipe_rx_status`` is not 000 adds one to the lane's error counter.
Every descrambled data symbol equal to 0x00 adds one to the lane's idle
counter. Both counters saturate at 0xFFFF. Data words that arrive before a
lane's first AM after a ``pclk_rst_n`` reset are descrambled from the LFSR's
reset state of 0, and after a wake from P1 from the state the lane was left
in, and their zero symbols are counted like any others. A core reset does not
reset the LFSRs.

Descrambling: each lane has a 23-bit Galois LFSR with the polynomial
x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1. One step takes the output bit
o = s[22] and sets s = {s[21:0], 1'b0} ^ (o ? 23'h210125 : 0). Data bit i of a
word (i = 0 is bit 0 of symbol 0) is XORed with the output of step i, so the
LFSR advances 64 steps for each data word and not at all for an ordered set.
At each AM the LFSR is loaded with the seed of the lane's logical lane number
n, taken modulo 8:

.. list-table::
   :header-rows: 1

   * - n mod 8
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Seed
     - 1DBFBC
     - 0607BB
     - 1EC760
     - 18C0DB
     - 010F12
     - 19CFC9
     - 0277CE
     - 1BB807

The logical lane number of a physical lane comes from the live lane map, so a
reversed or repaired lane descrambles with its logical lane's seed. A physical
lane that carries no logical lane uses its own number.

Stream layout on the lanes
--------------------------

At width W, stream byte n travels on logical lane n mod W as that lane's byte
(n - n mod W) / W. A lane word carries eight consecutive bytes of its lane.
The transmitter sends an AM on every active lane at the same stream position,
a multiple of 128 bytes, at least once every 256 words of a lane and whenever
it resumes after a quiesce. Two AMs on a lane are at least 32 words apart,
because each lane queues at most four marker records and every marker pauses
the lockstep read for about five core cycles. At 17 words or fewer, under the
worst ``bus_ready`` pattern and 8 ns of skew, a record can be lost, and the
link then goes down unless every active lane lost it (see Marker drops). Sequence numbers step by one (mod 256) from one AM
to the next. A width change takes effect at a switch marker, which is sent on
every lane of the wider of the two widths at one position. The width in the
switch marker is the new width, and the read side takes the width only from
the markers, never from its own request. After a switch to a narrower width,
the lanes that drop out send no further data. A switch marker to a narrower
width is taken whether or not a request stands. The link layer must send a
switch marker to a wider width only while ``sts_width_req_valid`` asks for it,
because only then are the added lanes awake. Taking a switch marker ends any
request and any wake in progress.

Deskew. While the link is down, each awake lane keeps only its newest marker
record and discards the words before it. Deskew starts when every logical lane
of the width carried by one lane's newest AM reports an AM with the same
sequence number (compared modulo 256 over a window of 128, so a lane that
reports an older marker waits for its next one). Reading then starts at the
first data word after that marker on each lane, at that width. At every later
AM the active lanes must reach their records together. A lane that is not at
its record when the others are (for instance after a bit error turned its AM
into data) takes the link down, and deskew restarts at the next common marker.
The bytes between the two markers are lost.

Logical lane l is carried by physical lane ``map[l]`` (see LANE_MAP). The map
must be a permutation over the active logical lanes. If two active logical
lanes name one physical lane, the bus carries that lane's bytes in both
positions. Nothing hangs.

Core bus and status (north edge, core clock)
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``bus_data``
     - 1024
     - out
     - Bus word k: stream bytes 128k to 128k+127, byte n in bits
       8(n mod 128)+7 : 8(n mod 128)
   * - ``bus_valid``
     - 1
     - out
     - A word is offered
   * - ``bus_ready``
     - 1
     - in
     - The link layer takes the word in a cycle where both are high
   * - ``sts_txq_depth``
     - 16
     - in
     - Link-layer transmit-queue depth, sampled at each 10 ns tick
   * - ``sts_link_up``
     - 1
     - out
     - Deskew is running and words may be offered. Words read before it
       falls can still be offered after it (see Retraining)
   * - ``sts_width``
     - 3
     - out
     - Width code in use on the read side
   * - ``sts_rate``
     - 1
     - out
     - 1 in FULL, 0 in HALF
   * - ``sts_width_req``
     - 3
     - out
     - Width code that the controller asks the link layer to negotiate
   * - ``sts_width_req_valid``
     - 1
     - out
     - The request stands; it falls when a switch marker is taken
   * - ``sts_lp_req``
     - 1
     - out
     - Low-power entry is requested
   * - ``sts_quiesce_req``
     - 1
     - out
     - A rate or map change waits for the link to be quiesced
   * - ``sts_retrain``
     - 1
     - out
     - Lane retraining is in progress
   * - ``sts_core_edge``
     - 1
     - out
     - Launched on ``core_pll``: high in each ``core_pll`` cycle that ends in
       an active core-clock edge (always high in FULL, every second cycle in
       HALF)

Bus pins are placed in lane-major slots. Slot j (0 to 15) holds bytes j,
j+16, ..., j+112 of the word, and sits above lane column j. In FULL every port
here is timed on ``core_pll``. In HALF the core clock is ``core_div2``, and
the link layer must sample ``bus_*`` and the other ``sts_*`` ports only at the
``core_pll`` edges that ``sts_core_edge`` marks. ``sts_core_edge`` is timed on
``core_pll`` in both modes.

Bus protocol. A word is transferred at a rising core-clock edge where
``bus_valid`` and ``bus_ready`` are both high. While ``bus_valid`` is high and
``bus_ready`` low, ``bus_valid`` and ``bus_data`` hold. ``bus_ready`` may fall
in any cycle. The link layer keeps ``bus_ready`` low for at most 16
consecutive core cycles and for at most 32 cycles of any 128. Within that
contract no byte is lost, duplicated or reordered. At x16 the contract holds
with ``core_pll`` at 1.5 GHz or above, in both modes. With ``bus_ready`` high
in 96 of 128 cycles the bus takes 0.75 words a core cycle, and the read pauses
for about five core cycles at each AM. With AMs 32 words apart, a lane brings
31 data words in 32 ``pclk`` cycles, and reading them takes
(31 + 5) / 0.75 = 48 core cycles, which sets the core clock at 1.5 times the
``pclk`` rate. ``bus_valid`` may be high
with ``bus_ready`` low in any cycle, and ``bus_ready`` may be high with no word
offered.

Acknowledge budget. A word leaves on ``bus_data`` five core cycles after the
read of its last beat from the deskew FIFOs, at every width, when
``bus_ready`` has been high. At x16 every word is one beat.

Width requests. ``sts_width_req_valid`` rises when the policy asks for a
width other than the current one. force_enable acts through the policy, so
only while policy_enable is set. For a narrower width the request rises at
once. For a wider one the controller first wakes the physical lanes that the
new width adds (P0), waits until each has left electrical idle and sent an
AM since its wake, and only then raises the request. An AM that a lane took
before it slept never counts. If every lane of the wider width is
awake already, the request rises at once. A wake in progress completes and
raises its request even if the policy no longer asks for that width. The link
layer negotiates and sends the switch marker with the width it granted, which
may differ from the request. The request falls when the read side takes the
switch marker, whatever width it carries. Lanes outside the new width are then
put into P1. A new request can follow no sooner than 16 ticks later. If a woken
lane has not left electrical idle and sent an AM within 1,024 ticks, the lanes
are put back into P1, LINK_ERR bit 1 is set and the request is dropped.

Rate and map changes. A commit that changes CONFIG.rate_half or the lane map
raises ``sts_quiesce_req``. The link layer then stops sending data (markers
continue). The block waits until every FIFO and the read pipeline are empty for
64 consecutive core cycles, then applies the change: the lane map and the
descrambler seeds, or the rate (``pipe_rate``, the core clock mux). At the
apply, the physical lanes that the new map uses at the current width are put
into P0, and every other lane into P1. It then
takes the link down, waits for an AM with one sequence number on every active
lane and lowers ``sts_quiesce_req`` when the link is up again. Bytes that the
link layer sends after the request and before it falls are read with the old
setting if they arrive before the block finds the FIFOs empty, and are
otherwise lost. A commit that changes neither applies at once, with no
quiesce. A change committed while another is being applied gets a quiesce of
its own after that one ends, and ``sts_quiesce_req`` can fall and rise again
between them.

Low power. ``sts_lp_req`` is high while CONFIG.lp_enable is set and the
integer part of the idle-gap estimate is at least THR_IDLE.

Deskew errors. A lane whose unread words reach 60 has overflowed. Its
DESKEW_ERR bit is set, the link is taken down and deskew restarts at the next
common marker. The words in the FIFOs are lost.

Marker drops. A lane holds up to five marker records that the read has not
passed: four in its queue and one at its head. An AM is dropped when the
queue, as the ``pclk`` side sees it, holds four. A record that the read
releases is free for AMs that arrive at least three ``pclk`` cycles later.
A drop takes the link down only if another active lane kept that AM's record,
and it does so when the read reaches the AM's position on the lanes that
kept it (see Deskew). If every active lane drops the same AM, no byte is
lost and the link stays up, and the bits are set all the same. A dense run of
AMs usually overflows the FIFOs as well, so a link-down with MARKER_ERR set
and DESKEW_ERR clear was caused by a drop, and with both set the order cannot
be told.

A drop sets bit p of MARKER_ERR for physical lane p if ``sts_link_up`` was
high and ``core_rst_n`` was high when the AM arrived. The link state is taken
into the ``pclk`` domain through a two-flop synchronizer, so a drop up to
three ``pclk`` cycles after ``sts_link_up`` rises can go unreported, and one
up to three cycles after it falls can still be reported. Drops while the link
is down are not reported, because the link is down already. During a core
reset and until the core side has flushed its queues after the release, every
queue can read as full, and the drops then are not reported either. A bit
stays set until a snapshot that clears counters. A drop within three
``pclk`` cycles of the capture appears in exactly one of that snapshot and the
next, never in both and never in neither. The bits are kept on the ungated
``pclk``, so a clear reaches a lane whose clock is gated off. A lane whose
clock is gated off takes no AM. An AM taken in the last cycle before its
lane's clock stops is discarded when the clock restarts: it is neither
written nor counted as a drop, and it still reseeds the lane's LFSR.

What each reset does to MARKER_ERR alone: ``pclk_rst_n`` clears the bits,
and MARKER_ERR reads 0 after it as the error counters do (see Snapshots).
``ring_rst_n`` keeps the bits and what MARKER_ERR reads. ``core_rst_n`` keeps
them too, and no drop is reported from its assertion until the link is up
again.

Retraining
~~~~~~~~~~

A commit whose RETRAIN mask is not zero takes the link down and retrains the
masked physical lanes. Cycles here are core clock cycles, counted from the
cycle in which the controller takes the commit (cycle 0, ``commit_take``). At
the ports, cycle 0 begins at the second core clock edge after the ``ring_clk``
edge that raises the commit request, which is the edge after the one that
samples the COMMIT frame's data word on ``ring_in``. The request crosses a
two-flop synchronizer, so cycle 0 can begin one core cycle later than that.

With the link up, the controller idle, no width request standing and every
masked lane awake (active and in P0), the commit does the following:

- Deskew is restarted in cycle 1, and ``sts_link_up`` is low from cycle 3
  until the AM after the restart that ends the wait (below).
- ``sts_retrain`` is high from cycle 2 until deskew restarts after the wake.
- The masked lanes are put into P1 for 16 ticks and then P0. Their
  ``pipe_power_down`` shows P1 at the latest at the fourth rising ``pclk``
  edge after the end of cycle 17, because the PIPE controls are published at
  most once every 16 core cycles and then pass a two-flop synchronizer and the
  output register on ``pclk``. Electrical idle
  is not looked at in the first 4 ticks after P0, because the level seen then
  may still be the one from before P1. The block then waits until each lane
  has left electrical idle, at most 1,024 ticks after P0 (else LINK_ERR bit 0
  is set and the wait ends), and restarts deskew. The link comes up at the
  next AM with one sequence number on every active lane (see Deskew). A lane
  in its sleep or wait never counts toward a common marker, so no AM before
  that restart brings the link up.
- RETRAIN reads 0 from the write to COMMIT on.

Words on the bus. Every whole word that the read had taken from the FIFOs by
the end of cycle 1 is delivered, in order and under the bus protocol, also
after ``sts_link_up`` has fallen. At most eight of them are taken after it
falls, and a word offered in cycle 0 is one of them. ``bus_valid`` is low from
cycle 8 if ``bus_ready`` is high from cycle 0 on, and otherwise from the ninth
cycle after the last one from cycle 0 on with ``bus_ready`` low. It then stays
low until ``sts_link_up`` is high again. The rest is lost: the words in the
FIFOs, a bus word of which only some beats had been read (below x16), and
every lane word that arrives before the AM at which deskew restarts. The bus
resumes with the first data word after that AM. No register counts the lost
words.

Masked lanes that are not awake. A lane that a downshift has put into P1 is
not awake, and neither is a lane that a wake for a wider width has woken,
since the commit ends that wake (see below). The commit leaves such a lane in
P1 and does not retrain it. Its next wake for a wider width waits until it has
left electrical idle and sent an AM (see Width requests), which serves as its
retraining. If no masked lane is awake, the commit still restarts deskew in
cycle 1 and ``sts_link_up`` is low from cycle 3, unless a width request stands
(see below). The link then comes up at the next common AM of the active lanes,
``sts_retrain`` stays low and LINK_ERR is unchanged. A lane in P1 for an
earlier retrain's sleep is awake and is retrained again, as the table below
gives.

A commit that meets another sequence. In every row but the one of a standing
width request, ``sts_link_up`` is low from cycle 3 or was low already, and the
words are delivered or lost as above.

.. list-table::
   :header-rows: 1

   * - At the commit
     - What follows
   * - A retrain in its sleep or wake (``sts_retrain`` high)
     - The link is down already, and deskew restarts again in cycle 1. The
       running retrain ends as usual, and the masked lanes that are then awake
       are retrained at once, so ``sts_retrain`` stays high and the link stays
       down through both.
   * - A rate or lane-map change, in the same commit or still being applied
       (``sts_quiesce_req`` high)
     - Deskew restarts in cycle 1, so the words in the FIFOs are lost rather
       than drained, and the link can come up again at the next common AM.
       The change is then applied as in Rate and map changes, which takes the
       link down again. The masked lanes that are awake with the new setting
       are retrained once the link is up with it.
   * - A wake for a wider width (lanes woken, no request yet)
     - The commit ends the wake. The woken lanes go back to P1, LINK_ERR is
       unchanged, and the wake can start again once the link is up.
   * - A width request standing (``sts_width_req_valid`` high in cycle 0)
     - The commit does not restart deskew itself, so that the record of a
       switch marker already on its way is kept. The link goes down as in
       release 1.3: from cycle 4 if the controller is idle and a masked lane
       is awake, at the apply if a rate or map change is being quiesced, and
       not at all if no masked lane is awake. The request stands and ends as
       in Width requests.
   * - A switch marker while the link is down, with a width request standing
     - The read side takes a switch marker only on a running link. Deskew can
       then start at the new width from a later AM, and the request stands,
       with the lanes outside the new width awake and the policy stopped,
       until a switch marker is taken. The link layer must therefore send no
       switch marker while ``sts_link_up`` is low, and must send one again
       once ``sts_link_up`` is high if ``sts_width_req_valid`` is still high.
       A switch marker sent up to 20 ns before cycle 0 can be lost in the
       same way when the commit takes the link down.
   * - A masked lane that a switch marker, taken before the link goes down,
       idles during its retrain
     - The lane stays in P1, so the retrain waits until the 1,024-tick limit,
       which sets LINK_ERR bit 0. The link comes up on the active lanes
       meanwhile, with ``sts_retrain`` still high. The end of the wait
       restarts deskew once more, about 10.4 us after the commit at a 10 ns
       tick, and the
       words in the FIFOs are lost there as at any deskew restart.
   * - A low-power request (``sts_lp_req`` high)
     - Nothing more. The block has no low-power state of its own, and lanes
       leave P1 only in a wake for a wider width or in a retrain.
   * - A deskew restart (an overflow, a lane out of step, a ``pclk`` reset)
     - The restarts coincide. DESKEW_ERR is set as in Deskew errors, and
       the retrain runs as above.
   * - ``core_rst_n``
     - No commit is taken while the core is in reset or in the first two
       cycles after its synchronized release. A request still high then is
       taken afterwards, and its retrain runs as above, with the link down
       from the reset.
   * - ``pclk_rst_n``
     - The link is down from the reset, and the retrain runs as above. The
       link comes up once both the reset and the retrain have ended.
   * - ``ring_rst_n``
     - The node raises the commit request at a ``ring_clk`` edge and a ring
       reset can clear it at the next one at the earliest, by which time the
       core's synchronizer has taken it. A raised commit is therefore carried
       out as above, since the commit buffer has no reset, as long as the core
       is out of reset. The core's request synchronizer is held in reset with
       the core, so a commit raised while the core is in reset and met by a
       ring reset before the core leaves reset is lost. A ring reset before
       the COMMIT frame's data word is taken loses the frame, and RETRAIN
       reads 0 after the reset.

Release 1.4 changes the first rule alone. In releases 1.1 to 1.3 the commit
took the link down only when the controller, idle, started a retrain of an
awake masked lane, so ``sts_link_up`` was low from cycle 4. A commit whose
masked lanes were none awake left the link up, and one that met a rate or map
change left it up until that change was applied ("Retrain 1"). Release 1.4
makes the commit itself a cause of the deskew restart, which gives cycle 3 in
every case but a standing width request, where it behaves as release 1.3. The
words in the FIFOs at a commit that also changes the rate or the map are
therefore lost in release 1.4, where release 1.3 drained them. Everything else
in this section is release 1.3's behaviour, including the two cases of a
switch marker while the link is down and of a lane idled during its retrain.

Configuration ring (west edge, ``ring_clk``)
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``ring_in``
     - 16
     - in
     - Ring word from the previous node
   * - ``ring_in_valid``
     - 1
     - in
     - ``ring_in`` holds a word
   * - ``ring_out``
     - 16
     - out
     - Ring word to the next node
   * - ``ring_out_valid``
     - 1
     - out
     - ``ring_out`` holds a word

Budget 1.6 ns on ``ring_clk``. The node forwards every word two ``ring_clk``
cycles after it enters, in order. A frame is a header and a data word in two
consecutive ``ring_clk`` cycles. Valid words arrive in pairs. The first valid
word after reset, and the first after any header's data word, is a header.
After ``ring_rst_n`` rises, the node takes valid words from the third rising
``ring_clk`` edge, or the fourth when the release meets the synchronizer's
window. A frame whose header arrives before that edge is dropped whole, its
data word included, and a frame from that edge on is carried out unless a
commit or snapshot is still in flight.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 15:12
     - hop count
   * - 11
     - 1 write, 0 read
   * - 10
     - done: set by the node that carried out the frame
   * - 9
     - busy: set by the node that refused it
   * - 8
     - reserved, 0
   * - 7:0
     - register address

A node passes a frame unchanged when done or busy is set. Otherwise, if the hop
count is not zero, it decrements it and passes the frame. At hop count zero it
carries out the frame, sets done and forwards. A write writes the data word
into the register. A read replaces the data word with the register's value. A
frame to an unlisted address is done, a read of it returns 0x0000 and a write
to it changes nothing. A frame that is refused has busy set and is otherwise
unchanged.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ID
     - R
     - 0x1C16
     - block identifier
   * - 0x01
     - COMMIT
     - R/W
     - 0
     - Write: move every shadow into the live configuration in one step.
       Read: bit 0 is high while a commit is in flight.
   * - 0x02
     - CONFIG
     - R/W
     - 0x0028
     - 0 rate_half; 3:1 width_max; 6:4 width_down; 7 policy_enable;
       8 force_enable; 11:9 force_width; 12 lp_enable
   * - 0x03
     - EST_K
     - R/W
     - 0x0444
     - 3:0 k of utilization, 7:4 k of queue depth, 11:8 k of idle gap;
       values over 8 act as 8
   * - 0x04
     - THR_UTIL_LOW
     - R/W
     - 0x0040
     - 8:0, utilization in 1/256
   * - 0x05
     - THR_UTIL_HIGH
     - R/W
     - 0x00C0
     - 8:0, utilization in 1/256
   * - 0x06
     - THR_TXQ_LOW
     - R/W
     - 0x0010
     - queue depth, integer part
   * - 0x07
     - THR_TXQ_HIGH
     - R/W
     - 0x0100
     - queue depth, integer part
   * - 0x08
     - THR_IDLE
     - R/W
     - 0x0100
     - idle gap in ticks, integer part
   * - 0x09 to 0x0C
     - LANE_MAP0 to 3
     - R/W
     - identity
     - LANE_MAPi bits 4m+3:4m give ``map[4i+m]``, the physical lane of
       logical lane 4i+m
   * - 0x0D
     - RETRAIN
     - R/W
     - 0
     - physical lanes to retrain at the next commit; cleared by the commit
   * - 0x0E
     - TICK_LEN
     - R/W
     - 0x0F00
     - length of the 10 ns tick in ``core_pll`` cycles: 15:8 integer part,
       7:0 fraction in 1/256; values below 0x0400 act as 0x0400 (see Tick)
   * - 0x10
     - STATUS
     - R (snapshot)
     - 0
     - 2:0 width, 3 rate (1 FULL), 4 link up, 5 quiesce request,
       6 low-power request, 7 retraining, 10:8 requested width,
       11 request valid
   * - 0x11
     - EST_UTIL
     - R (snapshot)
     - 0
     - utilization estimate in 1/256 (0 to 256)
   * - 0x12
     - EST_TXQ
     - R (snapshot)
     - 0
     - queue-depth estimate, integer part
   * - 0x13
     - EST_IDLE
     - R (snapshot)
     - 0
     - idle-gap estimate in ticks, integer part
   * - 0x14
     - SNAPSHOT
     - R/W
     - 0
     - Write: take a snapshot; bit 0 of the data also clears every counter
       at the snapshot. Read: bit 0 is high while it is in flight.
   * - 0x15
     - DESKEW_ERR
     - R (snapshot)
     - 0
     - bit p: physical lane p overflowed; cleared by a snapshot that clears
       counters
   * - 0x16
     - LINK_ERR
     - R (snapshot)
     - 0
     - 0 retrain time-out, 1 wake time-out; cleared by a snapshot that clears
       counters
   * - 0x17
     - MARKER_ERR
     - R (snapshot)
     - 0
     - bit p: physical lane p dropped a marker record because its queue was
       full; cleared by a snapshot that clears counters
   * - 0x20 + p
     - ERR_COUNT p
     - R (snapshot)
     - 0
     - error count of physical lane p
   * - 0x30 + p
     - IDLE_COUNT p
     - R (snapshot)
     - 0
     - idle-symbol count of physical lane p

CONFIG resets to FULL, width_max x16, width_down x4, with policy, force and
low power off.

Bits that the table does not name read 0, except RETRAIN, which keeps all 16
bits as written. A write to a read-only register is carried out and changes
nothing, also while a snapshot is in flight.

Shadows and commit. A write to CONFIG, EST_K, a threshold, a LANE_MAP word,
RETRAIN or TICK_LEN changes only its shadow, which reads back at once. A write to COMMIT
moves all shadows into the live configuration in one step in the core domain,
so traffic never sees part of a commit. While a commit is in flight (about 4
``ring_clk`` cycles), writes to shadows and to COMMIT are refused (busy).
A ring reset during a commit either lets the whole commit take effect or
none of it. A ring reset clears the shadows to their reset values and leaves
the live configuration as it is.

Snapshots. STATUS, the estimates, DESKEW_ERR, LINK_ERR, MARKER_ERR and the counters read the values
captured by the last write to SNAPSHOT. Each domain captures its values in one
cycle of its own clock. While the snapshot is in flight, a read of those
registers, and a write to SNAPSHOT, is refused (busy). A counter that counts
in the cycle of a clearing snapshot starts again from that cycle's count.

A reset of a domain makes that domain's snapshot registers read 0 (core:
STATUS, the estimates, DESKEW_ERR and LINK_ERR; ``pclk``: ERR_COUNT,
IDLE_COUNT and MARKER_ERR) from at most three ``ring_clk`` cycles and one
cycle of the domain's clock after the assertion, until a snapshot taken after
the release completes. No reset changes a captured value, so a read around
the assertion returns either the captured value or 0, never a mix. A ring
reset leaves every snapshot register reading as before.

Estimators
----------

Each estimate e has 16 fraction bits and is updated as
e = e + ((x << 16) - e + 2^(k-1)) >> k with an arithmetic shift (for k = 0 the
rounding term is 0). The error at a constant sample is then at most 2^(k-1)
units of 2^-16, for any k from 0 to 8. Samples: utilization x is 1 in a core
cycle where a word moves on the bus, else 0; queue depth x is
``sts_txq_depth`` at each tick; the idle gap x is the number of consecutive
tick intervals in which no word moved (saturating at 0xFFFF), an interval
running from the cycle after one tick to the next tick. It is taken at the
first tick whose interval moved a word, and only if x is at least 1. The readable values are e >> 8 for
utilization and e >> 16 for the others.


Policy, evaluated at each tick while policy_enable is set, the link is up and
no request or change is pending: if force_enable is set the target is
force_width; otherwise the target is width_max when utilization is at least
THR_UTIL_HIGH or queue depth at least THR_TXQ_HIGH, and width_down when
utilization is below THR_UTIL_LOW and queue depth below THR_TXQ_LOW. A target
equal to the current width asks for nothing.

Tick
----

The timers and the queue-depth and idle-gap samples count a tick that is
meant to be 10 ns long at any ``core_pll`` frequency. ``sts_txq_depth`` is
taken at the core-clock edge that ends a cycle in which the tick is high.
TICK_LEN holds the
tick's length L in ``core_pll`` cycles as an unsigned number with 8 fraction
bits. An accumulator A of the same format adds a step S each core cycle, 1.0
in FULL and 2.0 in HALF, because a HALF core cycle is two ``core_pll``
cycles. In every core cycle, with T = A + S:

- if T is at least L, A becomes T - L and the tick is high in the next core
  cycle;
- otherwise A becomes T and the tick is low in the next core cycle.

The step follows the live rate, which ``sts_rate`` shows one core cycle
later. A value of TICK_LEN below 4.0 (0x0400) acts as 4.0, so the tick is
high for one core cycle at a time and ticks are at least two core cycles
apart. At a constant rate, ticks are floor(L/S) or ceil(L/S) core cycles
apart, and over any run of n ticks the time from the first to the last
differs from (n - 1) x L ``core_pll`` cycles by less than one core cycle. The
mean tick is L ``core_pll`` cycles. A run of ticks across a rate change can
be up to 4 ``core_pll`` cycles longer or shorter than that, because the
step changes with the live rate while the clock mux still gives two edges
of the old clock and then pauses.

A core reset clears A, loads L = 15.0 and returns the rate to FULL. Cycle 0
is then the core cycle that begins at the second rising ``core_pll`` edge at
which ``core_rst_n`` is high, or one edge later when the release meets the
synchronizer's window. The first tick is high in cycle 15, and ticks follow every 15 cycles in FULL and 8 and
7 cycles in turn in HALF after a change to HALF, as in release 1.5.

Setting for a frequency f: TICK_LEN = round(2560 x f / 1 GHz), the tick length
in units of 1/256 ``core_pll`` cycle rounded to the nearest. For every f from
1.0 to 2.0 GHz the mean tick is then within 0.02% of 10 ns (half a unit in
at least 2,560), and the spacing varies by at most one core cycle in FULL and
in HALF.

.. list-table::
   :header-rows: 1

   * - ``core_pll``
     - TICK_LEN
     - L (cycles)
     - FULL spacing (cycles)
     - HALF spacing (cycles)
     - Mean tick
   * - 1.5 GHz
     - 0x0F00
     - 15.0
     - 15
     - 8, 7
     - 10.000 ns
   * - 1.55 GHz
     - 0x0F80
     - 15.5
     - 16, 15
     - 8, 8, 8, 7
     - 10.000 ns
   * - 1.6 GHz
     - 0x1000
     - 16.0
     - 16
     - 8
     - 10.000 ns
   * - 1.23 GHz
     - 0x0C4D
     - 12.30078
     - 12 or 13
     - 6 or 7
     - 10.0006 ns

The HALF spacing is in ``core_div2`` cycles, and the order within a pattern
depends on A at the start. The 1.23 GHz row shows the tick alone, since the
bus contract at x16 needs ``core_pll`` at 1.5 GHz or above (see Core bus and
status). The live length changes only with a commit, and
the step only with the live rate:

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - A ring write to TICK_LEN
     - Only the shadow changes, and reads back at once. The tick is not
       affected. While a commit is in flight the write is refused (busy).
   * - A commit whose TICK_LEN, after values below 4.0 are taken as 4.0,
       equals the live length (cycle 0 is the core cycle that takes the
       commit)
     - A and the ticks are not disturbed. Commits of the other registers
       therefore never move the tick.
   * - A commit whose TICK_LEN differs from the live length
     - In cycle 0 the new length is loaded (values below 4.0 as 4.0), A is
       cleared, and the tick that cycle 0 would have given is dropped. The tick
       in progress is abandoned, and at a constant rate the first tick at the
       new length is high in cycle ceil(L/S) + 1. If a rate change is applied
       before then, A follows the rule above with the step of each cycle's
       live rate. The commit needs no quiesce, and traffic is not affected.
   * - A commit that also changes the rate
     - The length is loaded in cycle 0 as above. The rate changes later, at
       the apply of the quiesce (Rate and map changes), and the step follows
       it from the next core cycle, with A kept.
   * - A rate change
     - A is kept, and the step changes in the first core cycle with the new
       live rate (the cycle after the apply). Because A is always below L, the
       next tick is high at most ceil(L/S) + 1 core cycles after the apply
       cycle, counting core cycles at the new rate.
   * - ``core_rst_n``
     - A is cleared and the live length returns to 15.0. The shadow keeps
       its value, so the setting is lost until the next commit.
   * - ``ring_rst_n``
     - The shadow returns to 0x0F00. The live length and the ticks are not
       affected until the next commit, which loads 15.0 unless TICK_LEN is
       written again first, and restarts the tick if the live length was
       another.
   * - ``pclk_rst_n``
     - Not affected.

Every timer of the block counts these ticks: the 16-tick hold-off between
width requests, the 16 ticks in P1 of a retrain, the 4 ticks in which
electrical idle is ignored after P0, and the 1,024-tick limits of a wake and
of a retrain. A timer starts at any phase of the tick, so a timer of n ticks
at a constant rate lasts between (n - 1) x L and n x L ``core_pll`` cycles,
within one core cycle, which is 150 to 160 ns for 16 ticks at the setting
above. The queue-depth estimate samples once a tick and the
idle-gap estimate counts in ticks, so both scale with L in the same way.


Test ports (west edge)
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``test_mode``
     - 1
     - in
     - Selects ``scan_clk`` on every clock root; changes only while
       ``scan_clk`` is stopped
   * - ``scan_en``
     - 1
     - in
     - Shift enable; also opens every clock gate
   * - ``scan_in``
     - 48
     - in
     - Scan chain inputs
   * - ``scan_out``
     - 48
     - out
     - Scan chain outputs

``test_mode`` and ``scan_en`` are low in functional operation.
