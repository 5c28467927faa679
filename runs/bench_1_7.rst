Bench 1.7
=========

The locked bench and model of release 1.6 run at release 1.7's grade. The
design description gives ``core_pll`` 0.625 ns, so sign-off appends
``+period_ns=0.625`` to every run, and the bench programs TICK_LEN 0x1000. The
``estimates`` run keeps 1.5 GHz by its own ``+period_ns=0.6667``, where
TICK_LEN stays at its reset value, so that the tick's 15 cycles in FULL and
its 8-7 pattern in HALF are still judged. ``widths`` keeps 1.55 GHz and
``upshift`` 1.6 GHz by their own periods, as in release 1.6. Commit 9f69f89.

.. code-block:: text

   signoff run -j 4 signoff/furling_lwc.toml --only design,bench,coverage,mutants --out build/mut17
   signoff run -j 4 signoff/furling_lwc_1_6.toml --only design,bench,coverage,mutants --out build/so16_mut

Results at the grade
--------------------

==============================  ==========================  ==============================
Check                           Release 1.7, 625 ps          Release 1.6's configuration,
                                                             666.67 ps, same RTL
==============================  ==========================  ==============================
design                          14 of 14 passed              14 of 14 passed
bench                           17 of 18: ``stall`` fails   18 of 18 passed
coverage                        cannot run: ``stall`` fails  99.58% lines, 97.61% branches
mutants                         cannot run: ``stall`` fails  29 of 30 (96.7%), control 19 of
                                with no mutant on            20 (95.0%), default draw
throughput at x16, FULL         127.20 bytes/ns (1.6 GHz)    127.14 bytes/ns (1.5 GHz)
all twelve runs                 25.6 s                       27.0 s
==============================  ==========================  ==============================

The two survivors of release 1.6's draw are those of "Mutants 4"
(``link_ctrl.v`` line 850, bit 3 of ``logical_of_lane`` stuck at 1, and lane
7's ``head_switch`` stuck at 1 in ``release_take``). The RTL, bench and model
are byte for byte the same in both columns.

The stall run
-------------

``test=stall`` ends with ``BENCH FAIL (6 errors)``. Each error is the bench's
own rule that a run must leave the marker queues where the model can judge
every AM: "the model cannot tell from the ports whether a record was
dropped", at the reads after the clear, after a ring reset, after a core
reset and after the extra AMs on lane 12. Every MARKER_ERR value read in the
run lies inside the range that the model gives (for example 0x0200 against
0x0200 to 0x0200 after the clear), and the run's words are all good (10,973
words, 0 bad). The model marks a drop "queue bound" when its count of records
that may still be queued reaches the queue's depth and its count of those that
surely are does not; the read side's position is known only to a window of a
few cycles, and at 625 ps the stall's AMs fall inside that window.

The same binary, run alone with ``+test=stall`` at other periods, in a loop
over the bench that sign-off built (``build/bench17/bench/obj/bench``):

=========  =========================
Period     Result
=========  =========================
0.6667 ns  BENCH PASS
0.65 ns    BENCH PASS
0.64516    BENCH FAIL (1 error)
0.64 ns    BENCH PASS
0.635 ns   BENCH PASS
0.63 ns    BENCH FAIL (6 errors)
0.625 ns   BENCH FAIL (6 errors)
0.62 ns    BENCH PASS
0.60 ns    BENCH PASS
=========  =========================

Pass and fail alternate with the period, so the failure follows where the
run's stalls fall against the clocks, not a frequency limit of the block. The
bench and model are locked, so the run stays as it is, at the grade's period,
and fails. It is listed in ``tb/pending`` (the locked list allows any row),
with coverage, mutants and the gate-level runs of ``stall``, which need every
run to pass. Release 1.7's sign-off is therefore open on those items, and
its coverage and mutant bars are shown only by release 1.6's configuration at
1.5 GHz on the same RTL, in the right-hand column.

Not run
-------

- No seeds of the mutant draw at 625 ps, since no draw can run there.
- The gate-level runs at 625 ps are judged in the sign-off runs of release 1.7
  ("Sign-off 13").
