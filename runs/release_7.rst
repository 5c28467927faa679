Release 7
=========

``signoff run -j 8 signoff/furling_lwc.toml --release`` was run in the clone of "Sign-off
11" (commit 7ebb3e8) with an empty ``HOME``, beside the locked specification, on that
run's build and with the ``runs/signoff.csv`` that its ``--record`` wrote. It took 2,814
s (47 minutes, with CI running beside it for its first 22) and gave SIGNOFF PASS with 29
checks passed, the lock and record checks among them, and no release bar failed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  grid         7 of 7 items passed, 43 s
   PASS  structure    6 of 6 items passed, 46 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  macros       7 of 7 items passed, 95 s
   PASS  crossings    14 of 14 items passed, 177 s
   PASS  lvs          7 of 7 items passed, 265 s
   PASS  equiv        6 of 6 items passed, 394 s
   PASS  bench        18 of 18 items passed, 578 s
   PASS  coverage     5 of 5 items passed, 611 s
   PASS  rtl          6 of 6 items passed, 785 s
   PASS  parasitics   3 of 3 items passed, 979 s
   PASS  electrical   19 of 19 items passed, 980 s
   PASS  slack        72 of 72 items passed, 983 s
   PASS  corners      14 of 14 items passed, 983 s
   PASS  power        5 of 5 items passed, 1067 s
   PASS  routing      6 of 6 items passed, 1213 s
   PASS  drc          3 of 3 items passed, 1308 s
   PASS  ir           2 of 2 items passed, 1381 s
   PASS  gatesim      24 of 24 items passed, 1740 s
   PASS  mutants      2 of 2 items passed, 1891 s
   PASS  clocks       27 of 27 items passed, 2796 s
   PASS  exceptions   3 of 3 items passed, 2796 s
   PASS  constrained  26 of 26 items passed, 2796 s
   PASS  sdc          32 of 32 items passed, 2798 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS furling_lwc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the 16 figures of ``runs/signoff.csv`` with this run's. The
figures are those of "Sign-off 11": FULL setup +20.0 ps at SS, hold +9.6 ps at FF,
164.7 mW, 127.14 bytes/ns.
