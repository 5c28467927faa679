Sign-off 4
==========

``make signoff`` was run once, as one command, in a fresh clone of commit 4828fa5
with an empty ``build/`` folder and an empty ``HOME``. It synthesized the RTL (frozen at
9669b72), built the layout of "Hold 1" to GDS with ``make flow``, ran the whole
sign-off with ``--record`` and then the project's own checks. It took 42 minutes on 8
threads and ended with all three steps passing. The final DEF was byte for byte the one
that ``make flow`` had built in the working tree.

.. code-block:: text

   PASS  slack        72 of 72 items passed, 558 s
   PASS  electrical   19 of 19 items passed, 555 s
   PASS  gatesim      24 of 24 items passed, 1145 s
   PASS  drc          3 of 3 items passed, 1096 s
           note: 31704 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 1135 s
   PASS  mutants      2 of 2 items passed, 1317 s
   PASS  clocks       27 of 27 items passed, 2297 s
           note: 1 listed registers are not held to the mean arrival
   PASS  sdc          32 of 32 items passed, 2300 s
   SIGNOFF PASS furling_lwc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   xcheck         pass      0 s
   slvt_share     pass      1 s
   bench_assert   pass      6 s
   scan_sim       pass      3 s
   clock_report   pass      4 s
   equivalence    pass     12 s

The record step wrote ``runs/signoff.csv``. The own checks found no unknown control
output after reset, 12.6% SLVT cells, every bench run passing with the RTL assertions,
all 48 chains intact with the functional clocks stopped and running, the insertion and
skew figures below, and the layout netlist equal to the RTL (with ``control_rule`` off).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 3
     - Sign-off 4
   * - Setup, FULL / HALF, SS
     - +16.2 / +52.7 ps
     - +14.1 / +74.9 ps
   * - Hold at FF, FULL / HALF / SHIFT
     - +12.2 / +12.2 / +12.2 ps
     - +9.9 / +8.6 / +8.8 ps
   * - Hold at SS, FULL / HALF / SHIFT
     - +30.9 / +30.9 / +14.1 ps
     - +27.6 / +27.6 / +15.8 ps
   * - Hold buffers
     - 7,239
     - 3,055
   * - Placed cells
     - 83,093
     - 78,260
   * - Cell area
     - 12,628 um2
     - 12,407 um2
   * - Workload power, TT
     - 200.8 mW
     - 200.7 mW
   * - Static drop
     - 1.44%
     - 1.49% (10.4 mV)
   * - Core insertion, FULL / HALF, SS
     - 311.5 / 393.8 ps
     - 313.1 / 393.2 ps
   * - ``pclk`` insertion, SS
     - 302.4 ps
     - 270.3 ps
   * - Skew, core / ``pclk``, SS
     - 41.7 / 49.8 ps
     - 42.8 / 47.4 ps
   * - SLVT cells
     - 8.8%
     - 12.6%
   * - Mutants caught, overall / control
     - 90% / 80%
     - 96.7% / 95.0%
   * - Coverage, lines / branches
     - 99.2% / 97.2%
     - 99.2% / 97.2%

The workload power moved by 0.1 mW. The SRAMs (134.7 mW, an estimate from their
typical-only view) and the cells' internal power dominate it, and the removed hold
buffers are small cells. The SLVT share rose from 8.8% to 12.6%, within the 35%
limit. The timing repairs choose the threshold voltage, and which of their choices
changed was not analysed.

Not checked
-----------

The DRC deck ran on 56 of the die's 276 windows, as the command chooses them. The
static drop counts 1.5 mW in each SRAM, as the specification asks, while the SRAM's
Liberty gives about 8.4 mW each on the workload. The SHIFT false path to the
synchronizers' first stages has no proof, only the scan shift simulation.
