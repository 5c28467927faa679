Release 8
=========

``signoff run signoff/furling_lwc.toml --release`` on the build of "Sign-off 13", in the
same checkout of d30c8c9 beside the locked specification, with the figures that
``--record`` had written into ``runs/signoff.csv``. It took about 40 minutes. At a
release nothing may be open, so the four checks that ``tb/pending`` lists fail.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 36 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    6 of 6 items passed, 45 s
   PASS  grid         7 of 7 items passed, 50 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  crossings    14 of 14 items passed, 229 s
   PASS  macros       7 of 7 items passed, 267 s
   PASS  equiv        6 of 6 items passed, 298 s
   FAIL  bench        17 of 18 items passed, 302 s
   PASS  parasitics   3 of 3 items passed, 311 s
   PASS  electrical   19 of 19 items passed, 313 s
   PASS  slack        72 of 72 items passed, 320 s
   PASS  corners      14 of 14 items passed, 323 s
   PASS  lvs          7 of 7 items passed, 379 s
   PASS  rtl          6 of 6 items passed, 619 s
   PASS  drc          3 of 3 items passed, 890 s
   PASS  routing      6 of 6 items passed, 917 s
   FAIL  gatesim      22 of 24 items passed, 1009 s
   PASS  power        5 of 5 items passed, 1184 s
   PASS  ir           2 of 2 items passed, 1265 s
   PASS  clocks       27 of 27 items passed, 1997 s
   PASS  exceptions   3 of 3 items passed, 1998 s
   PASS  constrained  26 of 26 items passed, 1998 s
   PASS  sdc          32 of 32 items passed, 2000 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL furling_lwc (not signed off): 25 passed; failed: bench, coverage, mutants,
   gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

The failed checks are those of the locked ``stall`` run at 625 ps ("Bench 1.7"): the run
itself (17 of 18 bench items), coverage and mutants, which need every run to pass, and
the gate-level runs of ``stall`` on both netlists (22 of 24 items). Every other check,
the lock and the record check among them, passed. Release 1.7 is therefore not
released; release 1.6 ("Release 7") stays the signed-off release.
