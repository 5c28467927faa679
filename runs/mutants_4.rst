Mutants 4
=========

Sign-off's mutant check on release 1.6's RTL (7979a84, TICK_LEN with the
floor at 4.0) with the bench of release 1.6 (ce4614f), at the default draw
and at seeds 1 to 4, and sign-off's coverage check. Each ran on a ``git
archive`` copy of the commit in a folder of its own, one after another at four
threads::

   signoff run -j 4 signoff/furling_lwc.toml --only mutants --out build/s8_bench/final3/mut0
   signoff run -j 4 signoff/furling_lwc.toml --only mutants --seed N --out build/s8_bench/final3/mut_sN
   signoff run -j 4 signoff/furling_lwc.toml --only design,bench,coverage --out build/s8_bench/final3/cov

The bench's runs pass with no mutant in every draw. Two earlier rounds, with
the bench of e3838f1, which lacks the last two sections of ``estimates``, and
of 0009986, which lacks the last one (0x03C0 and 0x0100 in HALF at k = 4),
gave the same counts and the same survivors at every seed. Only the run that
caught a mutant first differed, and a few mutants moved between caught and
hung. The times are those of the last round, on a machine loaded by other
work.

Results
-------

The bars are 26 of 30 over all modules (85%) and 14 of 20 in control logic
(70%). A hung run counts as caught.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control
     - Proved equivalent or set aside
     - Survivors
     - Check
     - Time
   * - default
     - 29 of 30, 96.7%
     - 19 of 20, 95%
     - 1 and 2 equivalent
     - 2
     - PASS
     - 519 s
   * - 1
     - 27 of 30, 90%
     - 16 of 20, 80%
     - 1 set aside
     - 7
     - PASS
     - 567 s
   * - 2
     - 27 of 30, 90%
     - 18 of 20, 90%
     - 1 set aside
     - 5
     - PASS
     - 499 s
   * - 3
     - 29 of 30, 96.7%
     - 16 of 20, 80%
     - 1 equivalent and 1 set aside in control
     - 5
     - PASS
     - 516 s
   * - 4
     - 26 of 30, 86.7%
     - 19 of 20, 95%
     - none
     - 5
     - PASS
     - 477 s

Release 1.4's bench on release 1.3's RTL gave 27, 27, 29 and 26 of 30 over
all modules and 15, 18, 16 and 19 of 20 in control at seeds 1 to 4 ("Mutants
3"), and 29 and 19 at the default draw. Seed 1 now catches one more in
control, because its draw no longer holds release 1.4's mutant 101 (the
commit buffer's load inverted, kept as assertion only). The commit buffer's
line now also carries TICK_LEN, so the draw, which comes from each
expression's text, puts another mutant there, and the bench catches it.

Mutants in the new logic
------------------------

Five draws place only two mutants in the TICK_LEN logic of ``link_ctrl`` and
``reg_ring``, and three more in the timers that count the tick.

.. list-table::
   :header-rows: 1

   * - Draw, mutant
     - Verdict
   * - default, 23: bit 1 of ``~tick_len`` inverted in ``tick_save_carry``
     - proved equivalent by the check
   * - default, 108: ``tick_reached`` stuck at 1
     - caught by ``stall``
   * - default, 3: bit 2 of ``wake_ticks`` inverted
     - caught by ``upshift`` at 1.6 GHz
   * - 2, 24: bit 3 of ``holdoff_ticks`` inverted
     - caught by ``widths`` at 1.55 GHz
   * - 3, 93: bit 0 of ``wake_ticks`` stuck at 0 at its reset
     - caught by ``upshift`` at 1.6 GHz

``~tick_len`` stands twice in ``tick_save_carry``. Bit 1 inverted in the
term with the step changes nothing, since bit 1 of the step is always 0, and
a copy of the RTL with that change passes ``estimates``. Inverted in the
term with the accumulator, it moves the tick at any length whose
accumulator reaches bit 1, and a copy with that change fails ``estimates``
at 0x0EFF (``register 0x12 reads 28303, model gives 28274 28289 28304 ...``),
which no earlier length could show. The check's note does not say which term
it drew, and its proof fits the first.

Because the draws reach so little of the new logic, 13 copies of the RTL with
one change each in it were run through ``estimates`` in the simulator, with
the RTL's assertions active. Every copy fails in the bench itself, and the
unchanged RTL passes.

.. list-table::
   :header-rows: 1

   * - Change
     - First failure in ``estimates``
   * - no restart at a change of length
     - 18,129 ns, a reading at 0x03C0 against the model
   * - a restart at a commit of the same length
     - 709 ns, the first reading of the run
   * - a restart at every commit
     - 709 ns, the first reading of the run
   * - the restart keeps the accumulator
     - 18,129 ns, a reading at 0x03C0
   * - the restart gives a tick in its first cycle
     - 20,769 ns, the snapshot behind the commit of 0x0EFF
   * - no floor
     - 18,129 ns, a reading at 0x03C0
   * - the floor at 2.0
     - 18,129 ns, a reading at 0x03C0
   * - the live length reset to 0x0F01
     - 709 ns, the first reading of the run
   * - the TICK_LEN shadow reset to 0x0F01
     - 709 ns, the first reading of the run
   * - the live length not loaded at a commit
     - 15,625 ns, a reading at 16.0 in HALF
   * - bit 0 of the TICK_LEN shadow held at 0
     - 22,377 ns, a reading at 0x0EFF
   * - the steps of FULL and HALF swapped
     - 921 ns, a reading at 15.0
   * - bit 0 of the accumulator held at 0 after a tick
     - 23,677 ns, a reading at 0x0EFF

The copy whose restart gives a tick in its first cycle passed the bench of
e3838f1. That bench's next reading after a restart came at least 100 ns
later, when the extra sample had been overwritten. The SNAPSHOT frame right
behind the commit of 0x0EFF is now captured between the extra tick and the
first tick at the new length (``register 0x12 reads 26954, model gives ...
26942 26969``), and the unchanged RTL reads 26942, the last tick before the
restart. The copies of the live and shadow reset values fail at the first
reading, because the model now starts exactly at a core reset's release
("Tick 1"). The two copies of the floor also fail the last section in HALF at
k = 4 (``register 0x12 reads 30181, model gives ... 30177 30344``), where the
floor of release 1.6's first RTL, 2.0, would put ticks in consecutive HALF
cycles.

Survivors
---------

Every survivor is one that an earlier release's draw at the same seed left,
with the same change on the same line, and none is in the new logic. Each is kept for the
reason given in "Furling-LWC verification", sections "Surviving mutants" and
"Mutants of release 1.4". Some numbers moved by one with the new RTL. Seed 1's
103 was 104, and seed 3's 100 and 101 were 99 and 100.

.. list-table::
   :header-rows: 1

   * - Draw, mutant
     - Kind
     - Why no short test reaches it
   * - default, 22: bit 3 of ``logical_of_lane`` stuck at 1
     - not reached
     - Bit 3 reaches only the test for sending the PIPE settings again, once
       more or once less about 16 core cycles after a map is applied, when
       the link is down and no power change can follow.
   * - default, 105: lane 7's ``head_switch`` stuck at 1 in ``release_take``
     - equivalent
     - At a switch every lane of the old width holds a switch record at its
       head, and any other awake lane is released in the same cycle anyway.
   * - 1, 15: core test mux, ``test_mode`` inverted; 2, 16: ring test mux,
       select inverter's input stuck at 0
     - not reached
     - They act only in test mode, which no run enters. The scan shift
       simulation covers the test muxes.
   * - 1, 16: first stage of the ``pclk`` copy of the core reset
       synchronizer stuck at 1
     - not reached
     - One lost synchronizer stage, which a zero-delay simulation cannot
       show.
   * - 1, 30 and 3, 101: lane 7's and lane 15's record pointer not moved at
       a flush
     - not reached
     - While deskew hunts, the lane takes its queued records before a common
       marker is found.
   * - 1, 91 and 3, 91: ``thr_txq_low`` and ``thr_util_high`` loaded outside
       the commit's cycle
     - assertion only
     - The thresholds follow the commit buffer, which changes only at a
       commit. The configuration assertion of ``make bench_assert`` fires.
   * - 1, 92: ``~output_valid`` stuck at 0 in the skid's pop under a stall
     - equivalent
     - The skid never holds a word while the output register is empty, as
       an assertion checks.
   * - 1, 96: a width select stuck at 1 in one assembly byte's beat
     - equivalent
     - The extra write comes in an earlier beat and is overwritten.
   * - 1, 103: ``|retrain_pending`` stuck at 0 in ``target_start``
     - equivalent
     - The term is always true where it is used.
   * - 2, 17: the reset value of ``pipe_cfg_toggle`` inverted
     - equivalent
     - The settings taken once more after a core reset equal the reset
       values.
   * - 2, 19: the lane match of physical lane 15 and logical lane 13 stuck
       at 1
     - equivalent
     - It changes nothing while lane 15 is left out, and is true anyway
       while lane 15 is in use at x16.
   * - 2, 98: lane 13's ``release_down`` without ``~running``
     - equivalent
     - The flush after an overflow on a running link empties the queue.
   * - 2, 102: the frame header flag stuck at 1 for the frame address
     - equivalent
     - Only a frame with a gap between its words, which the ring protocol
       does not allow, would show it.
   * - 3, 29: the hold of ``SEQ_DOWN`` written as ``SEQ_APPLY``
     - not reached
     - It differs only for a commit taken in the two or three core cycles
       after an apply while the link is still up.
   * - 3, 96: ``|needed`` stuck at 1 in ``read_enable``
     - equivalent
     - Every width code names at least logical lane 0.
   * - 3, 100: lane 8's record gate open in every cycle; 4, 25: lane 4's
       record gate closed during a ``pclk`` reset while it sleeps
     - equivalent
     - With the lane's clock stopped the gate writes the same word again,
       and in reset no AM is pushed.
   * - 4, 8: the clock of slot 11's select gate inverted
     - not traced
     - The select is decoded from a map and width that hold across every
       load, so the zero-delay bench sees the same words.
   * - 4, 20: bit 3 of the utilization shift select stuck at 0
     - not caught
     - A bias of under 8 in 256 at k = 3, inside the model's range over the
       snapshot window.
   * - 4, 24: lane 0's ``unread`` flag held at 0
     - not caught
     - The damaged AM on lane 0 still takes the link down without a wrong
       word, through a path not traced.
   * - 4, 92: the retrain time-out does not clear ``retrain_lanes``
     - equivalent
     - Nothing reads ``retrain_lanes`` in idle, and the next retrain loads it.

Coverage
--------

Coverage with the bench of ce4614f is 99.58% of lines (949 of 953) and
97.61% of branches (408 of 418), against a bar of 90%, with both exclusions of
the sign-off configuration matching two points each, as with the benches of
e3838f1 and 0009986. No line or branch of the tick logic, TICK_LEN's shadow or its
commit is among those not reached::

   lines 99.58 % (at least 90), 949 of 953 covered; not rtl/deskew_ctrl.v:223, rtl/deskew_ctrl.v:224, rtl/link_ctrl.v:679, rtl/link_ctrl.v:680
   branches 97.608 % (at least 90), 408 of 418 covered; not rtl/bus_out.v:82 (cond_then), rtl/deskew_ctrl.v:207 (cond_else), rtl/deskew_ctrl.v:223 (case), rtl/lane_front.v:171 (cond_then) and 6 more

Release 1.5's figures were 99.6% and 97.6%. No entry was added to
``signoff/furling_lwc.toml``.

Not checked
-----------

- The draws place two mutants in the TICK_LEN logic, so the bars say little
  about it. The hand copies above stand in, and they were run through
  ``estimates`` alone.
- Whether mutant 23 of the default draw is the harmless term is inferred
  from the check's verdict, not read from the check.
- The survivors are kept on the reasons of earlier releases, which rest on
  argument and were not proved again on release 1.6's RTL.
