Release 6
=========

``signoff run -j 8 signoff/furling_lwc.toml --release --out build/release_6`` was run in
the clone of "Sign-off 10" (commit b8e339b), beside the locked specification, on that
run's build and with the ``runs/signoff.csv`` that its ``--record`` wrote. It took 2,083 s
(35 minutes) and gave SIGNOFF PASS with 29 checks passed, the lock and record checks
among them, and no release bar failed.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 35 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  grid         7 of 7 items passed, 52 s
   PASS  structure    6 of 6 items passed, 61 s
   PASS  equiv        6 of 6 items passed, 191 s
   PASS  lvs          7 of 7 items passed, 263 s
   PASS  macros       7 of 7 items passed, 307 s
   PASS  crossings    14 of 14 items passed, 353 s
   PASS  rtl          6 of 6 items passed, 568 s
   PASS  coverage     5 of 5 items passed, 631 s
   PASS  parasitics   3 of 3 items passed, 672 s
   PASS  electrical   19 of 19 items passed, 673 s
   PASS  corners      14 of 14 items passed, 674 s
   PASS  slack        72 of 72 items passed, 675 s
   PASS  bench        18 of 18 items passed, 676 s
   PASS  power        5 of 5 items passed, 838 s
   PASS  routing      6 of 6 items passed, 925 s
   PASS  ir           2 of 2 items passed, 1059 s
   PASS  drc          3 of 3 items passed, 1129 s
   PASS  gatesim      24 of 24 items passed, 1325 s
   PASS  mutants      2 of 2 items passed, 1525 s
   PASS  clocks       27 of 27 items passed, 2072 s
   PASS  constrained  26 of 26 items passed, 2072 s
   PASS  exceptions   3 of 3 items passed, 2073 s
   PASS  sdc          32 of 32 items passed, 2078 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS furling_lwc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check found the run's main figures within 2% of those that "Sign-off 10"
recorded. Release 1.5's configuration has no frozen section, since its pins are new.
