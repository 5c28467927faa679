Release 2
=========

``signoff run -j 8 signoff/furling_lwc.toml --release --out build/release`` ran in the
clean checkout of commit 2f5c73d right after "Sign-off 6", on the same build. It took
36 minutes and ended SIGNOFF PASS with 29 checks passed, the record among them, and
five not applicable (frozen, antenna, rebuilt, levels, faults). No release bar failed
and nothing was open.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1020 s
   PASS  mutants      2 of 2 items passed, 1511 s
   PASS  clocks       27 of 27 items passed, 2166 s
   PASS  constrained  26 of 26 items passed, 2166 s
   PASS  exceptions   3 of 3 items passed, 2167 s
   PASS  sdc          32 of 32 items passed, 2168 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS furling_lwc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared every figure with ``runs/signoff.csv`` as "Sign-off 6" wrote
it, and all agreed (workload power 166.6 mW, setup +3.9 ps, hold +9.1 ps, cell area
11,959 um2, throughput 127.14 bytes per ns). Coverage left out four points of the gated
RTL, as the sign-off configuration lists them with their reasons: the branches behind
the record head and pending map gates that only shift takes, which the bench does not
run. The two mutant survivors are the same two as in release 1.0.

The clean checkout had no ``signoff/pending`` row; the floorplan check's open row was
added in a later commit and is not read by sign-off.
