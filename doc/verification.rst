Furling-LWC verification
========================

The top-level testbench ``furling_lwc_tb`` (``tb/furling_lwc_tb.sv``) drives
the flat level ``furling_lwc`` at its ports only and checks it against the
reference model ``model/furling_lwc_model.sv``. Both are written from
"Furling-LWC interface". The bench runs in Verilator (``--binary --timing``)
as twelve runs chosen by plusargs, and each run ends with ``BENCH PASS`` only
when every check in it has passed. A run's own ``+period_ns`` sets the
``core_pll`` period, and the bench programs TICK_LEN for it (see "The bench in
release 1.6").

Testbench
---------

The bench plays the three neighbours of the block.

.. list-table::
   :header-rows: 1

   * - Part
     - Clock
     - Behaviour
   * - Transmitter
     - ``pclk``
     - Builds one column of lane words per cycle from a hashed byte stream
       (byte n is a hash of n and a per-run salt). It stripes at the current
       width onto logical lanes, routes logical lane l to physical lane
       ``map[l]`` of the channel, and scrambles each physical lane with the
       seed of its logical lane modulo 8. It sends an AM on all sixteen lanes
       at 128-byte stream positions, at least every 240 columns, with the
       current width in F bits 3:1. It sends a switch marker for a granted
       width, stops data at a 128-byte position while quiesced, resumes
       with an AM, and can insert SKP columns and flip one bit of an AM.
   * - PHY
     - ``pclk``
     - Delays each lane by its own skew (0 to 12 ns, and 50 ns or 72 ns on
       one lane in two cases), blanks lanes in P1, wakes a lane 120 ns plus
       3 ns per lane number after P0 returns, and sets ``pclk`` to 1.0 ns or
       2.0 ns from ``pipe_rate``. Words with ``pipe_rx_valid`` low carry
       random data, random status or a stale AM. It counts status errors,
       zero symbols and data words per lane as they cross the port, and can
       turn the SKP words of one lane into AMs.
   * - Link layer
     - ``core_pll``
     - Acts only at the ``core_pll`` edges that ``sts_core_edge`` marks.
       Drives ``bus_ready`` from a pattern held to the contract (at most 16
       low cycles in a row, 32 of any 128), drives ``sts_txq_depth``, takes
       words, answers ``sts_width_req`` with a grant after 40 ns and
       ``sts_quiesce_req`` with a pause after 20 ns.
   * - Ring master
     - ``ring_clk``
     - Sends frames on ``ring_in``, pairs the words on ``ring_out`` into
       frames and checks that each word leaves two cycles after it entered.

Every input is driven 100 ps (200 ps on the ring) after the rising edge of
its clock, so that the block's derived clocks never race the bench.

Reference model
---------------

``stream_model`` takes every column that the transmitter sends, before skew,
together with the lane map that the block is meant to hold. It classifies
each active lane's word, reseeds at an AM, takes the width only from a switch
marker, descrambles with the seeds of the logical lanes and rebuilds 128-byte
bus words. Each word is tagged when it is the first after an AM. A column in
which the active lanes disagree (a damaged AM) drops the stream until the
next common AM. The bench compares every model word with the hashed stream,
so the transmitter and the model check each other.

``marker_model`` predicts MARKER_ERR from "Marker drops" and "Snapshots".
The bench gives it every AM that a lane takes at the port, each bus word
delivered, ``sts_link_up`` and ``core_rst_n`` at every ``pclk`` edge, and
the ``pclk`` cycles in which each snapshot may have been captured. It judges
each AM eight ``pclk`` cycles after it arrived, against two bounds on the
lane's record queue. A record has surely left the queue once the first word
after the marker before it has been delivered (or, with no data after that
marker, once the words before it are delivered and every active lane has
held it for 32 cycles). A record surely stays while an active lane has not
yet received the marker before it, or while that marker's first word lies
more than eight words past the last word delivered (the read stages, the
output register and the skid). A drop is certain when four records surely
stay, and possible when four may stay.

A certain drop sets the lane's bit when ``sts_link_up`` was high in the
arrival cycle and the three before it and ``core_rst_n`` was high in it and
the three after it. Where either changed within those cycles the model
accepts the bit set or clear and the bench prints the lane and the reason.
It does the same for a drop within eight cycles of a snapshot's capture
window. A possible drop that the bounds cannot settle fails the run, so every
run is built to leave each queue clearly below or clearly at four records.
A ``pclk`` reset clears the bits and the snapshot copies, and ring and core
resets keep them.

``estimate_model`` applies the update rule of "Estimators" to the bus
transfers and queue depths that the link layer sees, at every core-clock
edge. Because the tick accumulator's phase is not visible at the ports, it
runs several guesses of it side by side and keeps the guesses that agree
with every reading. After a core reset each guess clears the accumulator at
its own delay after the release and gives no tick before. After a commit
that changes the tick length each guess restarts it at its own delay after
cycle 0, and the delays that fit are kept from one such commit to the next.
After a rate change every accumulator value that the live length allows is
a guess. A reading taken from a snapshot must equal a model value at
some core edge between the SNAPSHOT write and the poll that shows it done.

Stream checking
---------------

Every word transferred on the bus is compared with the head of the model's
queue. The checking mode says what else is accepted.

.. list-table::
   :header-rows: 1

   * - Mode
     - Used
     - Accepted
   * - strict
     - normal operation, quiesced rate and map changes, width changes
     - the head only, so no byte may be lost, duplicated or reordered
   * - loose
     - after a ``pclk`` reset, an overflow or retraining
     - the head, or a later word that follows an AM; the run returns to
       strict after the jump
   * - marker
     - after a core reset
     - a word that follows an AM only, then strict
   * - tolerant
     - after a damaged AM
     - as loose, and wrong words are counted with the logical lanes that
       carry the wrong bytes, so that the run can fail on any of them

At the end of every run the transmitter stops and the bench waits until the
model's queue is empty. A word left over is a lost word. The bus checks that
``bus_valid`` and ``bus_data`` hold while ``bus_ready`` is low, and that
``bus_valid`` is low at every core edge in core reset.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks
   * - ``workload``
     - x16 in FULL for 4 us, ``bus_ready`` high, one SKP column in 480
     - the stream, and prints ``FIGURE bytes_per_ns`` over a 4 us window
   * - ``switch``
     - FULL-HALF-FULL by CONFIG.rate_half and x16-x4-x16 by a forced width,
       under traffic; then a ``pclk`` reset at x4
     - the stream in strict mode, quiesce and ``pclk`` changes, lanes outside
       x4 in P1, all within 50,000 core cycles; ERR_COUNT and IDLE_COUNT 0
       after the ``pclk`` reset for lanes 4 to 15, asleep through it
   * - ``resets``
     - at x4 in HALF with a reversed map: ``pclk_rst_n`` alone, ``ring_rst_n``
       alone, ``core_rst_n`` alone, then all three, each at its minimum length
     - what each reset keeps and loses, PIPE controls held through a
       ``pclk`` reset, every ERR_COUNT and IDLE_COUNT 0 after the ``pclk``
       reset and after all three, before a snapshot, and after a snapshot
       0 for every lane asleep in P1 through the ``pclk`` reset, link down
       within 3 core cycles, x16 FULL with every
       lane in P0 after a core reset, shadows cleared by a ring reset
       (TICK_LEN back to 0x0F00) and kept by a core reset, a
       ring write during reset ignored, a frame in the first cycle after the
       reset carried out or dropped whole, ``bus_valid`` low in the first
       cycle after a core reset
   * - ``reset_phase``
     - ``+seed=N`` sets skews, marker period and salt; ``pclk_rst_n`` at eight
       phases of a ``pclk`` period, ``ring_rst_n`` in each of six cycles of a
       commit and of a snapshot handshake at four phases of a ``ring_clk``
       period, ``core_rst_n`` from x8 at four phases
     - a commit under reset takes effect whole or not at all (seen through
       ``sts_lp_req`` with THR_IDLE at 0), both handshakes idle afterwards,
       STATUS consistent, no data lost to a ring reset
   * - ``stall``
     - x16 with lane 5 early by 5 to 8 ns, under ``bus_ready`` at the
       contract limit (16 low, 48 high), one low cycle in four, and random
       within the contract, in FULL and HALF; AMs every 20 words under the
       same stalls, so that lane 5 holds several marker records; then, back
       in FULL under the contract limit, eight AMs in place of SKP words on
       lane 5, lane 9 and lane 12 in turn, snapshots with and without a
       clear, ``ring_rst_n`` alone, ``core_rst_n`` alone and ``pclk_rst_n``
       alone, and 80 AMs on lane 5 after a common AM with ``core_rst_n``
       asserted as the fifth reaches the port; last, a downshift to x8 in
       which lane 12 parks on an AM with its switch flag set, fills its
       queue and takes one more AM at the edge at which it enters P1
     - the stream byte by byte, no link drop, DESKEW_ERR and MARKER_ERR
       clear within the contract; after the extra AMs exactly that lane's
       MARKER_ERR bit (0x0020, 0x0200, 0x1000), DESKEW_ERR clear and the
       stream loose; the bits kept by a snapshot without a clear, in the
       copy of a clearing one and gone in the next, set again by a later
       drop; kept by a ring reset and a core reset, both at the first read
       after the reset and after a snapshot; cleared with their copies by a
       ``pclk`` reset; no drop reported from the core reset's assertion on;
       MARKER_ERR clear while lane 12 sleeps with that AM not yet judged
   * - ``osgap``
     - lanes 14 and 15 late by 7 and 8 words; gaps of 1 to 4 SKP or AM+SKP
       columns at three column phases and six ``pclk`` phases; downshifts to
       x8 with the switch marker at both column parities, then x4
     - the stream, no link drop
   * - ``widths``
     - at 1.55 GHz (0.64516 ns, TICK_LEN 0x0F80): x8 forced, x2 by the policy (utilization and queue depth low), x1
       forced, x16 by the policy (queue depth high); then logical lane 0 on
       physical lane 2 with the rest of x4 12 ns late, AMs every 32 words,
       and twice x4 to x1 and back; then logical lanes 1 and 4 swapped, x1,
       x2, and x1 again as soon as the switch is taken; x16 by the policy on
       utilization alone; the policy with both estimates between their bounds;
       four times x8, granted 40 to 43 ns after the request, then x4 at once;
       last, the tick in FULL and in HALF
     - the stream, lane power at each width, request rules; at x1 the first
       AM after the switch is reached with a backlog and reads back to back,
       once at a word offset of 0 to 3 and once at 4 to 7 within eight of
       lane 2's data words, and the upshift that follows must find its
       switch point; the request for x2 only once physical lane 4 is awake;
       each request that waits only for the hold-off at most 17 ticks and
       20 ns after the switch (190 ns at a 10 ns tick); no request for 1 us
       between the bounds; the tick spacing
   * - ``map``
     - lane reversal, a repair map (logical 3 and 8 swapped), logical 5
       and 15 swapped and logical 8 and 9 swapped, each
       committed with quiesce during traffic, map words written 60 ns apart;
       x4 under reversal; a ring reset during traffic; a ring reset in each
       of eight cycles after a COMMIT; a map that names physical lane 0 for
       logical lanes 0 and 1; a map that names physical lane 0 for logical
       lanes 0 and 8 and leaves lane 8 out, at x16, x8 and again x16; a map
       that names physical lane 7 for logical lanes 7 and 15 and leaves lane
       15 out; a map change with one word in flight on lane 7, 50 ns late
     - the stream in strict mode throughout, so a partial or early remap or a
       seed taken from the physical lane shows as wrong bytes; with the
       doubled lane, lane 0's bytes in both positions; the lane left out in
       P1 after the map change and after the upshift (lane 8 and lane 15),
       every lane in P0 once it is named again; the late word delivered,
       although no read can be
       issued for more than 64 core cycles of the drain
   * - ``ring``
     - reads and writes of every register, TICK_LEN among them, hop counts
       1, 3 and 15, done and busy frames, unlisted addresses (0x19 in place
       of 0x0E, which is TICK_LEN), back-to-back frames, collisions with
       a commit and a snapshot, counters under traffic, a clearing snapshot
     - reset values (every ERR_COUNT and IDLE_COUNT and MARKER_ERR 0
       before the first snapshot), read-back, two-cycle forwarding,
       refusals (among them a read of MARKER_ERR right behind a SNAPSHOT
       write, busy and unchanged), counter values within the counts seen at
       the port over the snapshot window
   * - ``upshift``
     - at 1.6 GHz (0.625 ns, TICK_LEN 0x1000): lanes 4, 9, 10 and 13 late by 8 ns; x4 requested and x8 granted, then x4;
       x16 requested and x8 granted, then x16; x16 requested from x2 and x4
       granted, then x16; an upshift with lane 9 held in electrical idle,
       then released; last, 4 us at x16 with ``bus_ready`` high as in
       ``workload``, and the tick in FULL and in HALF
     - the stream, the read side follows the marker's width, a wider request
       only after the added lanes left electrical idle and sent an AM, no
       request within 16 ticks of the last switch, lanes outside in P1,
       awake lanes that see the switch marker after the switch woken again
       by the next upshift, the wake time-out (woken lanes back in P1 after
       1,024 ticks of the live length within 10 ns after they left it at the
       port, 10,230 to 10,250 ns at a 10 ns tick, LINK_ERR bit 1, cleared by
       a clearing snapshot); the throughput at x16 at least 124.8 bytes/ns,
       printed as a plain line; the tick spacing
   * - ``estimates``
     - k = 0, 4 and 8; constant queue depth 256, a queue depth that counts
       core edges, x16 traffic, single-word bursts 40 ns and 25 ns apart,
       idle; the tick again in HALF; utilization at k = 3 in HALF, under
       traffic and idle; then TICK_LEN 0x1000 in HALF across a ring reset,
       a core reset with 0x03C0 in the shadow, read at k = 4, a commit of
       0x03C0, a commit of 0x0100, 0x0F00 again, 0x0EFF with a
       SNAPSHOT frame right behind its COMMIT frame, and in HALF 0x03C0 and
       0x0100 read at k = 4
     - each reading against the model, 256 (255 within the stated error) at
       a constant 256, 0 at idle, readings above 0 for one-bit samples, tick
       spacing against the live length (15 core cycles in FULL and 8, 7 in
       HALF at 15.0), ``sts_lp_req`` against THR_IDLE; the live length kept
       by a ring reset and back at 15.0 after a core reset, which keeps the
       shadow; 0x03C0 and 0x0100 both at the floor of 4.0, so that the second
       commit leaves the tick where it was; the restart at each change of
       length at the same delay from cycle 0, with no tick in its first
       cycles; every fraction bit of the length at 0x0EFF; in HALF every
       sample of the queue depth taken at the floor, as the model gives it
   * - ``errors``
     - PIPE status errors on three lanes, one bit flipped in an AM in
       symbol 4 on lane 5, in symbol 7 on lane 10 and in symbol 6 on lane 12,
       retraining of lane 5, reads withheld for 400 ns, lane 15 late by 72
       words, retraining of lane 3 held in electrical idle; then retraining
       of lane 9 in FULL and lane 10 in HALF under traffic, a bit flipped in
       an AM on lane 0, 700 status errors on lane 9, reads withheld with
       lanes 3, 5 and 14 ahead of the rest by 4 ns, and retraining of lane 7
       held in electrical idle for 600 ns after P0
     - ERR_COUNT per lane, a link drop and recovery after each damaged AM
       with no wrong word, ``sts_retrain``,
       16 ticks in P1 (15 to 20 ticks of the live length at the port) and
       RETRAIN cleared, DESKEW_ERR set and cleared, link
       down while a lane is beyond the FIFO, LINK_ERR bit 0 after the retrain
       time-out, recovery after each; the link down at most 8 core cycles
       after a retrained lane enters P1, ERR_COUNT 700 (bits above 511),
       DESKEW_ERR bits 3, 5 and 14, ``sts_retrain`` high while lane 7 is
       still in electrical idle

Every run also checks, at all times, ``sts_core_edge`` (high in every
``core_pll`` cycle in FULL, alternating in HALF, and core outputs changing
only after a marked edge), ``pipe_rx_standby`` against the power state, that
power states are only P0 or P1, that the width changes only at a switch
marker or a core reset, that a switch leaves ``sts_width`` at the granted
width, and that ``ring_out_valid`` is low in ring reset. At its end every
run takes a snapshot and reads MARKER_ERR against the model, which must give
exactly 0 in every run that sends no extra AM.

Changes to the bench in release 1.2
-----------------------------------

The bench and model were open for release 1.2. Existing checks were only added to.
Changes to code that release 1.1 already had:

.. list-table::
   :header-rows: 1

   * - Code
     - Change
   * - Lane words of the PHY model
     - carry a marker index, and the transmitter counts AM columns, so that the
       model ties each AM at the port to the marker that was sent
   * - Stream model
     - tags each bus word with its marker and records each marker's position,
       for the bounds on the record queues
   * - ``pclk`` block of the bench
     - feeds the marker model (addition only)
   * - PHY model
     - can turn one lane's SKP words into AMs, idle unless a run starts it
   * - ``accept_word`` and the ``snapshot`` task
     - pass delivered words and snapshot windows to the model (addition only)
   * - ``finish_bench``
     - takes one snapshot and checks 0x17 before the pass line
   * - ``ring``
     - the check that an unlisted address reads 0 moved from 0x17, now
       MARKER_ERR, to 0x18, with the same strength; 0x17 gets its reset-value
       check, and the snapshot collision loop runs four passes in place of three
   * - ``reset_phase``
     - the model is told of clearing SNAPSHOT frames that a ring reset may cut
       short (addition only)
   * - ``stall``
     - a new section after the existing checks, which are unchanged
   * - ``map``
     - two more maps: logical 7 and 15 on lane 7 with lane 15 left out, and
       logical 5 and 15 swapped
   * - ``upshift``
     - lane 10 is 8 ns late as well; every earlier check is kept and passes
   * - ``resets``
     - a snapshot after the ``pclk`` reset checks that the counters of lanes
       asleep read 0 (addition only)

Changes to the bench in release 1.4
-----------------------------------

The bench was reopened for release 1.4 to answer the survivors of sign-off's
mutant draws with seeds 1 to 4 and the hand mutation of the marker drop term.
The diff of ``tb/`` against release 1.3 only adds lines. No existing check
was changed, and the twelve runs stay the twelve runs of release 1.3, each
with new sections.

.. list-table::
   :header-rows: 1

   * - Code
     - Addition
   * - PHY model
     - turns the extra lane's word of an SKP column into an AM at given
       ``pclk`` cycles, with the switch flag set up to a given cycle, and
       records the edge at which the last such AM is taken
   * - Lane power monitor
     - records the ``pclk`` edge at which each lane enters P1, read 50 ps after
       the edge so that it does not depend on the order of processes
   * - Transmitter and link layer
     - record the cycle of the last switch marker and the fall of the width
       request before the current one
   * - ``stall``
     - a last section, the AM taken as lane 12's clock stops
   * - ``widths``, ``errors``, ``switch``, ``estimates``
     - new sections after the existing ones
   * - ``map``
     - logical lanes 8 and 9 swapped, between the 5 and 15 swap and the map
       change with a late lane

In the four mutant checks below, with another check running beside each, the
twelve runs took 18.9 to 22.6 s together in sign-off's bench check, against
17.8 to 20.4 s with the bench of release 1.3 and a budget of 40 s.

The bench in release 1.5
------------------------

From release 1.5, ``tb/furling_lwc_tb.sv`` and ``model/furling_lwc_model.sv``
are release 1.4's bench and model with the patches of ``eco/release_1_4/``
applied, as the specification locks them. Release 1.5 changes only the
layout, and the bench was not changed for it. Its runs, coverage, mutant draws
and the gate-level runs on release 1.5's final netlist are sign-off's ("Sign-off
10"). No weakness of the bench was found during release 1.5 beyond those listed
under "Not covered", "Surviving mutants" and "Mutants of release 1.4". The
mutation copies of ``tests/cases`` (``make bench_mutations``) were run again on
release 1.4's RTL in ``rtl/`` with the locked bench, and all 15 were caught.

The bench in release 1.6
------------------------

Release 1.6 makes the 10 ns tick a setting, TICK_LEN ("Furling-LWC
interface", section "Tick"), and the bench and model were opened for it. The
bench still has twelve runs. Ten of them run at the design file's 0.6667 ns,
``widths`` at 0.64516 ns (1.55 GHz) and ``upshift`` at 0.625 ns (1.6 GHz).
The run record is "Tick 1".

Period and setting
~~~~~~~~~~~~~~~~~~

The bench takes the ``core_pll`` period from ``+period_ns``, rounds its
frequency f to 10 MHz and programs TICK_LEN = round(2560 x f / 1 GHz), which
is 0x0F00 at 1.5 GHz, 0x0F80 at 1.55 GHz and 0x1000 at 1.6 GHz. The sign-off
command and the project's bench scripts add the design file's
``+period_ns`` after a run's own, and ``$value$plusargs`` returns the first
match, so the run's own period wins.

At 1.5 GHz the setting is TICK_LEN's reset value and the bench writes
nothing. The runs at that period therefore drive the block exactly as release
1.5's bench did until they reach a new section. At another period the bench
writes TICK_LEN, commits it and reads it back once the link is up at the
start of the run. The bench follows the shadow and the live length as it
writes and commits them. A ring reset returns the shadow to 0x0F00, and at
another period the bench writes the setting again before its next commit. A
core reset returns the live length to 15.0.

Timer bounds
~~~~~~~~~~~~

Each bound that release 1.5's bench gave in ns at a 10 ns tick is now given
in ticks of the live length. The tick for these bounds is taken at the
rounded frequency, so that every bound is exactly its old value at 0.6667 ns,
where the tick is 10.0005 ns.

.. list-table::
   :header-rows: 1

   * - Check
     - Bound
     - At a 10 ns tick
   * - No width request soon after a switch (every run)
     - 15 ticks
     - 150 ns
   * - A request that waits only for the hold-off (``widths``)
     - at most 17 ticks and 20 ns after the switch
     - 190 ns
   * - A retrained lane in P1 (``errors``, retrain tests)
     - 15 to 20 ticks
     - 150 to 200 ns
   * - Woken lanes back in P1 at the wake time-out (``upshift``)
     - 1,024 ticks within 10 ns after they left it
     - 10,230 to 10,250 ns
   * - Last P1 entry after the wake (``upshift``)
     - 1,024 ticks, from 100 ns before to 400 ns after
     - 10,140 to 10,640 ns
   * - Wait for the retrain time-out (``errors``)
     - 1,024 ticks and 600 ns
     - 10,840 ns

Tick spacing
~~~~~~~~~~~~

With the queue-depth estimate at k = 0 and ``sts_txq_depth`` counting core
edges, EST_TXQ gives the core edge of the last tick. Two readings d core
cycles apart hold a whole number n of ticks when \|d S - n L\| < S, with the
live length L and the step S (1 in FULL, 2 in HALF) in ``core_pll`` cycles.
At 15.0 that is a multiple of 15 in FULL, and in HALF a multiple of 15 or
one that is 7 or 8 past a multiple, which were release 1.5's two checks.
Each reading is also matched against the model. A series of readings runs on
across a commit that changes no live setting, across a ring reset and across
a commit of a value that equals the live length after the floor, none of
which may move the tick. A rate change, a change of length and a core reset
start a new series, since a run of ticks across a rate change may differ by
up to four ``core_pll`` cycles.

``widths`` and ``upshift`` end with five readings in FULL and five in HALF
at their setting, each with a commit that changes nothing after the third
reading. ``estimates`` ends with readings at 16.0 in HALF, before and after
a ring reset, at 15.0 after a core reset that left 0x03C0 in the shadow, at
0x03C0, which acts as 4.0, after a commit of 0x0100, which is 4.0 as well,
at 15.0 again, and last at 0x0EFF, which sets every fraction bit, for nine
readings over about 200 ticks, so that the accumulator takes every fraction.
The readings after the core reset are taken at the reset's k of 4, since a
commit would load the shadow. The commit of 0x0EFF has a SNAPSHOT frame
right behind it, whose request rises two ``ring_clk`` cycles (12 core cycles)
after the commit's, so that it is captured before the first tick at the new
length. Its reading must be the last tick before the restart, so a tick in
the restart's own cycles shows. The run then changes to HALF and commits
0x03C0 and 0x0100 again, with the queue depth counting core edges at k = 4.
Below 4.0 two ticks could fall in consecutive HALF cycles, where the
queue-depth estimate loses a sample, so these readings against the model
check the floor where it matters.

Model
~~~~~

``estimate_model`` holds the accumulator and the length in 1/256
``core_pll`` cycles and applies the floor at 4.0. A commit whose length
differs from the live one is seen on ``ring_in``, and cycle 0 is the second
core edge after the ``ring_clk`` edge that raises the request, as in the
retrain tests. Every guess that has survived so far is paired with every
delay of 0 to 11 core edges that still fits, up to 64 pairs, and each pair
carries on as its guess and restarts at its delay, dropping that edge's tick.
With more pairs, one guess stands for all of them and its estimates are not
judged until k = 0 makes them known again. The delays that fit the readings
are kept from one such commit to the next, so every restart after the first
must fall at the same delay. On release 1.6's RTL that delay is 2 core edges, in FULL and in
HALF. After a core reset each guess starts at its own delay after the first
edge out of reset with no tick before it, which the earlier model did not
follow exactly ("Tick 1"). After a rate change every accumulator value that
the live length allows is a guess again, up to 64 of them.

Results
~~~~~~~

Every run passes on release 1.6's RTL. The twelve runs took 23.9 s of CPU
together in sign-off's simulator on a quiet machine before the last section
of ``estimates`` was added, against 20.3 s for release 1.5's bench, and 25.7 s
with it on a loaded one, within the budget of 40 s. The throughput at x16 in FULL is 127.14 bytes/ns at 1.5 GHz
(``FIGURE bytes_per_ns`` of ``workload``, which stays the power workload) and
127.20 bytes/ns at 1.6 GHz (a plain line of ``upshift``, which also requires
124.8). On release 1.5's RTL, ``upshift`` and ``widths`` fail on the tick
spacing and ``upshift`` also on the wake time-out (9,600 ns after P0 at
1.6 GHz), and ``estimates``, ``ring`` and ``resets`` fail on TICK_LEN. The
other seven runs pass there. ``make bench_assert``, ``make bench_mutations``
and ``make gate_duty`` pass on release 1.6's RTL.

Sign-off's mutant check passes at the default draw and at seeds 1 to 4
("Mutants 4"), and coverage is 99.6% of lines (949 of 953) and 97.6% of
branches (408 of 418), with the same two exclusions.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules (bar 85%)
     - Control (bar 70%)
     - Survivors
   * - default
     - 29 of 30, 96.7%
     - 19 of 20, 95%
     - 2
   * - 1
     - 27 of 30, 90%
     - 16 of 20, 80%
     - 7
   * - 2
     - 27 of 30, 90%
     - 18 of 20, 90%
     - 5
   * - 3
     - 29 of 30, 96.7%
     - 16 of 20, 80%
     - 5
   * - 4
     - 26 of 30, 86.7%
     - 19 of 20, 95%
     - 5

Every survivor is one that an earlier release's draw at the same seed left,
kept for the reason given under "Surviving mutants" and "Mutants of release
1.4". The draws place only two mutants in the TICK_LEN logic, one proved
equivalent by the check and one caught. Thirteen copies of the RTL with one
change each in the new logic, listed in "Mutants 4", all fail ``estimates``.

Not covered
~~~~~~~~~~~

- The first tick after a restart is checked only against the other
  restarts, because the delay from a tick to the sample that EST_TXQ shows is
  not stated. The snapshot behind the commit of 0x0EFF shows that no tick
  comes in the restart's first cycles, but the tick that cycle 0 would have
  given is dropped visibly only when the old tick was due there, which is not
  aimed.
- No run commits a change of length with a rate change, and no series of
  readings crosses a rate change.
- Only 0x0EFF, for about 200 ticks in FULL at 1.5 GHz, has fraction bits
  5:0 set. After a rate change at a length whose accumulator can take more
  than 64 values, the model judges no reading and only the spacing rule
  does. No run makes one.
- The timers run at the run's setting only. The lengths 16.0 and 4.0 of
  ``estimates`` are checked through the tick alone.
- The bench's ``commit()`` writes the setting again after a ring reset, but
  the COMMIT frames that some runs send directly do not. Those runs are at
  1.5 GHz, where the setting is the reset value.
- The 4-tick electrical idle mask after P0 is not measured.

Retrain fix tests of release 1.4
--------------------------------

The bench patch of release 1.4 (``eco/release_1_4/tb.patch``) adds the tests
of the retrain rule in "Furling-LWC interface", section "Retraining". They
stand at the end of the ``errors`` run, because sign-off allows twelve runs
and the design file of release 1.4 keeps release 1.3's twelve. The same
cases run alone after a plain start with ``+test=retrain``, which no
configuration lists. The patch only adds to the bench: the tests, one line
in ``accept_word`` that reports each word to the retrain model of the
release 1.4 model patch, and the call at the end of ``errors``.

Following a commit
~~~~~~~~~~~~~~~~~~

Each commit under test is followed from its COMMIT frame to the first word
that the bus takes after the link is up again. The bench finds cycle 0 from
``ring_in``: the ``ring_clk`` edge after the one that samples the frame's
data word raises the request, and cycle 0 begins at the second core clock
edge after that (in HALF, the second edge that ``sts_core_edge`` marks). The
rule allows the synchronizer one more cycle. The bench allows none, because
in simulation the first core edge after the raising edge always samples the
request, and the bench's ``ring_clk`` edges fall 0.21 ns after a ``core_pll``
edge, never on one. On release 1.3's RTL this cycle 0 gives the fall in
cycle 4, which is the count from ``commit_take`` in "Retrain 1".

At the end of cycle 0 the bench gives the retrain model the mask, the link
state and the deadline of the rule. The deadline is cycle 3, or cycle 4 when
``sts_width_req_valid`` is high in cycle 0 with a masked lane in P0 and
neither ``sts_retrain`` nor ``sts_quiesce_req`` high, and there is none when
a request stands otherwise. From then on the model takes ``sts_link_up``,
``bus_valid`` and ``bus_ready`` at every core clock edge and every word
taken. The checks are these.

.. list-table::
   :header-rows: 1

   * - Check
     - Made by
     - Fails when
   * - Fall of the link
     - model
     - ``sts_link_up`` is still high in the deadline's cycle
   * - Words after the fall
     - model, and the stream check in loose mode
     - a ninth word is taken with the link down, or a word is skipped
       before the link is up again
   * - ``bus_valid`` while the link is down
     - model
     - ``bus_valid`` is high with ``sts_link_up`` low from cycle 8, or from
       the ninth cycle after the last one from cycle 0 on with ``bus_ready``
       low, until the link is up again
   * - First word after the link is up
     - model
     - it skips to a word that does not follow a marker
   * - Marker at which the bus resumes
     - bench
     - the marker before that word is not the first AM that reached every
       active lane at or after deskew restarted, within 12 ``pclk`` cycles
   * - Link up too early
     - bench
     - the link comes up while ``sts_retrain`` is high or before every
       retrained lane has left electrical idle and sent an AM
   * - ``sts_retrain``
     - bench
     - it does not rise in cycle 2 where a masked lane is retrained, rises
       where none is, or falls more than once before the link is up
   * - Lane power
     - bench
     - a retrained lane does not enter P1 exactly once for 16 ticks (15 to
       20 ticks of the live length at the port, 150 to 200 ns at a 10 ns
       tick), or a lane that must stay in P1 leaves it
   * - Registers
     - bench
     - RETRAIN does not read 0 after the commit, or LINK_ERR changes

Deskew restarts after a retrain at the fall of ``sts_retrain``, and with no
lane to retrain at the commit's own restart, which the fall of
``sts_link_up`` marks two cycles later. The bus must resume at the first AM
that every active lane took at or after that point, and the 12-cycle window
on either side covers the front end and the record crossing. Words that the
transmitter sent between the fall and that AM are the loss that the rule
declares: the bench counts them as skipped and fails on any other.

Cases
~~~~~

Traffic runs throughout, with ``bus_ready`` random within its contract
unless the case says it is held high. Each case ends once the link is up and
words flow again in strict mode.

.. list-table::
   :header-rows: 1

   * - Case
     - Rate
     - Drives
     - Expects
   * - masked lanes awake
     - FULL, HALF
     - lane 6 at x16; lanes 0 and 15 with ``bus_ready`` high, in HALF with
       a low-power request standing
     - fall in cycle 3, the lanes retrained, ``sts_lp_req`` still high
   * - a commit in a retrain
     - FULL, HALF
     - lane 6 again in its own sleep (FULL), lane 7 in lane 6's wake (HALF)
     - link down throughout, the lane retrained at once after the first
       retrain, ``sts_retrain`` high through both
   * - masked lanes not awake
     - FULL, HALF
     - at x4, idled lane 8 alone, and lane 1 with idled lane 9
     - fall in cycle 3, the idled lanes left in P1, ``sts_retrain`` low
       with no awake lane, the bus back at the next common AM
   * - a wake for a wider width
     - FULL, HALF
     - x16 forced from x4 with lane 15 held in electrical idle, then woken
       lane 8 masked
     - fall in cycle 3, the twelve woken lanes back in P1, LINK_ERR clear,
       the upshift done once lane 15 is released
   * - a rate change in the commit
     - FULL to HALF, HALF to FULL
     - CONFIG.rate_half changed with lane 0 masked
     - fall in cycle 3, the quiesce and the rate applied, then lane 0
       retrained once
   * - a map change in the commit
     - FULL
     - the reversed map with lane 0 masked
     - as for the rate change
   * - a width request standing
     - FULL
     - x8 requested, the grant held, lane 2 masked; then x4 requested from
       x8 with idled lane 8 masked
     - fall in exactly cycle 4, the request standing through the retrain
       and the switch taken after it; with the idled lane, no link drop, no
       word lost and lane 8 left in P1
   * - a lane out of step
     - FULL
     - a damaged AM on lane 3 aimed from its measured fall, in four tries
     - the lane fault's fall in cycles 0 to 3, the retrain run whole,
       DESKEW_ERR clear
   * - ``pclk_rst_n``
     - FULL
     - a ``pclk`` reset 40 ns into lane 2's sleep
     - fall in cycle 3, the link up only after the retrain
   * - ``core_rst_n``
     - FULL
     - a COMMIT frame sent 8 ns into a core reset, lane 4 masked
     - the commit taken after the release, the link down from the reset
       until lane 4's retrain has ended, lane 4 in P1 once
   * - ``ring_rst_n``
     - FULL
     - a ring reset 1.0 and 3.7 ns after the edge that samples the data
       word, and 0.3 and 3.7 ns after the edge that raises the request,
       lane 11 masked
     - the commit lost (no drop, no word lost, RETRAIN 0) or taken whole

The commit in the ring reset and core reset cases is not followed by the
model, because its cycle 0 cannot be told from the ring. There the bench
checks that the link is down within 40 ns, that no word is offered from
40 ns after the fall, and that the link comes up only after the retrain. The
request register of the ring node clears at a ``ring_clk`` edge, so a reset
after the raising edge comes too late to lose the commit.

Runs and results
~~~~~~~~~~~~~~~~

The release 1.4 configuration runs the twelve runs of release 1.3's design
file, with ``+test=errors`` among them. No run is added.

On release 1.3's RTL with the patched model and bench, ``errors`` fails with
19 errors: every followed commit that must fall in cycle 3 falls in cycle 4
or later, except the commits in a running retrain, the request case and the
out-of-step tries whose lane fault came first. For example::

    ERROR 23112.739 ns [errors] FULL lane 6: sts_link_up high in cycle 3 after a retrain commit, want low from cycle 3
    ERROR 25464.857 ns [errors] FULL idled lane 8 at x4: sts_link_up high in cycle 3 after a retrain commit, want low from cycle 3
    ERROR 25909.545 ns [errors] FULL idled lane 8 at x4: no word after the link came up again
    ERROR 27960.981 ns [errors] FULL lane 0 with a rate change: sts_link_up high in cycle 3 after a retrain commit, want low from cycle 3
    ERROR 36288.731 ns [errors] FULL lane 0 with a map change: sts_link_up high in cycle 3 after a retrain commit, want low from cycle 3
    BENCH FAIL (19 errors)

On the patched RTL every one of the twelve runs passes, 23.1 s together in
sign-off's bench check (19.6 s on a quieter machine), and ``errors`` takes
43 us of simulated time and 5.4 s. ``errors`` also passes with ``+seed=2`` to
``+seed=6``. A stand-in of the change without the width request gate fails
the request case (fall in cycle 3, want 4).

.. list-table::
   :header-rows: 1

   * - Case
     - Fall, release 1.3
     - Fall, release 1.4
     - Words taken with the link down, 1.4
   * - FULL lane 6
     - 4
     - 3
     - 2
   * - FULL lanes 0 and 15, ``bus_ready`` high
     - 4
     - 3
     - 1
   * - FULL idled lane 8 at x4
     - never
     - 3
     - 0
   * - FULL lane 1 and idled lane 9 at x4
     - 4
     - 3
     - 0
   * - FULL woken lane 8 in a wake for x16
     - never
     - 3
     - 1
   * - FULL lane 0 with a rate change
     - 127
     - 3
     - 2
   * - HALF lane 6
     - 4
     - 3
     - 3
   * - HALF lanes 0 and 15, ``bus_ready`` high
     - 4
     - 3
     - 3
   * - HALF idled lane 8 at x4
     - never
     - 3
     - 0
   * - HALF lane 1 and idled lane 9 at x4
     - 4
     - 3
     - 1
   * - HALF woken lane 8 in a wake for x16
     - never
     - 3
     - 1
   * - HALF lane 0 with a rate change
     - 105
     - 3
     - 6
   * - FULL lane 0 with a map change
     - 126
     - 3
     - 5
   * - FULL lane 2 with a request for x8 standing
     - 4
     - 4
     - 3
   * - FULL lane 2 with a ``pclk`` reset in its sleep
     - 4
     - 3
     - 2

Falls are in core clock cycles from cycle 0. The two commits in a running
retrain find the link down already (cycle 0), and in the ring reset case the
two early resets lost the commit and the two late ones did not, on both
releases.

Sign-off's gate-level check passed all twelve runs on the synthesized
netlist of the patched RTL and on the ECO's final netlist, each from three
random starts and from all ones (24 of 24 items, 14 minutes with four
threads). The ``errors`` run took 44 us of simulated time and 102 s a start
on the final netlist, and gave the same falls and word counts as the RTL in
every case.

Not covered
~~~~~~~~~~~

- A masked lane that a switch idles during its retrain waits 1,024 ticks,
  which is longer than the bench's budget allows, so no run makes it.
- The bench's link layer never sends a switch marker while ``sts_link_up``
  is low, as the rule requires, so the loss of such a marker is not shown.
- An overflow and a ``pclk`` reset are not aimed at the commit's cycle 1.
  The ``pclk`` reset comes in the sleep, and only the lane out of step is
  moved across the commit's restart.
- The commit taken after a core reset and the commits under a ring reset are
  checked without the model, as above, so their fall cycle is not checked.
- Cycle 0 is exact only in simulation. The checks give no margin for the
  synchronizer's extra cycle that the rule allows in silicon.

Coverage of the review findings
-------------------------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Covered by
   * - R1, woken lanes without a switch marker
     - ``upshift`` (8 ns skew on a woken lane), ``switch``, ``widths``
   * - R2, a stall loses one word and repeats the next
     - ``stall``
   * - R3, the lockstep flag overreads after an ordered-set gap
     - ``osgap``
   * - R4, a core or ``pclk`` reset alone loses width, rate and lane power
     - ``resets``, ``reset_phase``
   * - R5, a ring reset or a four-word map write remaps live traffic
     - ``map``, ``resets``
   * - R6 to R10
     - not bench checks: scan shift simulation, floorplan check, global
       route, insertion-delay script and sign-off timing
   * - R11, estimators never rise with a one-bit sample
     - ``estimates``
   * - R12, the acknowledge budget at narrow widths
     - the latency assertion in the RTL, active in every run; the bench
       checks byte order at x8, x4, x2 and x1

The second review of the plan added six cases.

.. list-table::
   :header-rows: 1

   * - Case
     - Covered by
   * - Lockstep flags alternating on the last word before a downshift
     - ``osgap`` (lanes 14 and 15 one word apart, both column parities)
   * - The core clock's phase seen by the link layer in HALF
     - the ``sts_core_edge`` checks in every run that enters HALF
   * - A bit error in an AM
     - ``errors``
   * - A grant that differs from the request
     - ``upshift``
   * - Seeds that follow the lane map
     - ``map``, ``resets``
   * - Estimators against the formula at k = 0, 4 and 8
     - ``estimates``

Limits
------

Utilization cannot be held at a word every core cycle, because x16 traffic
fills two core cycles in three in both rates, so the full-load check for the
estimator formula uses the queue depth. The error and idle counters are not
run to saturation. The scan ports are held at 0, and ``scan_clk`` does not
toggle.

Two cases go past the 8 ns of skew in the FIFO depth budget ("Furling-LWC
specification", section "Budgets"). In ``widths`` three lanes are 12 ns late
with ``bus_ready`` high and no woken lane to wait for, which needs 16 of the
46 budgeted words. In ``map`` lane 7 is 50 ns late while traffic is held to
single bus words, so no lane holds more than about 20 unread words.

The marker drops of ``stall`` come from AMs that the PHY puts in place of SKP
words on one lane, one per cycle. They are outside the spacing rule on
purpose. No run drops a record within three ``pclk`` cycles of a change of
``sts_link_up``, so the model's window there is written but not exercised.
The masks on the link state and on the core reset are each seen to matter
only through the long train across a core reset in ``stall``.

Surviving mutants
-----------------

Sign-off's mutant check on the frozen RTL (sign-off 3) caught 27 of 30 mutants
over all modules and 16 of 20 in control logic, and left seven survivors. Five
of them now have a directed test, each shown to fail on a copy of the RTL with
the mutation made by hand and on the check's own mutant netlist, while the
unchanged RTL passes.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - How it shows at the ports
   * - ``link_ctrl``, bit 2 of ``wake_ticks`` inverted
     - ``upshift``
     - The inverted bit also flips at every core cycle without a tick. A wake
       starts one cycle after a tick, so the counter reads 1,023 at the
       1,020th tick and the woken lanes return to P1 40 ns early (10,200 ns
       against 10,240 ns).
   * - ``deskew_fifo``, lane 2's marker compare with ``read_ptr + 2``
     - ``widths``
     - Lane 2 reads one word past the AM, and its record stays at the head.
       The next upshift misses its switch point, and the bus carries wrong
       bytes.
   * - ``deskew_ctrl``, ``read_empty`` term stuck at 1
     - ``map``
     - The drain counts 64 cycles without a read while the word waits for
       lane 7, applies the map early and loses that word.
   * - ``deskew_fifo``, the two clearing branches of ``switch_missed``
       (lanes 4 and 9)
     - ``upshift``
     - The late switch record stays parked at the head, so the lane reports
       no marker when it is woken again and the upshift to x16 never comes.

The check run again on the new bench caught 29 of 30 over all modules (96.7%,
bar 85%) and 19 of 20 in control logic (95%, bar 70%). Two more control
mutants were proved equivalent, as before. Coverage is unchanged at 99.2% of
lines (892 of 899) and 97.2% of branches (380 of 391), against a bar of 90%.
The twelve runs took about 15 s together (about 17 s in release 1.2). Two
survivors remain. No port test
is written for them, and each reason below rests on reasoning alone, not on a
proof.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port test reaches it
   * - ``link_ctrl``, bit 3 of ``logical_of_lane`` stuck at 1 (physical
       lane 6, after the compare with logical lane 10)
     - The seeds use the logical lane number modulo 8, so bit 3 reaches only
       the test for whether the PIPE settings are sent again. The value
       differs only while no logical lane names physical lane 6. The mutant
       then sends unchanged settings once more, or once less, about 16 core
       cycles after a map is applied. That can only delay a power change that
       follows within 15 core cycles, and none can, because the link is down
       then and the next power change waits for it to come up.
   * - ``deskew_fifo``, lane 7's ``head_switch`` stuck at 1 in
       ``release_take``
     - At a switch every lane of the old width holds a switch record at its
       head. An awake lane outside that width with any other record at its
       head is released in the same cycle by the idle-lane release, so the
       term never changes which records are released.

Mutants of the gated RTL
~~~~~~~~~~~~~~~~~~~~~~~~

The clock gating of release 1.1 adds about ten enable terms whose only effect
is on power. A mutant that holds such a term high changes no output, so the
check replaces it only when its proof finishes. The check was therefore run on
the gated RTL with its default seed and with seeds 1 and 2, and with seeds 1
and 2 on the RTL of release 1.0 for comparison. Coverage on the gated RTL is
99.2% of lines (925 of 932) and 97.3% of branches (397 of 408), with the two
branches that only shift reaches behind the record head and pending map gates
left out.

.. list-table::
   :header-rows: 1

   * - RTL
     - Seed
     - All modules (bar 85%)
     - Control (bar 70%)
     - Survivors
   * - gated
     - default
     - 29 of 30, 96.7%
     - 19 of 20, 95%
     - the two of release 1.0 listed above
   * - gated
     - 1
     - 24 of 30, 80%, under the bar
     - 15 of 20, 75%
     - 11
   * - release 1.0
     - 1
     - 24 of 30, 80%, under the bar
     - 15 of 20, 75%
     - 11, ten of them the same as on the gated RTL
   * - gated
     - 2
     - 24 of 30, 80%, under the bar
     - 15 of 20, 75%
     - 11
   * - release 1.0
     - 2
     - 24 of 30, 80%, under the bar
     - 14 of 20, 70%
     - 12, nine of them the same as on the gated RTL

The shortfall at seeds 1 and 2 comes with the bench and not with the gating,
since the RTL of release 1.0 gives the same figures. The mutants drawn on the gates and
their enables were caught or hung, among them the read register gate's enable
inverted, ``read_done`` stuck low and ``has_word`` without the skid term
(default seed), the record head load stuck low and the lane map gate's reset
term stuck (seed 1), and a record queue gate held open and the snapshot gate's
reset term inverted (seed 2). Three were not. Two hold a gate's test pin low,
which the check sets aside as a change of scan mode alone. The third (seed 2)
takes the reset term out of lane 9's ``pclk`` gate, a gate of release 1.0, so
that the lane keeps its counters through a ``pclk`` reset while it is asleep
in P1. The bench passes it. A new assertion in ``lane_front`` (the lane's registers
hold their reset values two cycles into a ``pclk`` reset) fires on it in the
``resets`` run.

Two more survivors now meet an assertion of ``make bench_assert``: a
threshold that loads in every cycle (seed 1) fires the check that the live
configuration changes only with a commit in the ``estimates``, ``ring`` and
``widths`` runs. The check that the skid is empty whenever the output register
is states the invariant under which the pop mutant (seed 1) changes nothing.
The survivors that remain, with the reason each leaves the ports unchanged or
is not reached:

.. list-table::
   :header-rows: 1

   * - Seed, mutant
     - Reason
   * - 1, core test mux select inverted at the ``scan_clk`` input; 2, ring
       test mux inverter input stuck at 0
     - They act only with ``test_mode`` high or ``scan_clk`` toggling, which
       no bench run does. The scan shift simulation of the layout netlist
       covers the test muxes.
   * - 1, first stage of the ``pclk`` copy of the core reset synchronizer
       stuck at 1
     - The release of ``pipe_ctrl``'s reset comes one ``pclk`` cycle early, a
       lost synchronizer stage that a zero-delay simulation cannot show.
   * - 1, lane 15's seed for logical lane 5 lost
     - No run maps physical lane 15 to logical lane 5 or 13.
   * - 1, lane 10's ``switch_missed`` clearing term inverted
     - As for lanes 4 and 9 above, only a lane that sees its switch marker
       late at an upshift reaches it, and no run makes lane 10 late.
   * - 1, one term of the wake set stuck low
     - Not traced. The same mutant survives on the RTL of release 1.0.
   * - 1, lane 7's record pointer not moved at a flush
     - While deskew hunts, the lane takes its queued records in every cycle,
       so it reaches its newest record before the common marker is found.
   * - 1, threshold loaded in every cycle
     - Caught by the configuration assertion of ``make bench_assert``, not by
       the bench alone: the threshold only follows the commit buffer, which
       holds the committed value.
   * - 1, ``~output_valid`` stuck at 0 in the skid's pop under a stall
     - The output register is never empty while the skid holds a word, as the
       new assertion checks.
   * - 1, a width select stuck high in one assembly byte's beat
     - The extra write comes in an earlier beat than the byte's own at every
       width, which then overwrites it.
   * - 1, the commit buffer loaded in every cycle but the commit's
     - Shadow writes are refused while a commit is busy, so the buffer still
       holds the committed value while the request is high.
   * - 1, a width request started while a retrain is pending
     - No run has the policy ask for a width while a retrain waits.
   * - 2, ``~marker_pass`` inverted in the misalignment flag; 2, lane 13's
       ``release_down`` without ``~running``
     - Not traced.
   * - 2, the reset value of ``pipe_cfg_toggle`` inverted
     - ``pipe_ctrl`` takes settings at reset that equal its own reset values.
   * - 2, ``toggle_seen`` stuck at 1
     - ``pipe_ctrl`` takes the settings in every cycle while the synchronized
       toggle is low, which gives the same outputs in a zero-delay simulation.
       The fault is in the crossing, which the bench cannot see.
   * - 2, one bit of the lane match stuck at 1 (physical lane 15, logical
       lane 13)
     - Logical lane 13 is active only at x16, where lane 15 is active anyway
       under every map that the bench uses.
   * - 2, bit 3 of ``holdoff_ticks`` inverted
     - Not traced. The hold-off after a switch changes length.
   * - 2, ``~change_pending`` inverted in the retrain restart
     - Not traced.
   * - 2, the reset of ``util_high`` inverted, which holds it low
     - No run moves the width up by utilization alone.
   * - 2, the frame header flag stuck at 1 for the frame address
     - Not traced.

Mutants of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

The check was run on the RTL of release 1.2 at the three draws, first with
the bench of release 1.1 and then with the bench of release 1.2. None of the
three draws places a mutant in the MARKER_ERR logic. Nor do seeds 3 and 4,
which were run for that reason alone and catch 25 and 22 of 30 (83.3% and
73.3%, under the bar) with survivors not yet answered. The MARKER_ERR logic
was therefore also mutated by hand, one change at a time, and each copy run
through the bench.

.. list-table::
   :header-rows: 1

   * - Bench
     - Seed
     - All modules (bar 85%)
     - Control (bar 70%)
     - Survivors
   * - release 1.1
     - 1
     - 24 of 30, 80%, under the bar
     - 15 of 20, 75%
     - 11, as on release 1.1's RTL
   * - release 1.1
     - 2
     - 24 of 30, 80%, under the bar
     - 15 of 20, 75%
     - 11, as on release 1.1's RTL
   * - release 1.2
     - default
     - 29 of 30, 96.7%
     - 19 of 20, 95%
     - the two of release 1.0
   * - release 1.2
     - 1
     - 26 of 30, 86.7%
     - 15 of 20, 75%
     - 9
   * - release 1.2
     - 2
     - 26 of 30, 86.7%
     - 15 of 20, 75%
     - 9

Four survivors of seeds 1 and 2 are now caught by new tests, each in the run
named.

.. list-table::
   :header-rows: 1

   * - Seed, mutant
     - Run
     - How it shows at the ports
   * - 1, lane 15's seed for logical lane 5 lost
     - ``map``
     - With logical lanes 5 and 15 swapped, lane 15 descrambles with the
       wrong seed and the bus carries wrong bytes.
   * - 1, lane 10's ``switch_missed`` clearing term inverted
     - ``upshift``
     - Lane 10 is now 8 ns late as well, so it sees the switch marker after
       the switch, as lanes 4 and 9 do.
   * - 2, ``~marker_pass`` inverted in the misalignment flag
     - ``stall``
     - The flag never rises, so a lane that stands at an extra AM's record
       while the others read data no longer takes the link down.
   * - 2, the reset term taken out of lane 9's ``pclk`` gate
     - ``resets``
     - Lane 9 sleeps in P1 through the ``pclk`` reset and keeps its idle
       count, which the snapshot after the reset shows.

Coverage with the bench of release 1.2 is 99.3% of lines (934 of 941) and
97.3% of branches (400 of 411), with the same two exclusions. Every line and
branch of the MARKER_ERR logic is reached.

The mutations of the MARKER_ERR logic made by hand:

.. list-table::
   :header-rows: 1

   * - Change
     - Caught by
   * - drops counted with the link down (link state term removed)
     - ``stall``, AMs across a core reset
   * - drops counted in core reset (core reset term removed)
     - ``stall``, AMs across a core reset
   * - a clearing snapshot does not clear the bits
     - ``stall``, snapshot after the clear
   * - MARKER_ERR not refused while a snapshot is in flight
     - ``ring``, read behind the SNAPSHOT write
   * - MARKER_ERR reads the live bits instead of the snapshot copy
     - ``stall``, clearing snapshot
   * - the bits not reset by ``pclk_rst_n``
     - ``stall``, snapshot after the ``pclk`` reset
   * - the snapshot copies not reset by ``pclk_rst_n``
     - ``stall``, first read after the ``pclk`` reset
   * - ``record_drop`` without the lane's clock enable
     - not caught

The last change can only matter for a lane whose gate closes in the cycle in
which it pushes a record into a full queue, which no run arranges. The
survivors that remain, with the reason for each, are those listed above for
release 1.1 (at the default draw the two of release 1.0, and at seeds 1 and 2
the test muxes, the ``pclk`` copy of the core reset
synchronizer, one term of the wake set, lane 7's record pointer at a flush,
the threshold and commit buffer loads, the skid's pop, the width select, the
retrain term of the width request, the toggle and its reset value, the
hold-off bit, the retrain restart, ``util_high``'s reset, the frame header
flag, lane 13's ``release_down``), and lane 15's lane match for logical lane
13. Lane 15 is needed by deskew only while it is awake, and the controller
keeps it awake only while the map names it, so the stuck match changes
nothing while lane 15 is left out and is true anyway while it is in use at
x16.

Mutants of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 keeps the RTL of release 1.3 in ``rtl/``, so the draws are those
of release 1.3. The check was run at seeds 1 to 4, first with the bench of
release 1.3 and then with the bench of release 1.4 (run record "Mutants
3"). The bars are 26 of 30 over all modules (85%) and 14 of 20 in control
logic (70%). A hung run counts as caught.

.. list-table::
   :header-rows: 1

   * - Seed
     - All modules, bench of 1.3
     - All modules, bench of 1.4
     - Control, bench of 1.3
     - Control, bench of 1.4
   * - 1
     - 26 of 30, 86.7%
     - 27 of 30, 90%
     - 15 of 20, 75%
     - 15 of 20, 75%
   * - 2
     - 26 of 30, 86.7%
     - 27 of 30, 90%
     - 15 of 20, 75%
     - 18 of 20, 90%
   * - 3
     - 25 of 30, 83.3%, under the bar
     - 29 of 30, 96.7%
     - 16 of 20, 80%
     - 16 of 20, 80%
   * - 4
     - 22 of 30, 73.3%, under the bar
     - 26 of 30, 86.7%
     - 18 of 20, 90%
     - 19 of 20, 95%

Seeds 3 and 4 now reach both bars. Each survivor of the bench of release 1.3
is either caught by a new test, listed below with the run that catches it, or
kept with its reason in the second table. Each caught survivor also has a copy
of the RTL with the mutation made by hand in ``tests/cases/mutant_*.patch``,
whose first lines name the run that must catch it.
``scripts/bench_mutations.sh`` applies each patch to a copy of ``rtl/``, runs
those runs in the simulator with the RTL's assertions active, and fails
unless the unchanged RTL passes them and the bench itself prints ``BENCH
FAIL`` on every copy. A copy caught by an assertion alone does not count.

.. list-table::
   :header-rows: 1

   * - Seed, mutant
     - Run
     - How it shows at the ports
   * - 1, 23: the wake set's term of logical lane 1 on physical lane 4 stuck
       at 0
     - ``widths``
     - With logical lanes 1 and 4 swapped, the upshift from x1 to x2 raises
       its request with physical lane 4 still in P1.
   * - 2, 24: bit 3 of ``holdoff_ticks`` inverted
     - ``widths``
     - The inverted bit toggles in every cycle without a tick, so the hold-off
       after a switch lasts 16 or 24 ticks by the parity of the cycles between
       the switch and the first tick. Four switches to x8 are granted 40 to
       43 ns after their request, which moves each against the tick by whole
       ``pclk`` cycles, and each downshift committed right after must be
       requested within 16 ticks and the next one (190 ns). Release 1.3 gives
       161.3 to 170.7 ns.
   * - 2, 93: ``~change_pending`` inverted in ``retrain_restart``
     - ``errors``
     - A retrain commit with no other change does not restart deskew, and the
       link stays up until the sleeping lane misses a marker, about 60 ns
       after it entered P1. The link must be down 8 core cycles after a
       retrained lane enters P1, in FULL and in HALF. On release 1.3 it falls
       about 2 ns before.
   * - 2, 100: ``util_high`` held at its reset value; 3, 17: ``thr_util_high``
       held at its reset value
     - ``widths``
     - At x1 with THR_UTIL_HIGH at 8/256 and the queue depth at 0, the
       policy must widen to x16 on utilization alone.
   * - 2, 104 (control): ``toggle_seen`` stuck at 1
     - ``stall``
     - ``pipe_ctrl`` takes new settings before their toggle has crossed, so
       lane 12 enters P1 three ``pclk`` cycles sooner after the switch is
       taken, before the release of its switch record has crossed back. The
       AM aimed one cycle before P1 then finds the queue full and is dropped
       with the clock running, and MARKER_ERR reads 0x1000 while lane 12
       sleeps.
   * - 3, 4: lane 9's seed for logical lane 0 mod 8 lost
     - ``map``
     - With logical lanes 8 and 9 swapped, lane 9 descrambles with a wrong
       seed and the bus carries wrong bytes.
   * - 3, 6: bit 9 of lane 9's error count stuck at 0 into the snapshot
     - ``errors``
     - 700 status errors on lane 9 must read back as 700.
   * - 3, 12: the reset term taken out of lane 14's ``pclk`` gate
     - ``switch``
     - At x4, lanes 4 to 15 sleep in P1 through a ``pclk`` reset, and their
       ERR_COUNT and IDLE_COUNT must read 0 after it. Lane 14 keeps its idle
       count.
   * - 4, 3 and 90 (control): the overflow flag of lane 5 or lane 3 stuck
       at 0; 4, 29: lane 14's overflow report to the controller stuck at 0
     - ``errors``
     - Lanes 3, 5 and 14 lead the others by 4 ns while reads are withheld, so
       they reach 60 unread words first, and DESKEW_ERR must hold their three
       bits.
   * - 4, 18: ``policy_asks`` stuck at 1
     - ``widths``
     - With utilization and queue depth between their bounds, the policy asks
       for width_down. No request may come for 1 us.
   * - 4, 26: lane 7 left out of ``retrain_lanes`` as a retrain starts
     - ``errors``
     - Lane 7 is held in electrical idle for 600 ns after P0. ``sts_retrain``
       must stay high until it leaves, and falls at once with the mutant.

The survivors that remain, with the reason for each. "Equivalent" means that
the reasoning shows no input sequence allowed by "Furling-LWC interface" that
changes an output. It is an argument, not a proof.

.. list-table::
   :header-rows: 1

   * - Seed, mutant
     - Kind
     - Reason
   * - 1, 15: core test mux, ``test_mode`` inverted at its AND input; 2, 16:
       ring test mux, select inverter's input stuck at 0
     - not reached
     - Both act only with ``test_mode`` high or ``scan_clk`` high. No run
       toggles ``scan_clk``, which has no period in ``design.json``, and the
       sign-off configuration holds ``test_mode`` at 0 for the layout netlist,
       where a run in test mode would then fail. The scan shift simulation of
       the layout netlist covers the test muxes.
   * - 1, 16: first stage of the ``pclk`` copy of the core reset synchronizer
       stuck at 1
     - not reached
     - ``pipe_ctrl`` leaves reset one ``pclk`` cycle early. The interface
       gives no cycle for it, and a zero-delay simulation cannot show a lost
       synchronizer stage.
   * - 1, 30: lane 7's record pointer not moved at a flush; 3, 100 (control):
       the same for lane 15
     - not reached
     - While deskew hunts, the lane takes a queued record in every cycle, so
       it reaches its newest record within four cycles, before the other
       lanes can report a common marker.
   * - 1, 91 (control): ``thr_txq_low`` loaded in every cycle; 3, 91
       (control): ``thr_util_high`` loaded in every cycle but the commit's
     - assertion only
     - The threshold follows the commit buffer, which changes only at a
       commit, so the register differs only in the two core cycles between
       the buffer's load and the core's take. The configuration assertion of
       ``make bench_assert`` fires on both.
   * - 1, 92 (control): ``~output_valid`` stuck at 0 in the skid's pop under
       a stall
     - equivalent
     - A word goes to the skid only while the output register or the skid
       holds one, and the output register empties only when nothing arrives
       and the skid is empty. So the skid never holds a word while the output
       register is empty, and the term is always 0. The assertion that the
       skid is empty whenever the output register is checks this.
   * - 1, 96 (control): a width select stuck at 1 in one assembly byte's beat
     - equivalent
     - The extra write comes in an earlier beat than the byte's own at every
       width, which then overwrites it.
   * - 1, 101 (control): commit_start inverted as the commit buffer's load
     - assertion only
     - The buffer then takes the shadows one ring cycle after the commit, with
       RETRAIN already cleared. The core takes the commit within that ring
       cycle at both rates with the bench's clocks, so no retrain is lost,
       also with the retrain in HALF added to ``errors``. The commit buffer
       assertion of ``make bench_assert`` fires.
   * - 1, 104 (control): ``|retrain_pending`` stuck at 0 in ``target_start``
     - equivalent
     - ``target_go`` is high only in the cycle after a tick in which
       ``policy_ready`` held, which needs ``retrain_pending`` at 0, the
       sequencer idle and no commit taken. Then ``retrain_pending`` is still
       0 in the next cycle, so the term is always true where it is used.
   * - 2, 17: the reset value of ``pipe_cfg_toggle`` inverted
     - equivalent
     - ``pipe_ctrl`` takes the settings once more after a core reset, and they
       hold the reset values, which equal its own.
   * - 2, 19: one bit of the lane match stuck at 1 (physical lane 15,
       logical lane 13)
     - equivalent
     - Logical lane 13 is active only at x16. Lane 15 is needed by deskew only
       while it is awake, and the controller keeps it awake only while the map
       names it, so the stuck match changes nothing while lane 15 is left out
       and is true anyway while it is in use at x16.
   * - 2, 98 (control): lane 13's ``release_down`` without ``~running``
     - equivalent
     - On a running link an overflow takes the link down and the flush that
       follows empties the queue, so releasing the head a cycle earlier
       changes nothing. An idle lane already releases on overflow.
   * - 2, 102 (control): the frame header flag stuck at 1 for the frame
       address
     - equivalent
     - The frame registers are loaded again at the data word, but they are
       used only in the data word's own cycle, which always follows its
       header, and the next header loads them again. Only a frame with a gap
       between its two words, which the ring protocol does not allow, would
       show it.
   * - 3, 29: the hold of ``SEQ_DOWN`` written as ``SEQ_APPLY``
     - not reached
     - While the link is still up after an apply, the sequencer applies the
       same pending map and rate again and restarts once more. It differs only
       for a commit taken in those two or three core cycles.
   * - 3, 96 (control): ``|needed`` stuck at 1 in ``read_enable``
     - equivalent
     - Every width code, the invalid ones included, names at least logical
       lane 0, so ``needed`` is never empty.
   * - 3, 99 (control): lane 8's record gate open in every cycle; 4, 25: lane
       4's record gate closed during a ``pclk`` reset while the lane sleeps
     - equivalent
     - With the lane's clock stopped the write pointer and the held AM do not
       change, so an open gate writes the free entry again with the same word.
       In reset no AM is pushed, and the entries have no reset.
   * - 4, 8: the clock of slot 11's select gate inverted
     - not traced
     - The slot select registers of slot 11 load on the falling edge. Their
       select is decoded from a map and width that hold across every C2
       load, so the zero-delay bench sees the same words.
   * - 4, 20: bit 3 of the utilization shift select stuck at 0
     - not caught
     - At k = 3 the low byte of the update's operand is lost, a bias of under
       8 in 256 at the readable value. The readings at k = 3 added to
       ``estimates`` fall inside the model's range over the snapshot window.
   * - 4, 24: lane 0's ``unread`` flag held at 0
     - not caught
     - The flag feeds the misalignment flag and the drain's empty test. The
       damaged AM on lane 0 added to ``errors`` still takes the link down
       without a wrong word, through a path not traced.
   * - 4, 92 (control): the retrain time-out does not clear
       ``retrain_lanes``
     - equivalent
     - The sequencer returns to idle, where nothing reads ``retrain_lanes``,
       and the next retrain loads it afresh.

The hand mutation left open in release 1.2, ``record_drop`` without the
lane's clock enable (``tests/cases/marker_drop_ungated.patch``), is now
caught by ``stall``. At a downshift to x8, lane 12 holds its switch record at
the head until the switch is taken, and four AMs with the switch flag set
fill its queue behind it. Once the switch is taken the lane parks on the
first of them, one more AM fills the queue again, and the next is taken at
the edge at which lane 12 enters P1. That AM is discarded when the clock
restarts, so MARKER_ERR must read 0 while lane 12 sleeps, with the link up.
The mutant reports the drop at the first edge after the clock stops. The delay
from the switch marker to P1 is measured on a first downshift and the AMs are
aimed at it, with two more tries on a miss, and the run fails if no try takes
the AM at that edge. A ``pclk`` reset then clears the parked queue, since the
lane would otherwise rejoin at the parked record. Aimed one ``pclk`` cycle
earlier, the AM is dropped with the clock running and release 1.3 reports
it, and aimed one cycle later, the lane does not take it, so only the aimed
edge makes the case. The case also needs the release of the switch record to
reach the ``pclk`` side before the AM aimed one cycle before P1. On release
1.3 it arrives two cycles before P1. An RTL change that moves P1 or that
crossing by two cycles makes the run fail on a drop with the clock running,
as the ``toggle_seen`` mutant of seed 2 does.

Assertions
----------

The RTL carries immediate assertions, which the bench runs of ``make
bench_assert`` keep active. Sign-off's bench runs and its mutant check leave
them out.

.. list-table::
   :header-rows: 1

   * - Unit
     - Assertion
     - What it guards
   * - ``bus_out``
     - no push into a full skid
     - the skid bound of the pipeline hold
   * - ``bus_out``
     - a word leaves five cycles after its last beat is read while
       ``bus_ready`` stays high, and never otherwise
     - the acknowledge budget (R12)
   * - ``bus_out``
     - an arriving word that is not written to the skid goes straight into
       the output register
     - the skid write dropped by its gate
   * - ``deskew_fifo``
     - the read clock gate is enabled exactly in the cycles in which a read
       is taken on the lane (active, running, E high, no hold)
     - a read clock that opens without a read, or stays closed for one
   * - ``deskew_fifo``
     - when the read clock opens while a word waits at the macro output, the
       read register takes it in the same cycle, and the read register
       loads only with a waiting word and no hold
     - a word overwritten at the macro before the read register takes it
   * - ``lane_xbar``
     - at every C2 load each slot select equals the select decoded from the
       present map and width
     - the slot select gate
   * - ``lane_xbar``
     - while running, the width changes only with ``start`` or
       ``switch_taken``, and the map only with C1 and C2 empty and no read
       issued, after which deskew stops at the next edge
     - the conditions that the slot select gate relies on (Q6)
   * - ``bus_out``
     - the skid is empty whenever the output register is
     - the invariant under which the skid's pop under a stall needs no
       ``~output_valid`` term
   * - ``lane_front``
     - two ``pclk`` cycles into a ``pclk`` reset, the lane's counters, input
       valid, write valid and descrambler hold their reset values
     - a lane in P1 that misses its reset because its gate stays closed (R4)
   * - ``link_ctrl``
     - the live configuration changes only in the cycle after a commit is
       taken
     - a configuration register that follows the commit buffer
   * - ``reg_ring``
     - the commit buffer holds while the commit request is high
     - the qualified crossing of the commit buffer

Six of the new assertions were seen to fire on copies of the RTL. The
``lane_front`` and ``link_ctrl`` ones fired on the mutants named above, and
four fired with one enable changed: the read clock enable and the read
register enable without the hold (``stall``), the slot select enable without
``switch_taken`` (``widths``) and the skid write enable without
``output_valid`` (``stall``). The others were not seen to fire. No run changes
the width at a deskew start, so even the slot select enable without ``start``
passes every run. A map change while running needs a fault in the
controller's sequencer. Shadow writes are refused during a commit, so the
commit buffer mutant of seed 1 leaves the buffer steady.

Other checks
------------

The project's own checks (``make check_own``) cover what the testbench and
the sign-off command do not.

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
   * - ``xcheck``
     - a four-state simulation of the RTL from an unknown start, with each
       reset at its minimum length: no control output is unknown after reset
   * - ``bench_assert``
     - the twelve runs with the RTL's assertions active, among them the
       five-cycle acknowledge latency (R12), the skid bound and the clock
       gate assertions
   * - ``gate_duty``
     - each clock gate's enabled cycles on the ``workload`` run, with the
       whole run and the link-up share per class of gate, each class below
       its limit ("Furling-LWC specification", section "Measured enables")
   * - ``gate_enables``
     - every clock gate's enable in the synthesized netlist traced back to
       registers on the gate's own root, with no port in its cone (G1)
   * - ``scan_sim``
     - a shift through all 48 chains of the layout netlist with every scan
       flop's D input and every synchronizer first stage driven by the
       testbench (R6, and the two SHIFT exceptions)
   * - ``clock_report``
     - insertion delay and skew per domain, mode and corner on the routed
       layout (R9)
   * - ``slvt_share``
     - SLVT cells at most 35% of the layout netlist
   * - ``equivalence``
     - the last layout netlist proved equal to the RTL, with the scan enable
       and test mode held low
   * - ``equivalence_synth``
     - the synthesized netlist, without its scan outputs, proved equal to the
       RTL in the same way (not among ``check_own``)

Each has a ``_fails`` target that runs it on a bad input from
``tests/cases/`` and passes only when the check fails there.

The block is one flat level with no hardened partition, so sign-off's own
timing is already flat and no separate flat-timing script is needed.

Scan shift simulation
---------------------

The SHIFT constraints disable the clock-to-D checks of the scan flops
(``SDFH*``) and set hold to the D pins of the synchronizer first stages
(``DFFASRHQN*`` named ``*_sync.stage1*``) false. ``scan_sim`` stands in for
the timing of both. It runs on a copy of the routed netlist in which every
scan flop's D pin and the net behind every first stage's output are wired to
the testbench, and it shifts 600 cycles of a hashed pattern through all 48
chains at 100 MHz with ``test_mode`` and ``scan_en`` high. Every scan flop
takes a new random D value in every cycle of every run. The first stages are
held unknown (X) in two runs and take a new random value every cycle in the
other two, and the functional clocks are stopped in one run of each pair and
running in the other.

Once a chain is flushed, every ``scan_out`` bit must be known and equal to
the pattern delayed by the chain's length and inverted once per stage. The
testbench also prints how many D inputs and first stage outputs it drives and
fails unless both equal the netlist's counts, which are 15,015 scan flops and
237 first stages on the release 1.0.1 layout. The four runs take about 5 s
each and 21 s with the netlist written, in under 1 GB.

The netlist copy is rewired rather than forced, because forces or read-backs
on 15,000 cell pins made a run 30 to 100 times slower and took up to 10 GB.

.. list-table::
   :header-rows: 1

   * - Target
     - Case
     - Failure
   * - ``scan_sim_fails``
     - chain 7 stitched past its 101st flop
     - ``chain 7: listed 306 flops with 306 inversions, shifts as 305 stages
       with odd inversions``
   * - ``scan_sim_sync_fails``
     - the 51st flop of chain 20 takes its scan input from a first stage
     - ``chain 20: 276 of 276 scan_out bits unknown after the flush``
   * - ``scan_sim_capture_fails``
     - the 101st flop of chain 30 has its scan enable tied low and its D on
       its scan input's net
     - ``chain 30: 196 of 406 bits wrong, no delay carries the pattern``

The last case shifts intact when D is left to the netlist, so it shows that
driving D is what catches a flop that captures D in shift.


The bench in release 1.7
------------------------

Release 1.7 runs the bench and model of release 1.6 unchanged; both are locked.
The design file gives ``core_pll`` 0.625 ns, so nine runs run at 1.6 GHz and
program TICK_LEN 0x1000. ``estimates`` runs at 0.6667 ns by its own period, where
TICK_LEN keeps its reset value and the tick readings judge exactly 15 cycles in
FULL and the 8-7 pattern in HALF. ``widths`` stays at 0.64516 ns and ``upshift``
at 0.625 ns. The twelve runs take about 26 s together.

``stall`` fails at 0.625 ns. The bench's rule that a run must leave the marker
queues where the model can judge every AM is broken at six reads: the model
counts a possible queue-bound drop that it cannot confirm from the ports, while
each MARKER_ERR value read lies inside the range it gives. The run passes at
0.6667, 0.65, 0.64, 0.635, 0.62 and 0.60 ns and fails at 0.64516 and 0.63 ns,
so the failure follows where the run's stalls fall against the clocks. The run
stays at the grade's period as a listed miss. Sign-off's coverage and mutant
checks, and its gate-level runs of ``stall``, need every run to pass and cannot
judge release 1.7; release 1.6's configuration judges the same RTL, bench and
model at 1.5 GHz, with coverage 99.58% of lines and 97.61% of branches and the
mutant bars met at the default draw. The run record is "Bench 1.7".

The bench in release 1.8
------------------------

Release 1.8 keeps the twelve runs of release 1.7 as they were and adds five,
one for each of its RTL repairs. Sign-off takes twelve runs at most in the
design description, so the five stand as an extra bench of the sign-off
configuration. ``make bench_extra`` runs them in sign-off's bench check, and
``bench_assert`` runs all seventeen with the RTL assertions active.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``ring_frame``
     - A ring reset of 16 cycles, then the first frame moved over every edge
       from the last reset cycles to six edges after the release, alone and
       as five frames back to back, at two release phases. Every frame out is
       whole, a frame whose header comes before the third edge after the
       release is dropped whole, later frames are carried out in frame,
       accesses with their header at the third edge are carried out, and the
       shadows hold exactly the writes that were carried out.
   * - ``snapshot_sleep``
     - Errors at x16, a forced x4, two clearing snapshots and a wake. Every
       lane's ERR_COUNT and IDLE_COUNT equals what the ports saw since the
       last clear, so a sleeping lane reads 0 at the second clearing
       snapshot, and counts from 0 after the wake.
   * - ``snapshot_reset``
     - LINK_ERR, DESKEW_ERR, MARKER_ERR and ERR_COUNT set and captured, then
       reads at every ring cycle across core and ``pclk`` resets asserted at
       two ring edges and two phases. Each read returns the captured value
       or 0, and 0 from three ring cycles after the assertion until a
       snapshot after the release, which gives fresh values. The other
       domain's registers and a ring reset change nothing.
   * - ``retrain_mask``
     - A retrain of one active lane at x16 with the partner's AM on every lane
       in the last ``pclk`` cycle before the lane's P1 (lanes 5, 11, 0, 14 and
       9), and with an AM inside the electrical idle mask (lanes 1 and 3).
       The link stays down from cycle 3 until the AM after the restart that
       ends the wait, DESKEW_ERR stays clear and the bus keeps its bytes. A
       switch marker to x4 before lane 8's P1 keeps the table's case of a
       masked lane that a switch idles.
   * - ``wake_stale``
     - The switch marker to x8 taken by lane 15 at the edge that launches its
       P1, the retrain's time-out, then a forced x16 with lane 15 in
       electrical idle 230 to 270 ns after P0. Two downshifts with an AM taken
       as the clocks stop, woken out of electrical idle at once and after
       150 ns. The wider request rises only after each woken lane's first AM
       since the wake.

Each run fails on release 1.7's RTL, and ``retrain_mask`` and ``wake_stale``
each pass with their own repair alone. ``snapshot_reset`` also passes on
release 1.7's RTL, since its reset cleared the copies, which reads the same at
the ports. The check that fails there is the RTL assertion, in each domain,
that a snapshot copy changes only at a capture, also in reset.

``stall`` passes at 0.625 ns in the project's simulator and fails in sign-off's,
as in release 1.7, and stays a listed miss. The seventeen runs at 1.5 GHz, in a
copy of the configuration, stand in for coverage and mutants. The figures are
in "Bench 1.8".
