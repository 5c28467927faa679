Release 4
=========

``signoff run -j 8 signoff/furling_lwc.toml --release --out build/release`` ran on the
build of "Sign-off 8", from a checkout of commit 2dafbb6 beside the folder that holds the
locked specification, so that the lock check could run, with the ``runs/signoff.csv``
that Sign-off 8 wrote and with an empty ``HOME``. It took 1,896 s (32 minutes) and ended
SIGNOFF PASS with 30 checks passed, the lock, the frozen check and the record among them,
and four not applicable (antenna, rebuilt, levels, faults). No release bar failed and
nothing was open.

A first start of the same run in that checkout was stopped after ten minutes, before any
check had failed, because its ``runs/signoff.csv`` was still release 1.2's, which the
record check would have compared.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 253 s
   PASS  slack        72 of 72 items passed, 448 s
   PASS  power        5 of 5 items passed, 955 s
   PASS  ir           2 of 2 items passed, 1176 s
   PASS  drc          3 of 3 items passed, 1339 s
   PASS  mutants      2 of 2 items passed, 1602 s
   PASS  clocks       27 of 27 items passed, 1886 s
   PASS  sdc          32 of 32 items passed, 1889 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS furling_lwc: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared every figure with ``runs/signoff.csv`` as Sign-off 8 wrote it,
and all agreed (workload power 166.3 mW, setup +24.6 ps, hold +9.2 ps, cell area 12,230
um2, throughput 127.14 bytes per ns). The frozen check found no change to the ports,
pins, pin order and outline of release 1.2's final DEF. Coverage left out the same four
points of the gated RTL as in "Release 3", with the reasons that the sign-off
configuration gives. The checkout holds the floorplan check's open row in
``signoff/pending`` (``floorplan:starting_utilization``), a key of the project's own
script that sign-off does not read.
