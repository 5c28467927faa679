Sign-off 7
==========

``make signoff`` was run once, as one command, in a fresh clone of commit 7d9f695
with an empty ``build/`` folder and an empty ``HOME``. It synthesized release 1.1's
RTL (``rtl/`` with ``eco/marker_err.patch`` taken back out) and built release 1.1 to
its final database, synthesized the patched RTL of release 1.2, ran the functional
ECO on release 1.1's database ("Functional ECO 1"), ran the whole sign-off with the
``[frozen]`` table and ``--record``, and then the project's own checks. It took 49
minutes on 8 threads (layout and ECO 11 minutes, sign-off 34 minutes, own checks 2
minutes) and ended with all three steps passing.

Release 1.1's final DEF in this build is Sign-off 6's, byte for byte (sha256
``dcc18ed3...``), and the ECO's final DEF (``8a97cfa3...``) is the one that two
earlier builds of the stage gave.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 230 s
   PASS  crossings    14 of 14 items passed, 433 s
   PASS  electrical   19 of 19 items passed, 476 s
   PASS  slack        72 of 72 items passed, 480 s
   PASS  rtl          6 of 6 items passed, 621 s
   PASS  bench        18 of 18 items passed, 683 s
   PASS  equiv        6 of 6 items passed, 684 s
   PASS  coverage     5 of 5 items passed, 1159 s
   PASS  power        5 of 5 items passed, 1342 s
   PASS  gatesim      24 of 24 items passed, 1399 s
   PASS  drc          3 of 3 items passed, 1415 s
           note: 33089 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 1479 s
   PASS  mutants      2 of 2 items passed, 1630 s
   PASS  clocks       27 of 27 items passed, 2161 s
   PASS  sdc          32 of 32 items passed, 2164 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS furling_lwc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   xcheck         pass      1 s
   slvt_share     pass      0 s
   bench_assert   pass      9 s
   gate_duty      pass      0 s
   gate_enables   pass      2 s
   scan_sim       pass     20 s
   clock_report   pass      5 s
   equivalence    pass     17 s

The frozen check compared ports, pins, pin order, outline, placement and clock tree
with release 1.1's final DEF and found no change beyond the 542 swept gates and the
34 added flops that its except list names. The goals held no cell moved and none
resized. The crossings check found the new link-up synchronizer (1 crossing) and the
held marker bits among the qualified snapshot words. ``rtl`` and ``equiv`` proved all
15,565 register next states and 1,104 outputs of the final netlist equal to the
patched RTL and to its synthesized netlist. The bench, with the MARKER_ERR runs, passed
on the RTL and on both netlists from three random starts and from all ones. The scan
shift simulation shifted all 48 chains intact with the 32 new scan flops (15,048 in
all). The record step wrote ``runs/signoff.csv``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 6 (1.1)
     - Sign-off 7 (1.2)
   * - Workload power, TT
     - 166.6 mW
     - 164.8 mW
   * - SRAMs, estimate
     - 110.4 mW
     - 108.8 mW
   * - Cells and tree
     - 56.2 mW
     - 56.0 mW
   * - Leakage
     - 2.18 mW
     - 2.18 mW
   * - Setup, FULL / HALF, SS
     - +3.9 / +44.0 ps
     - +2.9 / +43.7 ps
   * - Hold at FF, every mode
     - +9.1 ps
     - +9.5 ps
   * - Hold at SS, FULL / HALF / SHIFT
     - +33.7 / +33.7 / +26.4 ps
     - +33.7 / +33.7 / +26.9 ps
   * - Shift setup, SS
     - +7.31 ns
     - +7.30 ns
   * - Cells at synthesis / placed
     - 59,262 / 74,135
     - 60,273 / 74,887
   * - Cell area
     - 11,959 um2
     - 12,042 um2
   * - Static drop, VDD / VSS
     - 1.33% / 1.31%
     - 1.33% / 1.31%
   * - Core insertion, FULL / HALF, SS
     - 309.5 / 382.3 ps
     - 309.5 / 382.4 ps
   * - ``pclk`` insertion, SS
     - 307.4 ps
     - 307.9 ps
   * - Skew, core / ``pclk``, SS
     - 47.4 / 54.1 ps
     - 47.0 / 54.1 ps
   * - SLVT cells
     - 5.1%
     - 5.1%
   * - Throughput, switch run
     - 127.14 bytes/ns, 7,383 core cycles
     - 127.14 bytes/ns, 7,383 core cycles
   * - Mutants caught, overall / control
     - 96.7% / 95.0%
     - 96.7% / 95.0%
   * - Coverage, lines / branches
     - 99.2% / 97.3%
     - 99.3% / 97.3%

The workload run is 4,545 ns long in release 1.2 against 4,463 ns, because every
bench run now ends with a snapshot and a read of 0x17, so the power figures average
over different runs. Insertion and skew are from the project's clock report, whose
fast rows take the SS parasitics, as in Sign-off 6.

Not checked
-----------

The DRC deck ran on 56 of the die's 276 windows, as the command chooses them. The
static drop counts 1.5 mW in each SRAM, as the specification asks. The new marker
drop logic holds no mutant of sign-off's default draw.
