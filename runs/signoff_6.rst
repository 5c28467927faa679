Sign-off 6
==========

``make signoff`` was run once, as one command, in a fresh clone of commit 2f5c73d
with an empty ``build/`` folder and an empty ``HOME``. It synthesized the gated RTL of
release 1.1, built the layout to GDS with the power recovery stage, ran the whole
sign-off with ``--record`` and then the project's own checks. It took 43 minutes on 8
threads and ended with all three steps passing. The final DEF is byte for byte the one
that ``make flow`` built in the working tree.

.. code-block:: text

   PASS  crossings    13 of 13 items passed, 147 s
   PASS  electrical   19 of 19 items passed, 394 s
   PASS  slack        72 of 72 items passed, 396 s
   PASS  bench        18 of 18 items passed, 475 s
   PASS  coverage     5 of 5 items passed, 478 s
   PASS  drc          3 of 3 items passed, 938 s
           note: 32655 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  power        5 of 5 items passed, 1007 s
   PASS  gatesim      24 of 24 items passed, 1128 s
   PASS  ir           2 of 2 items passed, 1139 s
   PASS  mutants      2 of 2 items passed, 1315 s
   PASS  clocks       27 of 27 items passed, 1959 s
   PASS  sdc          32 of 32 items passed, 1961 s
   SIGNOFF PASS furling_lwc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   xcheck         pass      0 s
   slvt_share     pass      1 s
   bench_assert   pass      9 s
   gate_duty      pass      0 s
   gate_enables   pass      1 s
   scan_sim       pass     20 s
   clock_report   pass      4 s
   equivalence    pass     14 s

The record step wrote ``runs/signoff.csv``. The own checks now include
``gate_duty`` (every class of clock gate opens in no more than its share of the
workload's cycles: read clocks 64.4%, write clocks 96.6%) and ``gate_enables``
(every gate enable comes from registers on the gate's own root). The layout netlist
is proved equal to the gated RTL.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 5 (1.0.1)
     - Sign-off 6 (1.1)
   * - Workload power, TT
     - 200.2 mW
     - 166.6 mW
   * - SRAMs, estimate
     - 134.7 mW
     - 110.4 mW
   * - Cells and tree
     - 65.5 mW
     - 56.2 mW
   * - Leakage
     - 2.20 mW
     - 2.18 mW
   * - Setup, FULL / HALF, SS
     - +31.0 / +59.7 ps
     - +3.9 / +44.0 ps
   * - Hold at FF, every mode
     - +10.2 ps
     - +9.1 ps
   * - Hold at SS, FULL / HALF / SHIFT
     - +22.4 / +22.4 / +22.4 ps
     - +33.7 / +33.7 / +26.4 ps
   * - Hold buffers (``make hold_buffers``)
     - 2,617
     - 3,622
   * - Cells at synthesis / placed
     - 63,722 / 77,584
     - 59,262 / 74,135
   * - Cell area
     - 12,315 um2
     - 11,959 um2
   * - Clock gates
     - 226
     - 406
   * - Static drop
     - 1.43% (10.0 mV)
     - 1.33% (9.3 mV)
   * - Core insertion, FULL / HALF, SS
     - 297.8 / 376.6 ps
     - 309.5 / 382.3 ps
   * - ``pclk`` insertion, SS
     - 299.4 ps
     - 307.4 ps
   * - Skew, core / ``pclk``, SS
     - 39.3 / 39.8 ps
     - 47.4 / 54.1 ps
   * - SLVT cells
     - 8.0%
     - 5.1%
   * - Throughput, switch run
     - 127.14 bytes/ns, 7,383 core cycles
     - 127.14 bytes/ns, 7,383 core cycles
   * - Mutants caught, overall / control
     - 96.7% / 95.0%
     - 96.7% / 95.0%
   * - Coverage, lines / branches
     - 99.2% / 97.2%
     - 99.2% / 97.3%

Cells and tree is the workload power less the SRAMs' share, as sign-off's
power check gives both. Insertion and skew are from the project's clock report.

Setup at SS in FULL is +3.9 ps, against +31.0 in release 1.0.1. The power
recovery stage sizes down every path that has slack to a 5 ps guard ("Power 2"),
so many paths now end near it. The ``pclk`` skew is 54.1 ps of the 60 ps limit;
its rise from 39.8 ps was not analysed.

Not checked
-----------

The DRC deck ran on 56 of the die's 276 windows, as the command chooses them. The
static drop counts 1.5 mW in each SRAM, as the specification asks. The drop at the
SRAM view's own power was analysed on the 1.0.1 candidate ("Drop 1") and was not
repeated on this layout.
