Retrain 1
=========

The design review of release 1.2 saw ``sts_link_up`` stay high for about 119 ns
after a commit with a non-zero RETRAIN mask while the masked lane was already in
P1. This record traces that on release 1.3's RTL, model and bench, with a directed
test added to a scratch copy of the bench (``+test=retrain_trace``). The test
brings the link up, sets the state named in the table, writes RETRAIN and commits,
and counts core clock cycles from ``commit_take`` in ``u_link_ctrl`` (the cycle in
which the synchronized commit request is taken) to the first cycle with
``sts_link_up`` low. The sequencer state (``u_link_ctrl.seq_state``), the width
state and the lane power are read in the ``commit_take`` cycle.

Cause
-----

A retrain commit reaches the link only through the sequencer. The commit loads
``retrain_pending`` at the end of the ``commit_take`` cycle, and the sequencer in
``SEQ_IDLE`` starts a retrain of ``retrain_pending & awake_lanes``. That start
(``retrain_restart``) is the only term that a retrain commit adds to ``restart``,
and ``restart`` is what takes deskew, and so ``link_up`` and ``sts_link_up``, down.
Three things follow:

1. If no masked lane is awake, the sequencer clears ``retrain_pending`` in the
   next cycle and does nothing else. A lane idled by a downshift is in P1 and not
   awake. The link stays up, ``sts_retrain`` never rises and RETRAIN reads 0, as
   if the commit had not carried a mask.
2. A commit during an upshift's lane wake aborts the wake (``abort_wake``), which
   takes the woken lanes out of ``awake_lanes`` at the same edge that loads
   ``retrain_pending``. A mask of woken lanes alone is then dropped as in 1, and
   the policy starts the wake again a few cycles later.
3. In any state other than ``SEQ_IDLE`` the mask waits. If the commit also
   changes the rate or the lane map, the sequencer first runs the quiesce
   (``SEQ_DRAIN`` to ``SEQ_UP``), and the link goes down only at ``SEQ_APPLY``,
   after every FIFO and the read pipeline have been empty for 64 cycles. Once the
   link is up again, the mask is retrained if any masked lane is awake and is
   dropped otherwise.

The 119 ns of the review is case 3 with a lane in P1: a commit that carried a
RETRAIN mask of an idled lane together with a rate or lane-map change. The link
then fell at the quiesce, not at the retrain, after a drain whose length depends
on the traffic and the skew in flight. The bench gave 80.7 ns and 141.3 ns for the
two rate directions. No run gave 119 ns exactly, and the review recorded no
command, so the match is by kind and range. The same wait holds when the masked
lane is awake (case ``rate``). With every masked lane in P1 and no change in the
commit, the link never goes down (cases ``idled`` and ``upwake``).

Cases
-----

Each case is one run of the scratch bench on release 1.3's RTL with
``model/furling_lwc_model.sv``, started as::

    $SIM_RTL <design.json files> models/*.v model/furling_lwc_model.sv \
        furling_lwc_tb_trace.sv --top furling_lwc_tb +test=retrain_trace \
        +period_ns=0.6667 +case=CASE [+x4] [+half]

``SIM_RTL`` is the simulator command that ``tools/sim.mk`` sets. ``+x4`` forces x4
first, which puts lanes 4 to 15 into P1, and ``+half`` changes the rate to HALF
first. The figure is the number of core clock cycles from ``commit_take`` to the
first cycle with ``sts_link_up`` low. A link that is still up after 3,000
cycles is given as "stays up". In every one of these runs it stayed up for as long
as the run continued (2 us).

.. list-table::
   :header-rows: 1

   * - Case
     - Mask, lane state
     - ``seq_state``, width state
     - ``sts_link_up`` high for
   * - ``normal``
     - lane 5, active in P0
     - IDLE, idle
     - 4 cycles (2.7 ns)
   * - ``normal +half``
     - lane 5, active in P0
     - IDLE, idle
     - 4 cycles (5.3 ns)
   * - ``sleep``
     - lane 5 again, in P1 from the first retrain
     - RETRAIN_SLEEP, idle
     - link already down
   * - ``wake``
     - lane 5 again, in P0 and in electrical idle
     - RETRAIN_WAKE, idle
     - link already down
   * - ``idled +x4``
     - lane 8, idled by the downshift (P1)
     - IDLE, idle
     - stays up
   * - ``idled +x4 +half``
     - lane 8, idled by the downshift (P1)
     - IDLE, idle
     - stays up
   * - ``idled_act +x4``
     - lanes 8 (P1) and 1 (active)
     - IDLE, idle
     - 4 cycles (2.7 ns)
   * - ``idled_rate +x4``
     - lane 8 (P1), with FULL to HALF
     - IDLE, idle
     - 121 cycles (80.7 ns), down at the quiesce
   * - ``idled_rate +x4 +half``
     - lane 8 (P1), with HALF to FULL
     - IDLE, idle
     - 105 cycles (141.3 ns), down at the quiesce
   * - ``rate``
     - lane 0 (active), with FULL to HALF
     - IDLE, idle
     - 121 cycles (80.7 ns), down at the quiesce
   * - ``rate +x4``
     - lane 0 (active), with FULL to HALF
     - IDLE, idle
     - 121 cycles (80.7 ns), down at the quiesce
   * - ``upwake +x4``
     - lane 8, being woken for x16 (P0)
     - IDLE, WAKE
     - stays up
   * - ``upwake_act +x4``
     - lane 1 (active) while lanes 4 to 15 are woken
     - IDLE, WAKE
     - 4 cycles (2.7 ns)
   * - ``request``
     - lane 8, active, a request for x4 standing
     - IDLE, REQUEST
     - 4 cycles (2.7 ns)

The cycle counts of the quiesce cases mix FULL and HALF cycles, because the rate
changes inside them. Where the link falls at a retrain, it is low in the fourth
cycle after ``commit_take``: ``retrain_pending`` loads at the end of the
``commit_take`` cycle, ``restart`` at the end of the next, deskew stops at the end
of the one after, and ``sts_link_up`` registers ``link_up``. In those cases the bus
still offered words that had been read before the restart in up to 3 cycles with
``sts_link_up`` already low.

``runs/retrain_1_wave.txt`` holds the trace lines of cases ``normal``, ``idled``,
``upwake`` and ``idled_rate`` from the ``commit_take`` cycle on. In ``idled``,
``retrain_pending`` holds 0x0100 for one cycle and is cleared, with ``restart``,
``sts_retrain`` and the deskew state unchanged.

With the release 1.4 patch
--------------------------

The same cases were run on the RTL of ``eco/release_1_4/rtl.patch`` with the
model of ``eco/release_1_4/model.patch``, whose retrain check follows every
commit (scratch bench ``furling_lwc_tb_model.sv``, the cases above with that
check added). The figure is the first cycle after ``commit_take`` with
``sts_link_up`` low, and "up" means that it did not fall.

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.3
     - Release 1.4
   * - ``normal``, FULL and HALF
     - 4
     - 3
   * - ``idled +x4``, FULL and HALF
     - up
     - 3
   * - ``idled_act +x4``
     - 4
     - 3
   * - ``idled_rate +x4``, FULL to HALF and HALF to FULL
     - 121 and 105
     - 3 and 3
   * - ``rate``, ``rate +x4``
     - 121
     - 3
   * - ``upwake +x4``
     - up
     - 3
   * - ``upwake_act +x4``
     - 4
     - 3
   * - ``sleep``, ``wake``
     - down already
     - down already
   * - ``request`` (lane 8 awake, a request for x4 standing)
     - 4
     - 4, as release 1.3
   * - ``request_race +x8`` (lane 12 in P1, a request for x4 standing, the
       switch marker sent 12.6 ns before ``commit_take``), FULL and HALF
     - up, switch taken
     - up, switch taken

The model's check failed on release 1.3's RTL in every case without a
standing request, and passed on release 1.4's RTL in all of them. The last two
rows are the rule's exception for a standing width request. Without it, the
patch first planned (the commit's term not gated by the width state) lost that
switch marker and left the request standing with lanes 8 to 15 awake, which
the design review found (T4). The bench's twelve runs pass on release 1.4's
RTL with the patched model.

Not covered
-----------

The scratch benches are not part of the repository. The fix's own test, in the
release 1.4 patches, replaces them. A commit in the first cycles after a reset and a
commit while the link is down for a deskew error were not run here.
