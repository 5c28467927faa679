Sign-off 9
==========

``make signoff`` was run once, as one command, in a fresh clone of commit f071394 with an
empty ``build/`` folder and an empty ``HOME``, beside the locked specification. It
synthesized the RTL and laid out release 1.3 to its final database, rebuilt releases 1.1
and 1.2 with ``make release_1_2``, ran release 1.4's metal-only stage with ``make
release_1_4``, ran the whole sign-off of release 1.4's configuration
(``signoff/furling_lwc_eco.toml``) with ``--record``, the bench, coverage and mutant checks
of release 1.3's configuration with the bench of ``tb/`` in a folder of their own, and then
the project's own checks on release 1.4. It took 3,617 s (60 minutes) on 8 threads.
Five of its six steps passed. The own checks failed on one, the equivalence of the ECO's
netlist with the patched RTL, which the equivalence tool could not decide (below).

Every release rebuilt byte for byte from this checkout, as ``make signoff`` printed them:

.. code-block:: text

   dcc18ed3fe2c300a32cc64f78b5397c182284f76a4769040c444b56cf41af445  build/release_1_2/final/furling_lwc.def
   8a97cfa30587aa6e9d4a47dd25a8d99ced024fb8dd432d9e2e64cad7c6a6b894  build/release_1_2/eco/final/furling_lwc.def
   218bf34c3bc86f30593cce1ad10a6c4129e1964fdb1de07600b02f13718c7293  build/flow/final/furling_lwc.def
   22a64e3bbf13ecc6a555c5d06ae881f46f726329d9db99df161b7730e9d04afe  build/release_1_4/final/furling_lwc.def

The first three are the final DEFs of releases 1.1, 1.2 and 1.3 ("Sign-off 6", "Sign-off 7",
"Sign-off 8"). Release 1.4's is the one of the working tree's build of the same stage
("Metal ECO 1"), from which the views were made ("Views 8").

Release 1.4's configuration:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  placement    4 of 4 items passed, 46 s
   PASS  grid         7 of 7 items passed, 57 s
   PASS  size         2 of 2 items passed, 63 s
   PASS  structure    6 of 6 items passed, 78 s
   PASS  design       14 of 14 items passed, 145 s
   PASS  frozen       22 of 22 items passed, 211 s
   PASS  lvs          7 of 7 items passed, 285 s
   PASS  crossings    14 of 14 items passed, 311 s
   PASS  macros       7 of 7 items passed, 318 s
   PASS  parasitics   3 of 3 items passed, 478 s
   PASS  electrical   19 of 19 items passed, 478 s
   PASS  slack        72 of 72 items passed, 482 s
   PASS  corners      14 of 14 items passed, 482 s
   PASS  equiv        6 of 6 items passed, 542 s
   PASS  coverage     5 of 5 items passed, 801 s
   PASS  rtl          6 of 6 items passed, 804 s
   PASS  routing      6 of 6 items passed, 845 s
   PASS  bench        18 of 18 items passed, 1132 s
   PASS  power        5 of 5 items passed, 1196 s
   PASS  drc          3 of 3 items passed, 1295 s
   PASS  ir           2 of 2 items passed, 1355 s
   PASS  gatesim      24 of 24 items passed, 1518 s
   PASS  mutants      2 of 2 items passed, 1677 s
   PASS  clocks       27 of 27 items passed, 1914 s
   PASS  exceptions   3 of 3 items passed, 1914 s
   PASS  constrained  26 of 26 items passed, 1915 s
   PASS  sdc          32 of 32 items passed, 1917 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS furling_lwc-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 1.3's configuration with the bench of ``tb/`` (``--only bench,coverage,mutants``,
``--out build/signoff_1_3_function``):

.. code-block:: text

   PASS  bench        18 of 18 items passed, 92 s
   PASS  coverage     5 of 5 items passed, 96 s
   PASS  mutants      2 of 2 items passed, 349 s
   SIGNOFF PARTIAL furling_lwc (not signed off): 3 passed; not run: lock, design, ...

The frozen check compared release 1.4's final DEF with release 1.3's as this build made it:
base layers, placement, clock tree, ports, pins, pin order and outline, and the layers V0,
M1 and V4 to Pad, with the eight touched nets excepted for the reason in the configuration.
Its figures: 0 cells added, removed, resized or moved, 8 nets rerouted, which the goals
check held to the ECO's own targets. ``equiv`` proved the final netlist equal to the
patched RTL's synthesized netlist, and ``rtl`` to the patched RTL. The gate-level runs
included the retrain tests of the bench patch on the final netlist.

Own checks
----------

In this run ``check_own_1_4`` passed every check but ``equivalence``:

.. code-block:: text

   xcheck         pass      0 s
   slvt_share     pass      1 s
   bench_assert   pass     11 s
   bench_mutations pass     21 s
   gate_duty      pass      0 s
   gate_enables   pass      2 s
   scan_sim       pass     18 s
   clock_report   pass      5 s
   equivalence    FAIL    222 s
   drop_straps    pass      1 s

The equivalence tool ended without an answer on the ECO's netlist ("no relation between
the registers was found"), with the stages of the patched RTL's synthesis and, in a
separate run, with release 1.3's. A third run, with release 1.3's stages and the three
resets named in the job file, ended at its 40-minute time-out with no answer. The netlist of
release 1.4 is release 1.3's synthesis
with two gates wired in, while the patched RTL's synthesis re-optimized the whole design,
so neither set of stages describes it. CI and the own checks of release 1.4 now leave the
tool out there (commit f65ee0d): CI proves the ECO's netlist with sign-off's ``equiv`` and
``rtl`` checks, which passed above, and ``make equivalence_1_4`` stays as a listed miss.
``make check_own_1_4`` was run again in the same clone after that commit, on the same
build; its result is in "Release 5".

Figures
-------

Insertion and skew are from the project's clock report on sign-off's parasitics of this
run. Release 1.3's figures are those of "Sign-off 8".

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 8 (1.3)
     - Sign-off 9 (1.4)
   * - Setup, FULL, SS / TT / FF
     - +24.6 / +117.7 / +163.7 ps
     - +24.6 / +116.4 / +164.5 ps
   * - Setup, HALF, SS / TT / FF
     - +79.3 / +193.8 / +239.0 ps
     - +78.1 / +193.8 / +239.0 ps
   * - Hold at FF, FULL / HALF / SHIFT
     - +9.2 / +9.2 / +10.6 ps
     - +9.2 / +9.2 / +10.6 ps
   * - Hold at SS, FULL / HALF / SHIFT
     - +25.6 / +25.6 / +29.8 ps
     - +25.6 / +25.6 / +29.8 ps
   * - Shift setup, SS / TT / FF
     - +7.37 / +7.57 / +7.67 ns
     - +7.37 / +7.57 / +7.67 ns
   * - Core insertion, FULL / HALF, SS
     - 301.8 / 377.2 ps
     - 301.8 / 377.2 ps
   * - ``pclk`` insertion, SS
     - 278.5 ps
     - 278.5 ps
   * - Skew, core / ``pclk`` / ``ring_clk``, SS
     - 37.9 / 38.7 / 7.5 ps
     - 37.9 / 38.7 / 7.5 ps
   * - Workload power, TT
     - 166.3 mW
     - 166.3 mW
   * - Static drop, VDD
     - 1.36%
     - 1.36%
   * - Cells at synthesis / placed
     - 60,273 / 74,471
     - 59,415 (patched RTL) / 74,471
   * - Wire
     - 792,019 um
     - 792,151 um
   * - Cells added, removed, resized, moved
     - -
     - 0, 0, 0, 0
   * - Coverage, lines / branches
     - 99.3% / 97.3%
     - 99.6% / 97.6%
   * - Mutants caught, overall / control
     - 96.7% / 95.0%
     - 96.7% / 95.0%
   * - DRC, routing, LVS
     - 0 judged markers, 0 violations, clean
     - 0 judged markers (32,945 in the rules that stock blocks break), 0 violations, clean

The worst paths are release 1.3's. The patch moves HALF setup at SS by 1.2 ps and FULL
setup at TT by 1.3 ps through coupling to its new wires. The path through the patch ends at
``u_link_ctrl.restart``: on sign-off's parasitics its setup at FULL and SS fell from
+169.8 to +119.2 ps and its hold at FF from +80.3 to +79.4 ps ("Metal ECO 1").

Not checked
-----------

The DRC deck ran on 56 of the die's 276 windows, as the command chooses them; "Metal ECO
1" ran the platform's deck on the box of the touched nets in both GDS files and found no
new marker. The clock report read the newest SPEF that sign-off wrote (FF), and the
platform has one set of RC rules. The equivalence tool gave no answer on the ECO's netlist,
as above.
