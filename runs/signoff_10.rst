Sign-off 10
===========

``make signoff`` was run once, as one command, in a fresh clone of commit b8e339b with an
empty ``build/`` folder and an empty ``HOME``, beside the locked specification. It made
the three syntheses and release 1.3's copies, then laid out release 1.5 and rebuilt
releases 1.3 and 1.4 and releases 1.1 and 1.2 side by side, each build on 8 threads in
a folder of its own, checked the four earlier final DEFs against their releases, ran the
whole sign-off of release 1.5's configuration (``signoff/furling_lwc.toml``) with
``--record``, and then the project's own checks on release 1.5. It took 2,669 s (44
minutes): the builds 10 minutes, sign-off 33 minutes and the own checks 1 minute. Every
step passed.

.. code-block:: text

   dcc18ed3fe2c300a32cc64f78b5397c182284f76a4769040c444b56cf41af445  build/release_1_2/final/furling_lwc.def
   8a97cfa30587aa6e9d4a47dd25a8d99ced024fb8dd432d9e2e64cad7c6a6b894  build/release_1_2/eco/final/furling_lwc.def
   218bf34c3bc86f30593cce1ad10a6c4129e1964fdb1de07600b02f13718c7293  build/release_1_3/final/furling_lwc.def
   22a64e3bbf13ecc6a555c5d06ae881f46f726329d9db99df161b7730e9d04afe  build/release_1_4/final/furling_lwc.def
   2795d7fea03b04f45b519815f263d37189625fd2d1495dab3c31df3bdd0c62a3  build/flow/final/furling_lwc.def
   releases 1.1 to 1.4 rebuilt byte for byte

The first four are the final DEFs of releases 1.1 to 1.4 ("Sign-off 9"). Release 1.5's is
the same as the working tree's build of the same commit, from which the views were made
("Views 9").

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 24 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  grid         7 of 7 items passed, 36 s
   PASS  structure    6 of 6 items passed, 44 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  lvs          7 of 7 items passed, 161 s
   PASS  equiv        6 of 6 items passed, 254 s
   PASS  parasitics   3 of 3 items passed, 390 s
   PASS  electrical   19 of 19 items passed, 392 s
   PASS  slack        72 of 72 items passed, 400 s
   PASS  corners      14 of 14 items passed, 402 s
   PASS  crossings    14 of 14 items passed, 426 s
   PASS  macros       7 of 7 items passed, 467 s
   PASS  bench        18 of 18 items passed, 515 s
   PASS  coverage     5 of 5 items passed, 629 s
   PASS  rtl          6 of 6 items passed, 843 s
   PASS  routing      6 of 6 items passed, 1131 s
   PASS  drc          3 of 3 items passed, 1224 s
   PASS  power        5 of 5 items passed, 1339 s
   PASS  ir           2 of 2 items passed, 1427 s
   PASS  gatesim      24 of 24 items passed, 1485 s
   PASS  mutants      2 of 2 items passed, 1634 s
   PASS  clocks       27 of 27 items passed, 2000 s
   PASS  constrained  26 of 26 items passed, 2000 s
   PASS  exceptions   3 of 3 items passed, 2001 s
   PASS  sdc          32 of 32 items passed, 2002 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS furling_lwc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals check held the die to the locked bound and to release 1.5's own goal:

.. code-block:: text

   bench_bytes_per_ns | 127.14 (at least 124.8)
   die_area_um2 | 24033 (at most 24629)
   die_area_um2 | 24033 (at most 24033)

Own checks
----------

.. code-block:: text

   xcheck         pass      0 s
   slvt_share     pass      0 s
   bench_assert   pass     11 s
   bench_mutations pass     26 s
   gate_duty      pass      0 s
   gate_enables   pass      2 s
   scan_sim       pass     16 s
   clock_report   pass      4 s
   equivalence    pass     12 s
   drop_straps    pass      1 s
   check_floorplan pass      1 s
   port_buffers   pass      3 s

The equivalence tool proved the netlist of release 1.5's final database equal to the RTL
("EQUIVALENT (exit 0)", with ``scan_en`` and ``test_mode`` held at 0, the 16 SRAMs
compared at their pins and ``control_rule`` off). The floorplan check read 56.97% starting
utilization, within half a point of 57%, from release 1.5's pending list, which has no row.

Figures
-------

Insertion and skew are from the project's clock report on sign-off's parasitics of this
run. Release 1.4's figures are those of "Sign-off 9".

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 9 (1.4)
     - Sign-off 10 (1.5)
   * - Die
     - 221.94 by 110.97 um, 24,629 um2
     - 219.24 by 109.62 um, 24,033 um2
   * - Setup, FULL, SS / TT / FF
     - +24.6 / +116.4 / +164.5 ps
     - +21.2 / +115.2 / +160.8 ps
   * - Setup, HALF, SS / TT / FF
     - +78.1 / +193.8 / +239.0 ps
     - +95.2 / +193.2 / +238.0 ps
   * - Hold at FF, FULL / HALF / SHIFT
     - +9.2 / +9.2 / +10.6 ps
     - +10.1 / +10.1 / +10.1 ps
   * - Hold at SS, FULL / HALF / SHIFT
     - +25.6 / +25.6 / +29.8 ps
     - +29.2 / +29.2 / +29.2 ps
   * - Shift setup, SS / TT / FF
     - +7.37 / +7.57 / +7.67 ns
     - +7.35 / +7.53 / +7.64 ns
   * - Core insertion, FULL / HALF, SS
     - 301.8 / 377.2 ps
     - 307.5 / 385.5 ps
   * - ``pclk`` insertion, SS
     - 278.5 ps
     - 275.4 ps
   * - Skew, core / ``pclk`` / ``ring_clk``, SS
     - 37.9 / 38.7 / 7.5 ps
     - 45.0 / 39.5 / 2.3 ps
   * - Workload power, TT
     - 166.3 mW
     - 164.9 mW
   * - Cells and clock tree (power less the SRAMs)
     - 57.6 mW
     - 56.5 mW
   * - Static drop, VDD / VSS
     - 1.36% / 1.22%
     - 1.29% / 1.26%
   * - SLVT share
     - 9.0%
     - 5.6%
   * - Cells at synthesis / placed
     - 59,415 / 74,471
     - 59,415 / 73,467
   * - Wire
     - 792,151 um
     - 758,874 um
   * - Coverage, lines / branches
     - 99.6% / 97.6%
     - 99.6% / 97.6%
   * - Mutants caught, overall / control
     - 96.7% / 95.0%
     - 96.7% / 95.0%
   * - DRC, routing, LVS
     - 0 judged markers (32,945 in the rules that stock blocks break), 0 violations, clean
     - 0 judged markers (34,649 in the rules that stock blocks break), 0 violations, clean

The worst FULL setup path at every corner is now the input ``bus_ready`` into a slot's
output register (+21.2 ps at SS), within its port budget. Worst hold at FF is a scan
input of ``g_lane[11].u_front.write_data_n[1]``. The drop at the SRAM view's power, which
sign-off does not run, was 1.660% (VDD) and 1.640% (VSS) on the same layout in the
working tree (``make drop_view_power``).

Not checked
-----------

The DRC deck ran on the windows that the command chooses. The clock report read the
newest SPEF that sign-off wrote (FF) for every corner, and the platform has one set of RC
rules. The equivalence proof ran with ``control_rule`` off, so glitches and crossings are
left to sign-off's crossing checks. The views were made from the working tree's build of
the same commit, whose final DEF is this run's ("Views 9").
