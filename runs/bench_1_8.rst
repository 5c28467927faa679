Bench 1.8
=========

Release 1.8 adds five runs to the bench for its repairs (``ring_frame``,
``snapshot_sleep``, ``snapshot_reset``, ``retrain_mask``, ``wake_stale``;
"Furling-LWC verification", section "The bench in release 1.8"). The twelve
runs of release 1.7 are kept as they were. Sign-off takes twelve runs at most
in the design description, so the five stand as an extra bench of the sign-off
configuration, which sign-off counts in coverage and mutants, and
``make bench_extra`` runs them in sign-off's own bench check from a design
description that holds them in place of the twelve.

Each run against the RTL before and after its repair, in the project's
simulator with the RTL assertions active (``--threads 2``, 0.625 ns):

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.7's RTL (main at 113c173)
     - Release 1.8
   * - ``ring_frame``
     - BENCH FAIL (16): "read at E2 and again at E7: frames split after the ring
       reset; words out: 0600 0000 0600", and frames with their header in the
       first cycle out of reset refused (busy)
     - BENCH PASS
   * - ``snapshot_sleep``
     - BENCH FAIL (28): "second clearing snapshot at x4: ERR_COUNT 8 reads 54,
       port saw 0 to 0 since the last clear"
     - BENCH PASS
   * - ``snapshot_reset``
     - BENCH PASS, since the old RTL reads the same at the ports; the RTL
       assertion that a copy changes only at a capture, added to the old RTL,
       fires in ``resets`` at the core reset (4727.75 ns) and the ``pclk``
       reset (6253.87 ns)
     - BENCH PASS
   * - ``retrain_mask``
     - BENCH FAIL (16): "lane 5, AM before its P1: link up before the retrained
       lanes were awake and had sent an AM", DESKEW_ERR 0xffdf
     - BENCH PASS
   * - ``wake_stale``
     - BENCH FAIL (21): "wider request before lane 15 was awake and had sent an
       AM", 248.8 ns after P0
     - BENCH PASS

With only one of the two link repairs on the old RTL, ``retrain_mask`` passes
with the retrain repair alone and ``wake_stale`` with the wake repair alone, so
each run is tied to its own repair. Two throwaway copies of the RTL whose core
or ``pclk`` snapshot copies are not cleared at a reset, and not masked either,
failed ``snapshot_reset`` with 98 and 88 errors ("read of 0x13 with its data
word 15.70 ns after the assertion gives 0x0040, want 0"), so that run sees the
rule at the ports.

On release 1.8's RTL (commit 8c7ed77):

.. code-block:: text

   make bench_assert SIM_THREADS=2                       17 of 17 runs pass, 36 s
   make bench_extra                                      bench 11 of 11 items passed
   make bench_stand    (the same design description and configuration, run at -j 3)

``stall`` passes at 0.625 ns in the project's simulator, which starts four-state,
and fails in sign-off's, which starts two-state from random values
(``+verilator+seed+1``), as in "Bench 1.7": six reads where the marker model
cannot tell from the ports whether a record was dropped. It stays a listed miss,
and with it coverage, mutants and the gate-level runs of ``stall`` at the
grade's period. ``make bench_stand`` runs the project configuration on a copy
of the design description whose ``core_pll`` is 0.6667 ns; it stands in for
them at 1.5 GHz on the same RTL and bench:

=====================  ====================================================
Check                  Release 1.8's RTL and bench at 0.6667 ns
=====================  ====================================================
design, bench          14 of 14, 18 of 18 passed (``stall`` passes)
coverage               99.585% of lines (959 of 963), 97.664% of branches
                       (418 of 428); 99.6% and 97.2% by the twelve runs alone
mutants, default draw  29 of 30 (96.7%), control 19 of 20 (95.0%); 93.3% and
                       95.0% by the twelve runs alone
throughput at x16      127.14 bytes/ns at 1.5 GHz
=====================  ====================================================

The two survivors are those of "Mutants 4": bit 3 of ``logical_of_lane``
stuck at 1 (``rtl/link_ctrl.v`` line 863) and lane 7's ``head_switch`` stuck at
1 in ``release_take`` (``rtl/deskew_fifo.v`` line 214).

Not run: the gate-level runs of the five new runs (sign-off's gatesim takes
only the design description's runs), a zero-delay simulation of a synchronizer
that releases one edge late, and a torn snapshot read, which no simulation here
can show.
