Sign-off 8
==========

``make signoff`` was run once, as one command, in a fresh clone of commit 2dafbb6 with an
empty ``build/`` folder and an empty ``HOME``. It synthesized the RTL and laid out release
1.3 to its final database, rebuilt releases 1.1 and 1.2 with ``make release_1_2`` for the
frozen check's start, ran the whole sign-off with ``--record`` and then the project's own
checks. It took 2,738 s (46 minutes) on 8 threads: release 1.3's layout 7 minutes,
releases 1.1 and 1.2 8 minutes, sign-off 30 minutes and the own checks 2 minutes. All four
steps passed.

Both earlier releases rebuilt byte for byte from this checkout, as ``make signoff``
printed them:

.. code-block:: text

   dcc18ed3fe2c300a32cc64f78b5397c182284f76a4769040c444b56cf41af445  build/release_1_2/final/furling_lwc.def
   8a97cfa30587aa6e9d4a47dd25a8d99ced024fb8dd432d9e2e64cad7c6a6b894  build/release_1_2/eco/final/furling_lwc.def

These are the final DEFs of release 1.1 ("Sign-off 6") and release 1.2 ("Sign-off 7").
Release 1.3's final DEF is ``218bf34c...``, the same as the candidate build of the same
commit in the working tree, from which the views were made ("Views 7").

.. code-block:: text

   PASS  placement    4 of 4 items passed, 37 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    6 of 6 items passed, 47 s
   PASS  grid         7 of 7 items passed, 52 s
   PASS  design       14 of 14 items passed, 122 s
   PASS  frozen       4 of 4 items passed, 218 s
   PASS  lvs          7 of 7 items passed, 297 s
   PASS  macros       7 of 7 items passed, 345 s
   PASS  crossings    14 of 14 items passed, 390 s
   PASS  parasitics   3 of 3 items passed, 454 s
   PASS  electrical   19 of 19 items passed, 454 s
   PASS  slack        72 of 72 items passed, 459 s
   PASS  corners      14 of 14 items passed, 459 s
   PASS  equiv        6 of 6 items passed, 494 s
   PASS  rtl          6 of 6 items passed, 586 s
   PASS  bench        18 of 18 items passed, 631 s
   PASS  coverage     5 of 5 items passed, 859 s
   PASS  routing      6 of 6 items passed, 960 s
   PASS  drc          3 of 3 items passed, 1077 s
   PASS  power        5 of 5 items passed, 1093 s
   PASS  gatesim      24 of 24 items passed, 1240 s
   PASS  ir           2 of 2 items passed, 1279 s
   PASS  mutants      2 of 2 items passed, 1446 s
   PASS  clocks       27 of 27 items passed, 1782 s
   PASS  exceptions   3 of 3 items passed, 1783 s
   PASS  constrained  26 of 26 items passed, 1783 s
   PASS  sdc          32 of 32 items passed, 1787 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS furling_lwc: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   xcheck         pass      0 s
   slvt_share     pass      1 s
   bench_assert   pass     11 s
   gate_duty      pass      0 s
   gate_enables   pass      2 s
   scan_sim       pass     21 s
   clock_report   pass      5 s
   equivalence    pass     16 s
   drop_straps    pass      1 s

The clone stood outside the folder that holds the locked specification, so the lock
check had nothing to compare and was not applicable here. ``signoff lock`` in the
project's own checkout gave LOCK PASS (0 of 3 locked files missing or changed, 0 pending
rows off the locked list), and "Release 4" ran the whole sign-off again with the lock
check from a clone beside that folder.

The frozen check compared ports, pins, pin order and outline with release 1.2's final DEF
and found no change. It leaves the supply pins out, and they moved with the M7 straps
("Views 7", "Grid 1"). Its change figures (13,454 cells added, 13,978 removed) only say
that the layout is new. ``rtl`` and ``equiv`` proved the final netlist equal to the RTL and
to its synthesized netlist. The scan shift simulation shifted all 48 chains intact, 15,102
flops with the 54 spare flops. ``drop_straps`` found an M7 VDD and VSS pair over each of
the 8 SRAM columns. The record step wrote ``runs/signoff.csv``.

Figures
-------

Insertion and skew are from the project's clock report on sign-off's SS parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 7 (1.2)
     - Sign-off 8 (1.3)
   * - Setup, FULL / HALF, SS
     - +2.9 / +43.7 ps
     - +24.6 / +79.3 ps
   * - Setup, FULL / HALF, TT
     - not in the record
     - +117.7 / +193.8 ps
   * - Setup, FULL / HALF, FF
     - not in the record
     - +163.7 / +239.0 ps
   * - Hold at FF, FULL / HALF / SHIFT
     - +9.5 / +9.5 / +9.5 ps
     - +9.2 / +9.2 / +10.6 ps
   * - Hold at TT, FULL / HALF / SHIFT
     - not in the record
     - +17.6 / +17.6 / +18.2 ps
   * - Hold at SS, FULL / HALF / SHIFT
     - +33.7 / +33.7 / +26.9 ps
     - +25.6 / +25.6 / +29.8 ps
   * - Shift setup, SS / TT / FF
     - +7.30 ns at SS
     - +7.37 / +7.57 / +7.67 ns
   * - Core insertion, FULL / HALF, SS
     - 309.5 / 382.4 ps
     - 301.8 / 377.2 ps
   * - ``pclk`` insertion, SS
     - 307.9 ps
     - 278.5 ps
   * - Skew, core / ``pclk`` / ``ring_clk``, SS
     - 47.0 / 54.1 ps / -
     - 37.9 / 38.7 / 7.5 ps
   * - Workload power, TT
     - 164.8 mW
     - 166.3 mW
   * - SRAMs, estimate
     - 108.8 mW
     - 108.7 mW
   * - Cells and tree
     - 56.0 mW
     - 57.6 mW
   * - Leakage
     - 2.18 mW
     - 2.22 mW
   * - Static drop, VDD / VSS
     - 1.33% / 1.31%
     - 1.36% / 1.22%
   * - Cells at synthesis / placed
     - 60,273 / 74,887
     - 60,273 / 74,471
   * - Cell area
     - 12,042 um2
     - 12,230 um2
   * - Wire
     - 744,185 um
     - 792,019 um
   * - SLVT cells
     - 5.1%
     - 9.0%
   * - Throughput, switch run
     - 127.14 bytes/ns, 7,383 core cycles
     - 127.14 bytes/ns, 7,383 core cycles
   * - Mutants caught, overall / control
     - 96.7% / 95.0%
     - 96.7% / 95.0%
   * - Coverage, lines / branches
     - 99.3% / 97.3%
     - 99.3% / 97.3%
   * - DRC, routing, LVS
     - 0 judged markers, 0 violations, clean
     - 0 judged markers (32,945 in the 14 rules that stock blocks break), 0 violations, clean

Workload power rose by 1.5 mW, all of it in cells and tree. The 20 ps guard of the
recovery stage and the 20 ps margin of the setup repairs leave more cells on LVT and SLVT
(9.0% SLVT against 5.1%), and the spares, the scan stitch's entry and exit cells and the
clock tree's wide wires add a little. Both power targets still hold.

Not checked
-----------

The DRC deck ran on 56 of the die's 276 windows, as the command chooses them. The static
drop counts 1.5 mW in each SRAM, as the specification asks. The marker drop logic holds no
mutant of sign-off's default draw. The lock check was run apart, as above.
