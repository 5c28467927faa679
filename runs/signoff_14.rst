Sign-off 14
===========

``make signoff`` was run once, as one command, in a fresh clone of commit 12d3fa9
(``/work/s14``) with an empty ``build/`` folder and an empty ``HOME``, beside the locked
specification. It synthesized and laid out release 1.8 on 8 threads (about 28 minutes, final
DEF ``29686d76...``, the same as the trial build of "Layout 1.8"), ran the whole sign-off of
the project configuration with ``--record`` (about 92 minutes, of which the exception audits
of HALF and SHIFT at SS took the last 45), the extra bench in sign-off's bench check, and the
project's own checks. The target ended "signoff failed: run own".

.. code-block:: text

   SIGNOFF FAIL furling_lwc (not signed off): 23 passed; failed: ir; open: bench, coverage,
     mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  ir           1 of 2 items passed, 2775 s
           fail drop/VSS: 2.1287 % (at most 2), 14.9 mV at u_clock_reset.u_core_div2.divided$_DFF_P_ (110.322, 66.96)
   PASS  slack        72 of 72 items passed, 2534 s
   PASS  clocks       27 of 27 items passed, 5529 s
   PASS  constrained  26 of 26 items passed, 5529 s
   PASS  exceptions   3 of 3 items passed, 5530 s
   PASS  sdc          32 of 32 items passed, 5533 s
   SIGNOFF PARTIAL furling_lwc-extra (not signed off): 2 passed (design 14 of 14, bench 11 of 11)
   failed: bench_mutations clock_report (logs in build/checks)

Open as listed: ``stall`` in bench, and coverage, mutants and the gate-level runs of
``stall``, which need it ("Bench 1.8"). Every other check passed or had nothing to judge:
lock, design, size, placement, grid, structure, crossings (15 of 15), LVS, equiv, macros,
rtl, routing, parasitics, electrical (19 of 19), corners, power, DRC, goals (4 of 4).
The exception audit notes that the false paths inside one clock in the FULL and HALF SDCs
need the project's proof; the SDCs give it beside them (a reset synchronizer's output only
rises at a clock edge, and a rising reset pin passes no clear arc).

The static drop
---------------

VSS reads 14.9 mV at the core divider flop, and 14.7, 13.3 and 12.5 mV at the core root
buffer ``clkbuf_0__015616_``, the ``core_pll`` root buffer and the HALF clock gate, all in
the row at y = 66.96 um between x = 109.67 and 112.0 um. The row segment starts at
x = 109.674 um, right of an SRAM's halo, and the M5 VSS stripe at 109.57 um lies outside it,
so the segment's first VSS stripe is at 114.97 um. The tree builder placed the root there,
and the rate mux follows the FULL gate. In release 1.7 the same cells stood at x = 103.9 um,
under a stripe. The next point of the die reads 9.0 mV (1.29%). VDD passed. The miss is
listed in ``tb/pending``, and ``FLOW_ROOT_FEED`` ("Layout 1.8") moves the cluster onto a
stripe; it is off, since no whole sign-off has run with it.

Own checks
----------

Passed: xcheck, slvt_share (18.7%), bench_assert (17 of 17 runs), gate_duty, gate_enables,
scan_sim, equivalence ("netlist equal to the RTL"), drop_straps, check_floorplan (57.07%),
port_buffers and its failing cases, centre_line, check_scan_enable (15,585 of 15,585 SE
pins) and its failing case.

``bench_mutations`` failed: ``mutant_lane9_seed_logical0.patch`` no longer applied, because
the lane front gained a port beside the patched line. The copy was rewritten with the same
fault (eb6fab9), and ``make bench_mutations`` then reported 15 mutations, 0 failures.

``clock_report`` failed on core skew at SS, 61.5 ps against 60 ps in FULL and in HALF, from
lane 3's SRAM read clock, which the tree taps early, to the latest register (56.2 ps in
release 1.7). It read the TT SPEF for both corners; with each corner's own SPEF (the report
from commit 208aba4, run on the same build) the figures are the same, since ASAP7 has one set of extraction
rules. The miss is listed.

Figures
-------

==============================  ==========================
Figure                          Release 1.8
==============================  ==========================
FULL setup SS / TT / FF         +20.2 / +95.1 / +141.5 ps
HALF setup SS / TT / FF         +43.5 / +157.8 / +198.6 ps
hold FF / SS (every mode)       +9.9 / +27.4 ps
core insertion FULL / HALF, SS  325.6 / 394.6 ps
pclk insertion SS               281.7 ps
skew core / pclk, SS            61.5 / 41.2 ps
power, TT workload              167.7 mW (SRAMs 108.5 mW)
static drop VDD / VSS           passed / 2.13%
cells, synthesis / placed       59,478 / 74,257
utilization, start / final      57.07% / 68.6%
throughput at x16, FULL         127.2 bytes/ns
==============================  ==========================

``runs/signoff.csv`` is the file that this run recorded.
