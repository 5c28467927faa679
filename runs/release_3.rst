Release 3
=========

``signoff run -j 8 signoff/furling_lwc.toml --release --out build/release`` ran in the
clean checkout of commit 7d9f695 right after "Sign-off 7", on the same build. It took
35 minutes and ended SIGNOFF PASS with 30 checks passed, the frozen check and the
record among them, and four not applicable (antenna, rebuilt, levels, faults). No
release bar failed and nothing was open.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 271 s
           note: placement: frozen.except allows 542 changes
           note: clock_tree: frozen.except allows 34 changes
   PASS  ir           2 of 2 items passed, 1248 s
   PASS  mutants      2 of 2 items passed, 1444 s
   PASS  exceptions   3 of 3 items passed, 2068 s
   PASS  clocks       27 of 27 items passed, 2068 s
   PASS  sdc          32 of 32 items passed, 2070 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS furling_lwc: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared every figure with ``runs/signoff.csv`` as "Sign-off 7" wrote
it, and all agreed (workload power 164.8 mW, setup +2.9 ps, hold +9.5 ps, cell area
12,042 um2, throughput 127.14 bytes per ns). The goals held the ECO's own targets, no
cell moved and none resized. Coverage left out the same four points of the gated RTL
as in "Release 2", with the reasons that the sign-off configuration gives. The two
mutant survivors of the default draw are the same two as in release 1.1.

The checkout holds the floorplan check's open row in ``signoff/pending``
(``floorplan:starting_utilization``), a key of the project's own script that sign-off
does not read.
