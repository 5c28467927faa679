Sign-off 5
==========

``make signoff`` was run once, as one command, in a fresh clone of commit a979227
with an empty ``build/`` folder and an empty ``HOME``. It synthesized the RTL
(unchanged since its freeze at 9669b72), built the layout of release 1.0.1 to GDS,
ran the whole sign-off with ``--record`` and then the project's own checks. It took
40 minutes on 8 threads and ended with all three steps passing. The final DEF is
byte for byte the one that ``make flow`` built in the working tree.

The layout differs from release 1.0 in its clock tree, which keeps the test muxes
whole, in a stronger ``test_mode`` port buffer, and in the routed ECO, which repairs
slew before hold and then mends hold on the routed wires ("CTS 2"). An earlier whole
run of commit 0a0a5b8, with the muxes whole but neither of the other two changes,
failed ``electrical`` on the slew at the ``pclk`` test mux's select (0.329 ns against
0.32 ns) and passed every other check.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 536 s
   PASS  slack        72 of 72 items passed, 538 s
   PASS  ir           2 of 2 items passed, 1000 s
   PASS  gatesim      24 of 24 items passed, 1018 s
   PASS  drc          3 of 3 items passed, 1020 s
           note: 28924 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1182 s
   PASS  clocks       27 of 27 items passed, 2181 s
           note: 1 listed registers are not held to the mean arrival
   PASS  sdc          32 of 32 items passed, 2183 s
   SIGNOFF PASS furling_lwc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   xcheck         pass      0 s
   slvt_share     pass      1 s
   bench_assert   pass      6 s
   scan_sim       pass     18 s
   clock_report   pass      5 s
   equivalence    pass     15 s

The record step wrote ``runs/signoff.csv``. The scan shift simulation is the one
that drives every scan flop's D input and every synchronizer first stage from the
bench (four runs, 48 chains intact in each).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 4 (1.0)
     - Sign-off 5 (1.0.1)
   * - Setup, FULL / HALF, SS
     - +14.1 / +74.9 ps
     - +31.0 / +59.7 ps
   * - Hold at FF, FULL / HALF / SHIFT
     - +9.9 / +8.6 / +8.8 ps
     - +10.2 / +10.2 / +10.2 ps
   * - Hold at SS, FULL / HALF / SHIFT
     - +27.6 / +27.6 / +15.8 ps
     - +22.4 / +22.4 / +22.4 ps
   * - Hold buffers (``make hold_buffers``)
     - 3,055
     - 2,617
   * - Placed cells
     - 78,260
     - 77,584
   * - Cell area
     - 12,407 um2
     - 12,315 um2
   * - Workload power, TT
     - 200.7 mW
     - 200.2 mW
   * - Static drop
     - 1.49% (10.4 mV)
     - 1.43% (10.0 mV)
   * - Core insertion, FULL / HALF, SS
     - 313.1 / 393.2 ps
     - 297.8 / 376.6 ps
   * - ``pclk`` insertion, SS
     - 270.3 ps
     - 299.4 ps
   * - Skew, core / ``pclk``, SS
     - 42.8 / 47.4 ps
     - 39.3 / 39.8 ps
   * - SLVT cells
     - 12.6%
     - 8.0%
   * - Mutants caught, overall / control
     - 96.7% / 95.0%
     - 96.7% / 95.0%
   * - Coverage, lines / branches
     - 99.2% / 97.2%
     - 99.2% / 97.2%

Insertion and skew are from the project's clock report on this layout. The
``pclk`` tree is about 30 ps later than in release 1.0, with more leaf buffers,
for a cause not traced ("CTS 2"). It stays within 380 ps.

Not checked
-----------

The DRC deck ran on 56 of the die's 276 windows, as the command chooses them. The
static drop counts 1.5 mW in each SRAM, as the specification asks. At the SRAM
view's workload power the drop is over 2% ("Drop 1", on the candidate layout).
