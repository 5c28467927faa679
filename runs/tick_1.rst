Tick 1
======

The bench and model of release 1.6 for the programmable tick ("Furling-LWC
interface", section "Tick"), commits ff59d03, e3838f1, 0009986 and ce4614f, run on release
1.6's RTL (7979a84, with the floor at 4.0) and on a copy of release 1.5's RTL
(7078413). Release 1.5's bench and model are those of 7078413. The bench
design is described in "Furling-LWC verification", section "The bench in
release 1.6".

The run's own period
--------------------

The sign-off command adds ``+period_ns`` of the design file's first clock
(0.6667) after a run's own plusargs, and so do ``scripts/bench_assert.sh``
and ``scripts/bench_mutations.sh``. A two-line test shows which one
``$value$plusargs`` returns::

   initial if ($value$plusargs("period_ns=%f", value)) $display("period_ns %0.4f", value);

Built with Verilator 5.046 (``--binary --timing``) and run as
``+period_ns=0.625 +period_ns=0.6667`` it prints ``period_ns 0.6250``, and
with ``+test=x +period_ns=0.64516 +period_ns=0.6667`` it prints ``period_ns
0.6452``. The simulator of ``tools/sim.mk`` prints ``period_ns 0.6250`` for
the first. Both return the first match, so a run's own period wins, and the
bench prints the period and setting it took at the start of every run::

   core_pll period 0.62500 ns, 1600 MHz, TICK_LEN 0x1000

Sign-off's bench check agrees (``the runs applied 0.625, 0.6452, 0.6667 ns``).

Runs
----

CPU seconds are those of sign-off's mutant check's reference runs on a
``git archive`` copy of 0009986 (``--only mutants``, four threads) on a quiet
machine, and for release 1.5's bench those of the same build on release 1.5's
RTL. Each run was made twice in the check and the two agree within 0.17 s.
The final bench, ce4614f, adds 2.0 us of simulated time to ``estimates``. It
was timed only while the machine was loaded (load average about 9), where
per-run figures varied by up to 1.4 s between repeats: sign-off's bench check
alone read 25.7 s (``rtl_simulation_s``), and the twelve runs one after
another took 24.9 s against 22.9 s for release 1.5's bench run straight
after.

.. list-table::
   :header-rows: 1

   * - Run
     - ``core_pll``
     - TICK_LEN
     - Release 1.6 bench, s
     - Release 1.5 bench, s
   * - ``workload``
     - 1.5 GHz
     - 0x0F00
     - 0.66
     - 0.66
   * - ``switch``
     - 1.5 GHz
     - 0x0F00
     - 0.90
     - 0.87
   * - ``resets``
     - 1.5 GHz
     - 0x0F00
     - 0.76
     - 0.71
   * - ``reset_phase``, seed 3
     - 1.5 GHz
     - 0x0F00
     - 1.35
     - 1.32
   * - ``stall``
     - 1.5 GHz
     - 0x0F00
     - 1.84
     - 1.75
   * - ``osgap``
     - 1.5 GHz
     - 0x0F00
     - 0.62
     - 0.63
   * - ``widths``
     - 1.55 GHz (0.64516 ns)
     - 0x0F80
     - 2.36
     - 1.81
   * - ``map``
     - 1.5 GHz
     - 0x0F00
     - 2.56
     - 2.46
   * - ``ring``
     - 1.5 GHz
     - 0x0F00
     - 0.87
     - 0.88
   * - ``upshift``
     - 1.6 GHz (0.625 ns)
     - 0x1000
     - 3.18
     - 1.94
   * - ``estimates``
     - 1.5 GHz
     - 0x0F00
     - 2.93
     - 1.67
   * - ``errors``
     - 1.5 GHz
     - 0x0F00
     - 5.83
     - 5.60
   * - All twelve
     -
     -
     - 23.9
     - 20.3

Every run passes on release 1.6's RTL. ``upshift`` now lasts 25.5 us of
simulated time (17.5 us before), ``widths`` 20.1 us (16.4 us) and
``estimates`` 26.3 us (15.2 us). The throughput at x16 in FULL is the
``workload`` figure at 1.5 GHz and a plain line of ``upshift`` at 1.6 GHz::

   FIGURE bytes_per_ns 127.14
   throughput at x16 in FULL at 1600 MHz: 127.20 bytes/ns

Both are above the 124.8 bytes/ns of the specification. The ``pclk`` side
limits both, so the faster core adds nothing. The line at 1.6 GHz is not a
``FIGURE``, because sign-off takes the minimum and maximum of a figure over
every run that prints it.

The seven 1.5 GHz runs whose code the change left alone (``workload``,
``switch``, ``reset_phase``, ``stall``, ``osgap``, ``map`` and ``errors``)
print the same lines on release 1.5's RTL with both benches, the new period
line aside. Their word counts, marker records and core cycles are identical,
so at 1.5 GHz the bench drives the block as release 1.5's did.

On release 1.5's RTL
--------------------

The bench of ce4614f was run on a copy of ``rtl/`` at 7078413 in
``build/s8_bench/rtl_1_5``, built as sign-off's bench check builds it
(Verilator, the long process compiled plainly). Seven runs pass and five
fail.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - First failures
   * - ``upshift``, 1.6 GHz
     - ``BENCH FAIL (41 errors)``
     - TICK_LEN reads 0, the woken lanes back in P1 after 9,600 ns, the tick
       spacing in FULL and in HALF
   * - ``widths``, 1.55 GHz
     - ``BENCH FAIL (17 errors)``
     - TICK_LEN reads 0, the tick spacing in FULL and in HALF
   * - ``estimates``
     - ``BENCH FAIL (40 errors)``
     - the tick at 16.0 in HALF, the shadow after the ring and core resets,
       the floor in FULL and in HALF, the restarts to 15.0 and to 0x0EFF
   * - ``ring``
     - ``BENCH FAIL (4 errors)``
     - TICK_LEN's reset value and read-back
   * - ``resets``
     - ``BENCH FAIL (3 errors)``
     - the TICK_LEN shadow after each reset

Lines of the two new runs::

   ERROR 277.130 ns [upshift] TICK_LEN after the commit: register 0x0e reads 0x0000, want 0x1000
   ERROR 16773.130 ns [upshift] lane 4 last entered P1 9562.2 ns after the wake, want about 1,024 ticks
   ERROR 16773.130 ns [upshift] lane 4 back in P1 9600.0 ns after it left P1, want 1,024 ticks
   ERROR 22317.130 ns [upshift] FULL ticks 345 core cycles apart, not a whole number of ticks of 16.0000 core_pll cycles
   ERROR 24169.130 ns [upshift] HALF ticks 172 core cycles apart, not a whole number of ticks of 16.0000 core_pll cycles
   ERROR 269.130 ns [widths] TICK_LEN after the commit: register 0x0e reads 0x0000, want 0x0f80
   ERROR 16773.130 ns [widths] FULL ticks 330 core cycles apart, not a whole number of ticks of 15.5000 core_pll cycles
   ERROR 18701.130 ns [widths] HALF ticks 158 core cycles apart, not a whole number of ticks of 15.5000 core_pll cycles

Release 1.5's tick at 1.6 GHz is 15 cycles of 0.625 ns, 9.375 ns, so its
1,024-tick wake ends after 9,600 ns where 10,240 ns is due. At 1.55 GHz the
hold-offs of ``widths`` (16 ticks of 9.68 ns) still fall inside their bounds,
and only the spacing shows the missing register. Apart from the read of
TICK_LEN, every failing line above is a timer or a tick.

The model at a core reset
-------------------------

The first runs on release 1.5's RTL found the model one unit low in three
readings of EST_TXQ at k = 4, taken after a core reset with the queue depth
counting core edges::

   ERROR 17145.130 ns [estimates] queue depth at k 4 after a core reset: register 0x12 reads 9525, model gives 8714 9524 10284 10997 11667 12296 12887 ...

The cause was in the model. It restarted all fifteen phases of the
accumulator at the first core edge after the bench released ``core_rst_n``,
so the phases that tick within two or three edges took a sample before the
block's synchronized release, which the block cannot take. At k = 0 a later
sample overwrites it, and at a constant queue depth it changes nothing, which
is why no earlier reading showed it. At k = 4 it leaves a bias that decays by
1/16 a tick. The model now starts every guess with the accumulator cleared at
its own delay after that edge and no tick before it, as "Tick" states for a
core reset. The same readings then match on both RTLs.

Changes by check
----------------

The diff of ``tb/`` and ``model/`` against 7078413, by check. Every bound
in ticks is at the frequency rounded to 10 MHz, so that it is the old
constant at 0.6667 ns.

.. list-table::
   :header-rows: 1

   * - Check
     - Change
     - Why
   * - Core clock (every run)
     - ``+period_ns`` read as before, with the rounded frequency and the
       setting computed from it
     - the setting follows the period
   * - Start of every run
     - at a period other than 1.5 GHz, TICK_LEN written, committed and read
       back once the link is up, and nothing written at 1.5 GHz
     - the tick at 10 ns at the run's period, with release 1.5's stimulus
       at 1.5 GHz
   * - ``reg_write`` and ``commit``
     - the TICK_LEN shadow is followed, and after a ring reset at another
       period the setting is written again before the next commit
     - a ring reset returns the shadow to 15.0, which a commit would load
   * - Commit monitor (new)
     - a COMMIT frame whose floored TICK_LEN differs from the live length
       restarts the model's tick in cycle 0
     - the restart rule
   * - Width request after a switch (every run)
     - under 150 ns became under 15 ticks
     - the hold-off is 16 ticks of the live length
   * - ``widths``, a request that waits only for the hold-off (two checks)
     - 16 x 10 ns + 30 ns became 17 ticks and 20 ns, 190 ns either way
     - as above
   * - ``upshift``, wake time-out (three checks)
     - the wait of 10,640 ns, the last P1 entry at 10,140 to 10,640 ns and
       the P1 return at 10,230 to 10,250 ns became 1,024 ticks + 400 ns,
       1,024 ticks - 100 to + 400 ns and 1,024 ticks within 10 ns
     - the 1,024-tick limit at 1.6 GHz
   * - ``errors`` and the retrain tests, P1 of a retrained lane (three
       checks)
     - 150 to 200 ns became 15 to 20 ticks
     - the 16-tick sleep
   * - ``errors``, wait for the retrain time-out
     - 10,840 ns became 1,024 ticks + 600 ns
     - the 1,024-tick limit
   * - ``estimates``, tick spacing (``tick_readings``)
     - "a multiple of 15" in FULL and "the 8-7 pattern" in HALF became
       \|d S - n L\| < S against the live length, and the message names L.
       A series can run on across calls and include a commit that changes no
       live setting.
     - the spacing at any length, which gives the two old checks at 15.0
   * - ``ring``, unlisted addresses
     - 0x0E replaced by 0x19, still seven addresses
     - 0x0E is TICK_LEN
   * - ``ring``, reset values and read-back
     - TICK_LEN added: its reset value, and the three patterns read back
       in full, and the setting written back before the commits
     - the new register
   * - ``resets``
     - TICK_LEN shadow 0x0F00 after a ring reset alone and after all three
       resets, kept through a core reset (additions)
     - the reset rows of "Tick"
   * - ``estimates``, last section (new)
     - 16.0 in HALF across a ring reset, the live length back at 15.0
       after a core reset read at k = 4 with 0x03C0 in the shadow, 0x03C0
       committed (4.0 after the floor), a commit of 0x0100 that must not
       move the tick, 15.0 again, 0x0EFF for about 200 ticks with a
       SNAPSHOT frame right behind its COMMIT frame, and in HALF 0x03C0 and
       0x0100 again, read at k = 4
     - the floor, the commit rules and the resets against the live length,
       every fraction bit, no tick in the restart's first cycles, and the
       floor in HALF, where a shorter length would lose queue-depth samples
       (tick review T1)
   * - ``upshift``, last sections (new)
     - 4 us at x16 with ``bus_ready`` high, at least 124.8 bytes/ns, and the
       tick in FULL and in HALF
     - the throughput and the tick at 1.6 GHz
   * - ``widths``, last section (new)
     - the tick in FULL and in HALF
     - the tick at 1.55 GHz
   * - ``estimate_model``
     - the accumulator in 1/256 cycles against the live length with the
       floor at 4.0, guesses for each value the length allows after a rate
       change, for each surviving guess and delay after a commit restart and
       for each delay after a core reset's release (was fifteen phases at
       15.0)
     - the tick rule, the restart and the core reset, whose start was not
       exact before (above)
   * - ``design.json``
     - ``widths`` at 0.64516 ns and ``upshift`` at 0.625 ns
     - a fractional length and a higher ``core_pll``

The runs at 1.5 GHz keep every earlier check. ``widths`` and ``upshift``
keep theirs at their new periods, because each bound that was in ns at a
10 ns tick is now in ticks.

Own checks
----------

On release 1.6's RTL with the final bench, each with
``CHECKS=build/s8_bench/checks`` and the simulator at two threads:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make bench_assert``
     - 12 of 12 runs pass with the RTL's assertions active, among them the
       new one that keeps the accumulator below the live length and the
       configuration assertion, which now covers the live length
   * - ``make bench_mutations``
     - the named runs pass on the unchanged RTL and all 15 copies are caught
       (``15 mutations, 0 failures``)
   * - ``make gate_duty``
     - ``GATE DUTY PASS``, every class as before (lane maps 0.0% with the
       link up)
   * - ``make bench_assert_fails``, ``bench_mutations_fails``,
       ``gate_duty_fails``
     - each fails on its case as it should (the sixth read stage, the
       comment-only change, the read clock gate)

The mutation copies name ``+test=widths``, which ``scripts/bench_mutations.sh``
runs at 0.6667 ns. The five copies that name it were also run at 0.64516 ns,
as ``design.json`` now runs it, and all five are caught there too
(``mutant_wake_lane4_logical1`` by the watchdog after its first error).

Not checked
-----------

- The gate-level runs of the new bench (sign-off's gatesim) were not made,
  since no netlist of release 1.6's RTL was built for this record.
- The first tick after a restart is checked only against the other restarts
  (the same delay from cycle 0 each time, 2 core edges on this RTL), because
  the delay from a tick to the sample that EST_TXQ shows is not stated. The
  snapshot behind the commit of 0x0EFF shows that no tick comes in the
  restart's first cycles. That the tick cycle 0 would have given is dropped
  shows only when the old tick was due in cycle 1, which is not aimed.
- No run commits a change of length together with a rate change, and no
  tick series runs across a rate change, where "Tick" allows up to four
  ``core_pll`` cycles of difference.
- Fraction bits 5:0 of TICK_LEN are set only at 0x0EFF, for about 200
  ticks in FULL at 1.5 GHz. A length whose accumulator can take more than 64
  values (a fraction that is not a multiple of 1/4 near 15.0, such as 0x0EFF
  or 0x0C4D) is followed exactly after a restart, but after a rate change the
  model then judges no reading and only the spacing rule does. No run makes
  such a rate change.
- The 4-tick electrical idle mask after P0 is not measured, as in release
  1.5.
