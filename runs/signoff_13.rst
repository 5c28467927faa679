Sign-off 13
===========

``make signoff`` was run once, as one command, in a fresh clone of commit d30c8c9
(``/work/s13``) with an empty ``build/`` folder and an empty ``HOME``, beside the
locked specification. It made the five syntheses and the copies of releases 1.6, 1.5,
1.3 and 1.1, laid out release 1.7 and rebuilt releases 1.1 to 1.6 in two lanes, each
build on 8 threads (release 1.7, then 1.6, then 1.1 and 1.2; release 1.5, then 1.3 and
1.4), ran the whole sign-off of release 1.7's configuration with ``--record``, and the
project's own checks. It took about 75 minutes: the builds 26, sign-off 41 (its clock
check 2,424 s), the own checks 2.

The target ended with "signoff failed: release_1_2 defs". Release 1.2's functional
ECO stopped at its list of changed registers: the equivalence tool decides all 53
points in each sweep, but lists them by threads against a time budget, and under the
load of the other lane and of a CI run beside it each of its six sweeps listed the
same 48 (``flow/eco_functional.mk`` names this hazard; "Sign-off 12" listed all 53 in
its first sweep). ``make release_1_2`` was run twice more in the same checkout: the
first of those again listed 48 in six sweeps, the second listed all 53 from its
sweeps and built release 1.2's final DEF byte for byte. The seven final DEFs of the
checkout are then:

.. code-block:: text

   dcc18ed3fe2c300a32cc64f78b5397c182284f76a4769040c444b56cf41af445  build/release_1_2/final/furling_lwc.def
   8a97cfa30587aa6e9d4a47dd25a8d99ced024fb8dd432d9e2e64cad7c6a6b894  build/release_1_2/eco/final/furling_lwc.def  (third run)
   218bf34c3bc86f30593cce1ad10a6c4129e1964fdb1de07600b02f13718c7293  build/release_1_3/final/furling_lwc.def
   22a64e3bbf13ecc6a555c5d06ae881f46f726329d9db99df161b7730e9d04afe  build/release_1_4/final/furling_lwc.def
   2795d7fea03b04f45b519815f263d37189625fd2d1495dab3c31df3bdd0c62a3  build/release_1_5/final/furling_lwc.def
   13c06dc9f9cc8ae7a8d5ba77daac6ccc80f067704975c8181207c9f8c147c07a  build/release_1_6/final/furling_lwc.def
   736ec6a954933e5ef75a0dc136831d5750a87db8b4e236cfbe7565a34ab8b8d2  build/flow/final/furling_lwc.def

The first six are the final DEFs of releases 1.1 to 1.6 ("Sign-off 9", "Sign-off 10",
"Sign-off 11"). Release 1.6 was built from copies of the constraints and design
description with ``eco/release_1_7/`` taken out. Release 1.7's final DEF equals the
working tree's build of the same commit, from which "Views 12" was made.

Sign-off of release 1.7's configuration (``signoff/furling_lwc.toml``):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 42 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  grid         7 of 7 items passed, 56 s
   PASS  structure    6 of 6 items passed, 70 s
   PASS  lvs          7 of 7 items passed, 250 s
   PASS  macros       7 of 7 items passed, 345 s
   PASS  crossings    14 of 14 items passed, 400 s
   PASS  equiv        6 of 6 items passed, 495 s
   PASS  parasitics   3 of 3 items passed, 583 s
   PASS  electrical   19 of 19 items passed, 584 s
   PASS  slack        72 of 72 items passed, 587 s
   PASS  corners      14 of 14 items passed, 587 s
   PASS  rtl          6 of 6 items passed, 665 s
   OPEN  bench        17 of 18 items passed, 1062 s
   PASS  routing      6 of 6 items passed, 1422 s
   OPEN  coverage     1 of 2 items passed, 1430 s
   PASS  power        5 of 5 items passed, 1530 s
   PASS  ir           2 of 2 items passed, 1678 s
   OPEN  mutants      0 of 1 items passed, 1709 s
   PASS  drc          3 of 3 items passed, 1751 s
   OPEN  gatesim      22 of 24 items passed, 2110 s
   PASS  clocks       27 of 27 items passed, 2424 s
   PASS  exceptions   3 of 3 items passed, 2424 s
   PASS  constrained  26 of 26 items passed, 2424 s
   PASS  sdc          32 of 32 items passed, 2428 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN furling_lwc (not signed off): 24 passed; open: bench, coverage, mutants,
   gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

The four open checks are the rows of ``tb/pending``: the locked ``stall`` run fails at
625 ps ("Bench 1.7"), coverage and mutants need every run to pass, and the gate-level
runs of ``stall`` fail on both netlists from two random starts and from all ones, and
pass from the third start. Every other bench and gate-level run passed.

Figures (``report.json``), ps unless named:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup, FULL
     - +22.3
     - +97.5
     - +140.8
   * - Setup, HALF
     - +50.4
     - +164.2
     - +202.7
   * - Setup, SHIFT
     - +7,373.8
     - +7,555.3
     - +7,648.6
   * - Hold, every mode
     - +24.4
     - +16.4
     - +9.5

- Power at TT on the workload at 1.6 GHz: 168.7 mW, of which the SRAMs 108.5 mW, so
  60.3 mW in cells and the clock tree (bar 62.0 mW); clock 17.1 mW, leakage 2.3 mW.
- Static drop 1.206% (8.44 mV). At the SRAM view's power (``make drop_view_power`` in
  the same checkout afterwards): 1.659% on VDD and 1.638% on VSS.
- 60,055 cells at synthesis (sign-off's count 59,921), 75,606 placed, 15,591 registers;
  cell area 12,251.1 um2, utilisation 69.1%; die 219.24 by 109.62 um (24,033.1 um2).
- 0 router violations; DRC 0 judged markers on 49 of 242 windows; LVS clean; goals
  (die area, period 0.625 ns, throughput) met; throughput 127.20 bytes/ns.

Own checks (``build/checks``):

.. code-block:: text

   xcheck, slvt_share, bench_assert, bench_mutations, gate_duty, gate_enables, scan_sim,
   clock_report, equivalence, drop_straps, check_floorplan, port_buffers,
   port_buffers_fails_1_5, centre_line, check_scan_enable, check_scan_enable_fails_1_6: pass

   SLVT share  16.6%, limit 35%: pass
   PASS starting utilization 57.21% (13344.7 um2 of 23327.4 um2), within 0.5 point of 57%
   Verdict: EQUIVALENT (exit 0) ... netlist equal to the RTL

   clock report, SS:  core insertion FULL 316.6 (380), HALF 380.2 (450); pclk 285.0 (380);
                      skew core 56.2, pclk 34.8, ring_clk 5.7 (60)
                  FF: core insertion 199.5 and 231.8, pclk 191.3; skew 37.8, 29.8, 4.3

   centre line: global route overflow 827 gcell edges as the flow reports them (372 after
     the repairs), M6 747 tracks over; demand across the centre line on the routed wires
     2,145 of 2,838 usable tracks (76%), M4 861 of 837 (103%); on the global route 87%;
     lockstep enable: farthest ren_in lane 15, 146.83 um from E, longest routed way
     215.39 um (the plan allows 120 um)

The clock report reads the sign-off SPEF of the slow corner at both corners (a weak point
since release 1.3). The core skew is the SRAMs' clock pins, clocked 20 ps early by
design, against the latest register.

``runs/signoff.csv`` holds the figures that ``--record`` wrote.
