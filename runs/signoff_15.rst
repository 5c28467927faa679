Sign-off 15
===========

``make signoff`` was run once, as one command, in a fresh clone of commit 4ab5ab1
(``/work/s15``) with an empty ``build/`` folder and an empty ``HOME``, beside the locked
specification. It synthesized and laid out release 1.8 with the tree stage's rules of "Feed 1"
on 8 threads (about 19 minutes, final DEF ``b0c997ec...``, the same file as trial 7 of "Feed
1"), ran the whole sign-off of the project configuration with ``--record`` (about 86 minutes,
the exception audits of HALF and SHIFT at SS the longest part), the extra bench in sign-off's
bench check (4 minutes) and the project's own checks (3 minutes). The target ended with exit 0.

.. code-block:: text

   SIGNOFF OPEN furling_lwc (not signed off): 24 passed; open: bench, coverage, mutants,
     gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  bench        17 of 18 items passed, 2835 s
           fail run/test=stall: BENCH FAIL (6 errors), after: ERROR 11353.130 ns [stall] drop
           after the clear: the model cannot tell from the ports whether a record was dropped
   OPEN  gatesim      22 of 24 items passed, 3481 s
           fail synth/test=stall, fail final/test=stall
   PASS  ir           2 of 2 items passed, 3180 s
           drop/VDD 0.85614 % (at most 2), 5.99 mV at g_lane[15].u_fifo.u_sram.u_macro (212.89, 57.12)
           drop/VSS 0.84757 % (at most 2), 5.93 mV at g_lane[14].u_fifo.u_sram.u_macro (212.89, 29.04)
   PASS  electrical   19 of 19 items passed, 2120 s
   PASS  slack        72 of 72 items passed, 2126 s
   PASS  clocks       27 of 27 items passed, 5151 s
   PASS  constrained  26 of 26 items passed, 5151 s
   PASS  exceptions   3 of 3 items passed, 5152 s
   SIGNOFF PARTIAL furling_lwc-extra (not signed off): 2 passed (design 14 of 14, bench 11 of 11)

Open, all as listed in ``tb/pending``: ``stall`` in bench, and coverage, mutants and the
gate-level runs of ``stall``, which need it ("Bench 1.8"). Every other check passed or had
nothing to judge: lock, design, size, placement, grid, structure, crossings (15 of 15), equiv,
LVS, rtl, parasitics, corners, routing, power, DRC, macros, sdc (32 of 32), goals (4 of 4).
``tb/pending`` no longer holds rows for static drop or core skew, and neither figure needed one.

The worst static drop is now over the SRAMs of lanes 15 and 14 at the east edge, not at a
clock cell; the worst clock cell reads 5.26 mV on VSS (``clkbuf_5_8__f__015616_``, 1.33 um
outside its segment's first VSS stripe).

Own checks
----------

All 18 passed: xcheck, slvt_share (19.2%), bench_assert (17 of 17 runs), bench_mutations (15
of 15 caught), gate_duty, gate_enables, scan_sim, clock_report, equivalence, drop_straps,
check_floorplan (57.07%), port_buffers and its failing cases, centre_line,
check_scan_enable (15,585 of 15,585 SE pins) and its failing case, check_clock_feed (1,434
clock cells, the farthest 1.344 um outside its segment's outermost stripe) and its failing
case.

The clock report read each corner's sign-off SPEF:

=====================  ==========  ==========  ==========  ==========
Figure, SS             FULL        HALF        limit       Sign-off 14
=====================  ==========  ==========  ==========  ==========
core insertion         319.3 ps    390.3 ps    380 / 450   325.6 / 394.6
core skew              50.1 ps     50.1 ps     60          61.5
``pclk`` insertion     279.0 ps    279.0 ps    380         281.7
``pclk`` skew          38.1 ps     38.1 ps     60          41.2
``ring_clk`` skew      2.1 ps      2.1 ps      60          2.4
=====================  ==========  ==========  ==========  ==========

At FF core skew reads 32.0 ps and ``pclk`` skew 35.8 ps. The earliest core sink is lane 3's
SRAM read clock, the latest lane 11's read pointer register.

Figures
-------

==============================  ==========================  ==========================
Figure                          Sign-off 15                 Sign-off 14
==============================  ==========================  ==========================
FULL setup SS / TT / FF         +22.8 / +99.1 / +137.8 ps   +20.2 / +95.1 / +141.5 ps
HALF setup SS / TT / FF         +41.6 / +198.7 / +289.4 ps  +43.5 / +157.8 / +198.6 ps
hold FF / SS (every mode)       +11.2 / +26.0 ps            +9.9 / +27.4 ps
static drop VDD / VSS           0.856% / 0.848%             passed / 2.13%
power, TT workload              167.5 mW (SRAMs 108.5 mW)   167.7 mW (SRAMs 108.5 mW)
cells, synthesis / placed       59,478 / 74,081             59,478 / 74,257
utilization, start / final      57.07% / 68.5%              57.07% / 68.6%
routed demand across the        2,240 of 2,838 (79%),       2,271 of 2,838 (80%),
centre line                     M4 105%                     M4 106%
lockstep enable, farthest /     140.8 / 220.0 um            140.6 / 166.3 um
longest routed way
throughput at x16, FULL         127.2 bytes/ns              127.2 bytes/ns
==============================  ==========================  ==========================

HALF's worst setup path starts at ``core_rst_n`` at SS, TT and FF. ``runs/signoff.csv`` is the
file that this run recorded.
