Release 1
=========

``signoff run -j 8 signoff/furling_lwc.toml --release`` ran in the clean checkout of
commit 4828fa5 right after "Sign-off 4", on the same build, with its own output folder.
It took 36 minutes and ended SIGNOFF PASS with 29 checks passed, the record among them,
and five not applicable (frozen, antenna, rebuilt, levels, faults). No release bar
failed and nothing was open.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1140 s
   PASS  ir           2 of 2 items passed, 1151 s
   PASS  constrained  26 of 26 items passed, 2165 s
   PASS  clocks       27 of 27 items passed, 2165 s
   PASS  exceptions   3 of 3 items passed, 2165 s
   PASS  sdc          32 of 32 items passed, 2167 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS furling_lwc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared every figure with ``runs/signoff.csv`` as "Sign-off 4" wrote
it, and all agreed (cell area 12,407 um2, setup +14.1 ps, hold +8.6 ps, workload power
200.7 mW, throughput 127.14 bytes per ns). The goals held the die to at most
24,629 um2. The figures of this run equal those of "Sign-off 4".
