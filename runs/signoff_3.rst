Sign-off 3
==========

The third whole run, with ``--record``, read the same layout as "Sign-off 2"
(built by ``make flow`` from the RTL of commit 9669b72 and the flow of commit
54a4e23) with the configuration of commit 62375a3, which lists the
``sts_core_edge`` flop under ``[[timing.offset]]``. It took 48 minutes and ended
SIGNOFF PASS, with 28 checks passed and five not applicable (frozen, antenna,
rebuilt, levels and faults; record wrote ``runs/signoff.csv`` and compared
nothing).

.. code-block:: text

   PASS  slack        72 of 72 items passed, 344 s
   PASS  electrical   19 of 19 items passed, 341 s
   PASS  gatesim      24 of 24 items passed, 1002 s
   PASS  drc          3 of 3 items passed, 986 s
           note: 30567 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 306 s
   PASS  ir           2 of 2 items passed, 1028 s
   PASS  mutants      2 of 2 items passed, 1203 s
   PASS  clocks       27 of 27 items passed, 2505 s
           note: 1 listed registers are not held to the mean arrival
   PASS  exceptions   3 of 3 items passed, 2506 s
   PASS  sdc          32 of 32 items passed, 2508 s
   SIGNOFF PASS furling_lwc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks (``make check_own``) passed on the same layout:
unknown outputs after reset, SLVT share (8.8%), the bench with assertions, the
scan shift through all 48 chains with the functional clocks stopped and
running, clock insertion and skew, and the equivalence of the layout netlist
with the RTL. The two halves of ``make signoff`` were run apart, and
``make signoff`` itself was not run as one command. ``make ci`` in a clean
clone at commit 69e7d31 passed its seven steps and rebuilt the synthesized
netlist and the final DEF byte for byte the same as the ones signed off here.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack (FULL, SS)
     - +16.2 ps
   * - Worst setup slack (HALF, SS)
     - +52.7 ps
   * - Worst hold slack (FF)
     - +12.2 ps
   * - Core insertion, FULL and HALF at SS (clock report)
     - 311.5 and 393.8 ps
   * - Static drop
     - 1.44% (10.1 mV)
   * - Power on the workload
     - 200.8 mW, of it 134.8 mW in the SRAMs by their Liberty
   * - Placed cells, utilization
     - 83,093, 69.0%
   * - Wire length
     - 747,067 um on M2 to M7

The SRAM timing views are typical only, so paths through the macros, and the
macro power, are estimates.
