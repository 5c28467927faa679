Sign-off 11
===========

``make signoff`` was run once, as one command, in a fresh clone of commit 7ebb3e8 with an
empty ``build/`` folder and an empty ``HOME``, beside the locked specification. It made
the four syntheses and the copies of releases 1.5, 1.3 and 1.1, then laid out release
1.6 and rebuilt releases 1.1 to 1.5 in two lanes side by side, each build on 8 threads in
a folder of its own (release 1.6 then releases 1.1 and 1.2, release 1.5 then releases 1.3
and 1.4), checked the five earlier final DEFs against their releases, ran the whole
sign-off of release 1.6's configuration (``signoff/furling_lwc.toml``) with ``--record``,
and then the project's own checks on release 1.6. It took 4,201 s (70 minutes): the
builds 22 minutes, sign-off 50 minutes and the own checks 2 minutes. Sign-off ran
slower than in "Sign-off 10" (33 minutes), since the mutant draws of "Mutants 4" ran
on four threads beside it. Every step passed.

.. code-block:: text

   dcc18ed3fe2c300a32cc64f78b5397c182284f76a4769040c444b56cf41af445  build/release_1_2/final/furling_lwc.def
   8a97cfa30587aa6e9d4a47dd25a8d99ced024fb8dd432d9e2e64cad7c6a6b894  build/release_1_2/eco/final/furling_lwc.def
   218bf34c3bc86f30593cce1ad10a6c4129e1964fdb1de07600b02f13718c7293  build/release_1_3/final/furling_lwc.def
   22a64e3bbf13ecc6a555c5d06ae881f46f726329d9db99df161b7730e9d04afe  build/release_1_4/final/furling_lwc.def
   2795d7fea03b04f45b519815f263d37189625fd2d1495dab3c31df3bdd0c62a3  build/release_1_5/final/furling_lwc.def
   13c06dc9f9cc8ae7a8d5ba77daac6ccc80f067704975c8181207c9f8c147c07a  build/flow/final/furling_lwc.def

The first five are the final DEFs of releases 1.1 to 1.5 ("Sign-off 9", "Sign-off 10").
Release 1.5 was built from copies of the sources with ``eco/release_1_6/`` taken out,
and release 1.3's copies from release 1.5's. Release 1.6's final DEF is that of the
working tree's build of the RTL of 7979a84 with the same scripts, which was built
twice, from the floorplan and again from the placement, with the same DEF, and from
which the views were made ("Views 10").

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    6 of 6 items passed, 42 s
   PASS  grid         7 of 7 items passed, 43 s
   PASS  design       14 of 14 items passed, 69 s
   PASS  crossings    14 of 14 items passed, 198 s
   PASS  equiv        6 of 6 items passed, 252 s
   PASS  macros       7 of 7 items passed, 253 s
   PASS  lvs          7 of 7 items passed, 302 s
   PASS  rtl          6 of 6 items passed, 635 s
   PASS  bench        18 of 18 items passed, 636 s
   PASS  coverage     5 of 5 items passed, 864 s
   PASS  parasitics   3 of 3 items passed, 991 s
   PASS  electrical   19 of 19 items passed, 992 s
   PASS  slack        72 of 72 items passed, 996 s
   PASS  corners      14 of 14 items passed, 997 s
   PASS  routing      6 of 6 items passed, 1127 s
   PASS  power        5 of 5 items passed, 1257 s
   PASS  ir           2 of 2 items passed, 1394 s
   PASS  drc          3 of 3 items passed, 1504 s
   PASS  gatesim      24 of 24 items passed, 1606 s
   PASS  mutants      2 of 2 items passed, 1870 s
   PASS  clocks       27 of 27 items passed, 3021 s
   PASS  exceptions   3 of 3 items passed, 3021 s
   PASS  constrained  26 of 26 items passed, 3022 s
   PASS  sdc          32 of 32 items passed, 3024 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS furling_lwc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check compares the limits file alone, since the specification unlocked the
bench and model for this release. The bench check ran the twelve runs at the periods
they state (0.625, 0.6452 and 0.6667 ns). Figures from its report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.5 ("Sign-off 10")
   * - Setup FULL, SS / TT / FF
     - +20.0 / +116.7 / +164.2 ps
     - +21.2 / +115.2 / +160.8 ps
   * - Setup HALF, SS / TT / FF
     - +85.6 / +184.3 / +231.3 ps
     - +95.2 / +193.2 / +238.0 ps
   * - Hold at FF, FULL / HALF / SHIFT
     - +9.6 / +9.6 / +10.1 ps
     - +10.1 / +10.1 / +10.1 ps
   * - Hold at SS, every mode
     - +30.5 ps
     - +29.2 ps
   * - Static drop, VDD / VSS
     - 0.911% / 1.100%
     - 1.29% / 1.26%
   * - Workload power at TT, cells and tree
     - 164.7 mW, 56.3 mW (108.4 mW in the SRAM views)
     - 164.9 mW, 56.5 mW
   * - Cells at synthesis (sign-off's count), placed
     - 59,692, 73,323
     - 59,415, 73,467
   * - Router violations, judged DRC markers, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - Throughput at x16 in FULL
     - 127.14 bytes/ns
     - 127.14 bytes/ns
   * - Coverage, lines and branches
     - 99.58%, 97.61%
     - 99.6%, 97.6%
   * - Mutants, all and control (default draw)
     - 96.7%, 95.0%
     - 96.7%, 95.0%

The goals check held the die to the locked bound and to release 1.5's die area goal,
which release 1.6 keeps (24,033 um2).

Own checks
----------

.. code-block:: text

   xcheck         pass      0 s
   slvt_share     pass      1 s
   bench_assert   pass     17 s
   bench_mutations pass     34 s
   gate_duty      pass      1 s
   gate_enables   pass      1 s
   scan_sim       pass     20 s
   clock_report   pass      5 s
   equivalence    pass     18 s
   drop_straps    pass      1 s
   check_floorplan pass      1 s
   port_buffers   pass      5 s
   port_buffers_fails_1_5 pass      2 s
   centre_line    pass      7 s

Lines from their logs:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with
     registers free (not paired one to one), assuming inputs held at constants: scan_en=0, test_mode=0
   SLVT share  5.3%, limit 35%: pass
   SCAN SIM: clocks running, first stages random, 48 of 48 chains intact
   PASS starting utilization 57.07% (13313.0 um2 of 23327.4 um2), within 0.5 point of 57%
   port buffers: PASS          (every buffer the first cell on its port's net, at most 6.38 um from its pin)
   port buffers: FAIL, 13 ports   (release 1.5's final DEF, as required)

The clock report, on the sign-off SPEF that it found newest:

.. code-block:: text

   mode   corner  domain    figure          ps  limit
   full   slow    core      insertion    331.7    380
   full   slow    core      skew          37.0     60
   full   slow    pclk      insertion    266.4    380
   full   slow    pclk      skew          33.2     60
   half   slow    core      insertion    418.4    450
   half   slow    core      skew          37.0     60

The centre-line report of the same build:

.. code-block:: text

   global route, as the flow reports it        1429 gcell edges over (782 within 27.1 um of the line)
   after the repairs on global routes           679
   routed: demand against tracks usable across: 2267 of 2838 (80%); M2 551 of 897 (61%),
     M4 874 of 837 (104%), M6 842 of 1104 (76%)
   farthest ren_in pin: lane 15, 126.03 um from E (Manhattan); longest routed way: lane 15,
     169.02 um; the plan allows 120 um

Not run here: the static drop at the SRAM view's power, the views ("Views 10") and the
mutant draws at seeds 1 to 4 ("Mutants 4"). The drop at the view's power was run with
``make drop_view_power`` on the working tree's build of the same final DEF, with the
activity of a fresh gate-level workload run, and passed (7.375 mW in each SRAM):

.. code-block:: text

   case         net  macro_mw  worst_mv  worst_pct  where
   view         VDD     7.375     11.63      1.661  over g_lane[15].u_fifo.u_sram.u_macro
   view         VSS     7.375     11.48      1.640  over g_lane[14].u_fifo.u_sram.u_macro
   calibration  VDD     1.500      6.50      0.929  over g_lane[15].u_fifo.u_sram.u_macro
   calibration  VSS     1.500      7.45      1.064  1.8 um from g_lane[5].u_fifo.u_sram.u_macro

The clock report reads the newest sign-off SPEF, as in earlier releases.
