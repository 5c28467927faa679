Protocol models
===============

The width change and the lockstep read are the ordering rules of the block,
so both are model-checked in Murphi with Rumur. Two models are kept in
``murphi/``. The width-change model follows the messages between the link
partner, the lane front ends, the read side and the controller, with resets.
The read-pipeline model follows the deskew read cycle by cycle. Each model is
kept at the smallest size at which its requests collide. ``make model`` runs
both through ``murphi/run_models.sh``, outside CI, with the verifier compiled
at ``-O2 -mcx16`` and two threads.

Width-change model
------------------

``width_change.m`` has two lanes and two widths. FULL uses lanes 0 and 1 and
HALF uses lane 0, so lane 1 plays every lane that a downshift drops and an
upshift wakes. The partner sends a marker and then one bus word (one word per
lane at FULL, two words on lane 0 at HALF). Every marker carries a sequence
number modulo 4 and the transmitter's width. A switch marker is sent on every
lane of the wider width, and the link layer may grant the requested width or
keep the one in use. Each lane has a one-item wire and a two-item FIFO, so two
markers can be in flight on a lane and the lanes can be skewed by an item.

The controller asks for HALF at once. For FULL it wakes lane 1 (P0), waits for
electrical-idle exit and a marker, then raises the request, and it may time
out and put the lane back into P1. The read side deskews on a common marker,
reads bus words in lockstep, takes switch markers, and drops records on a lane
outside its width. One core reset, one pclk reset and one bit error that turns
a marker into a data word may each occur at any point of a run. A pclk reset
is released only after the core domain has seen it, as its minimum length
guarantees.

A message that the read side does not expect is an error. The checks are:

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
     - Meaning
   * - stream order
     - assertion
     - every bus word read is the next one sent, with its beats in order
   * - lanes read match the width sent
     - assertion
     - the read side reads exactly the lanes that carry the stream
   * - lane 1 read only while awake
     - invariant
     - no lane is read while it is in P1
   * - lanes aligned at every marker
     - assertion
     - the active lanes reach their markers together
   * - link taken down without a bit error
     - assertion
     - the link goes down only for a reset or a bit error
   * - link comes up
     - liveness
     - from every state the link can come up again
   * - deadlock
     - verifier
     - some rule can always fire

Loss is allowed only where the specification states it. A reset flushes the
FIFOs and the read restarts at the first bus word after the deskew marker, so
order is checked from that word on.

Read-pipeline model
-------------------

``read_pipeline.m`` runs one rule per core cycle. Its tables are the lane
FIFO contents, the write pointer of each lane as seen after crossing, the
marker record queue (two records per lane), the read pointer, the per-lane
flags, the enable register and its previous value, and the hold from the bus.
In each cycle every lane may take one word or one marker from its wire, the
transmitter may send a data row, a marker or a switch marker, and the hold may
freeze the read control and the banks while the writers go on. Ordered sets
are gaps in the writes, so every gap pattern up to one word per core cycle is
covered.

The flag rule is chosen by ``SELECTED_FLAGS``:

* false, the flag of the plan: each lane registers unread > E + F.
* true, the corrected rule: each lane registers unread > 0, > 1 and > 2, and
  the AND takes the flag selected by E plus the previous cycle's E.

Reads at the old width stop at the first switch record on each lane. The
switch point is taken when every lane of the old width has read up to its
record, no enable is in flight and every lane of the new width has the record
at its head. A woken lane loads its read pointer from the record there.

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
     - Meaning
   * - read beyond the writer
     - assertion
     - no read is issued at the write pointer
   * - read past the switch point
     - assertion
     - the old width never reads a word of the new width
   * - stale word
     - assertion
     - the entry read has been written and not read before
   * - stream order
     - assertion
     - the words read are the stream in order, lane 0 first
   * - lockstep read starved
     - invariant
     - with words on every active lane a read issues within two unheld cycles
   * - switch point taken
     - invariant
     - once the last word before a switch is read, the switch follows within
       two unheld cycles

The last two are the deadlock checks. They bound the response instead of
using a liveness property, because the liveness pass over this state space
did not finish in five minutes.

Sizes
-----

Two lanes are the smallest number at which the lockstep AND has lanes that
disagree, and at which one lane drops out of the width while another stays.
The flags only tell unread counts of 0, 1, 2 and more apart, so a FIFO depth
of 4 with pointers modulo 8 reaches every flag state, with and without
wraparound. A larger depth adds states in which every flag is high and
nothing new happens. The read-pipeline wire holds one word per lane, so a lane
can arrive up to one word ahead of the other, at any time. Sequence numbers
modulo 4 leave a window of two for the older-or-newer comparison at deskew.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Time
   * - width_change
     - pass
     - 302,020
     - 2 s
   * - width_change, requested width taken
     - fails: lanes read match the width sent
     - under 7,000
     - under 1 s
   * - width_change, no realignment
     - fails: lanes aligned at every marker
     - under 2,500
     - under 1 s
   * - read_pipeline, corrected flags
     - pass
     - 4,616,512
     - 107 s
   * - read_pipeline, flag of the plan
     - fails: lockstep read starved
     - under 600
     - under 1 s

A failing run stops at its first error, and with two threads the count at
that point varies from run to run. The script fails unless the corrected models pass and each old rule fails
with its named property, so a check that stops failing on a bad input is
seen.

Counterexamples
---------------

**Flag of the plan.** Both lanes are empty with no read in flight.

#. The transmitter sends one word on each lane.
#. Lane 1 writes its word. Its unread count is 1.
#. Lane 0 writes its word. Lane 1 registers its flag (1 > 0 + 0).
#. Lane 0 registers its flag. Lane 1 clears its flag (1 > 0 + 1 is false).
   The AND is low.
#. Lane 0 clears and lane 1 sets. The AND is low again.

The flags alternate in opposite phase and no read issues. If these are the
last words before a switch or a quiesce, the read never reaches the switch
point and the link stops. With the corrected rule the AND selects the
unread > 0 flags, since no enable is in flight, and the read issues two cycles
after the later word.

**Requested width.** The controller asks for HALF and the link layer keeps
FULL. A read side that takes the width from the request reads lane 0 alone
while the partner still stripes over both lanes, and the next bus word is
half another lane's.

**No realignment.** A bit error turns the marker on lane 1 into a data word.
At the marker lane 0 is at its record and lane 1 holds an extra word, so lane
1 stays one word behind for good, because the read pointer is loaded only at
deskew and at a switch.

Earlier versions of the width-change model failed on the cases below. Each
led to one of the decisions in the next section.

* A pclk reset drops the switch marker to HALF on lane 0. Deskew then starts
  at HALF, the request never falls and lane 1's switch marker fills its FIFO.
* A core reset follows a grant of FULL. The link layer sends the switch marker
  after the request has fallen, the read side deskews at HALF and the
  controller puts lane 1 to sleep with the marker in its FIFO, so the link
  never comes up.
* After a bit error, a woken lane holds a marker two sequence numbers older
  than lane 0, and deskew has no rule for it.
* Deskew starts at FULL during a wake, and the wake time-out then puts an
  active lane into P1.

Decisions for the specification
-------------------------------

* Every alignment marker carries the transmitter's width in F bits 3:1, and
  deskew takes the width from the marker it starts at.
* The read side takes the new width from the switch marker, never from the
  request.
* A switch marker is taken whether or not a request stands, and it ends any
  request or wake in progress.
* Taking the link down ends a standing width request and a wake in progress.
* The link layer sends a switch marker only while ``sts_width_req_valid`` is
  high.
* A lane outside the width is put into P1 only while no switch marker to a
  wider width waits in its record queue.
* A lane outside the width drops its marker records, except a switch marker
  to a wider width.
* While the link is down each lane keeps only its newest marker record and
  discards the words before it.
* At deskew a lane whose marker is older than another active lane's advances
  to its next marker, with sequence numbers compared modulo 256 over a window
  of 128.
* At every marker, if an active lane is not at its record when the others
  are, the link is taken down and deskew restarts at the next common marker,
  and the bytes from the error to that marker are lost.
* Each lane registers unread > 0, > 1 and > 2, and the lockstep AND uses the
  flag selected by the enable register plus its previous value.
* The old width reads up to the first switch record of each lane, and that
  address is used as soon as the record is written.
* A marker record is visible to the core domain no later than the write
  pointer that passes it.
* The switch point is taken only with the enable register and its previous
  value low, and it clears the flags.
* The hold freezes the flags, the enable register, its previous value and the
  read pointers along with the banks.
* A pclk reset takes the read side down before its cleared write pointer can
  be seen across the crossing. The model does not check this, since it folds
  the crossing into arrival times.

Directed tests
--------------

Each counterexample is a directed case of the top-level testbench:

.. list-table::
   :header-rows: 1

   * - Run
     - Case
   * - osgap
     - two lanes' last words before a switch arrive one core cycle apart,
       at each phase of the enable, and the same before a quiesce
   * - widths
     - the link layer grants the width in use, and a width other than the
       request
   * - errors
     - a bit error in an alignment marker on one lane, at FULL and at HALF
   * - resets
     - a pclk reset while the switch marker is on the PIPE
   * - reset_phase
     - a core reset between a grant and its switch marker
   * - upshift
     - a wake that times out, and a switch marker that reaches a woken lane
       before lane 0 reads it
   * - switch
     - deskew during a wake, and a switch marker with no standing request

What the models leave out
-------------------------

The read-pipeline model stops at the SRAM output, so the crossbar, the
assembly and output stages and the skid are not in it. The Gray-pointer
crossing is folded into the arrival time of each word. The hold is arbitrary,
so the bus_ready contract limits are not used. Reading starts aligned, without
a deskew. FIFO overflow at 60 words is not modelled, because the writers wait
when the FIFO is full. Lane skew is at most one word. A wire of two words
reached more than nine million states and did not finish in five minutes.

The width-change model has two widths and two lanes, one of each reset and
one bit error per run, and only alignment markers among the ordered sets. SKP
errors are not modelled. The policy, the 16-tick hold-off, the 1,024-tick wake
timer, rate and lane-map changes with their quiesce, retraining, the ring and
the estimators are left out, and requests and time-outs occur at any point.
