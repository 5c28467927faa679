Release 5
=========

``signoff run -j 8 signoff/furling_lwc_eco.toml --release --out build/release_5`` was run
in the clone of "Sign-off 9" (commit f071394), beside the locked specification, on that
run's build and with the ``runs/signoff.csv`` that its ``--record`` wrote. It took 35
minutes and gave SIGNOFF PASS with 30 checks passed, the lock, frozen and record checks
among them, and no release bar failed.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       22 of 22 items passed, 245 s
   PASS  equiv        6 of 6 items passed, 256 s
   PASS  slack        72 of 72 items passed, 552 s
   PASS  rtl          6 of 6 items passed, 578 s
   PASS  bench        18 of 18 items passed, 627 s
   PASS  gatesim      24 of 24 items passed, 1482 s
   PASS  mutants      2 of 2 items passed, 1706 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS furling_lwc-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared the figures of this run with those of Sign-off 9. The mutant
check's notes name two survivors of the default draw, as in Sign-off 9 (a bit of
``logical_of_lane`` and lane 7's ``head_switch``); both are in the list of
``doc/verification.rst``.

Own checks after f65ee0d
------------------------

In the same clone, moved on to commit f65ee0d, ``make check_own_1_4`` ran on the Sign-off 9
build with the equivalence tool's proof left out (see "Sign-off 9"), and every check
passed:

.. code-block:: text

   xcheck         pass      0 s
   slvt_share     pass      1 s
   bench_assert   pass     14 s
   bench_mutations pass     22 s
   gate_duty      pass      1 s
   gate_enables   pass      1 s
   scan_sim       pass     18 s
   clock_report   pass      6 s
   drop_straps    pass      1 s

CI
--

``.ci/run`` on a fresh clone of f65ee0d with an empty ``HOME`` passed its 10 steps in 29.4
minutes, with this release run beside it on the machine. It built release 1.3's final DEF
(``218bf34c...``) and release 1.4's (``22a64e3b...``) byte for byte as Sign-off 9 did, ran
the function checks of both configurations, and proved the ECO's netlist with sign-off's
``equiv`` and ``rtl`` checks.

``signoff lock`` in the project's checkout gave LOCK PASS.
