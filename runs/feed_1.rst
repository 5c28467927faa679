Feed 1
======

Release 1.8's first layout ("Sign-off 14", final DEF ``29686d76...``) missed two
figures that release 1.7's layout met: sign-off read 2.13% of static drop on
VSS (2% allowed), and the own clock report read 61.5 ps of core skew at SS (60
ps allowed). This record gives what was read on that layout, the causes, the
changes to the tree stage and the trial builds that judged them. The layout
that carries the changes is judged in "Sign-off 15".

Static drop
-----------

Every cell that drives a clock net in Sign-off 14's final database was set
against the M5 stripes of each rail that cross its row segment (a scratch scan
of the database, since committed as ``make check_clock_feed``), and joined with
the instance voltages of sign-off's ir check (``ir/VDD.voltage.csv``,
``ir/VSS.voltage.csv``). "Outside" is how far the cell's middle stands beyond
the segment's first or last stripe of a rail, where the 18 nm M1 and M2 rails
feed it from one side only.

Of 1,426 clock cells, 161 stood more than 1.35 um outside, the farthest 5.08
um. The worst points of the die on both rails were such cells, most at the west
end of a row segment that starts beside an SRAM column (x = 82.46, 109.62,
136.73, 163.89 and 190.99 um), where the first stripe pair stands about 5 um
inside the segment:

.. list-table::
   :header-rows: 1

   * - Cell
     - VDD mV
     - VSS mV
     - x um
     - outside, VDD / VSS um
   * - core root buffer ``clkbuf_0__015616_``
     - 4.66
     - 14.72
     - 111.08
     - 3.89 / 3.70
   * - ``core_pll`` root ``clkbuf_0_core_pll``
     - 4.04
     - 13.26
     - 111.73
     - 3.25 / 3.05
   * - level-4 buffer ``clkbuf_4_1__f__015616_``
     - 9.03
     - 9.00
     - 191.70
     - 4.27 / 4.08
   * - leaf ``clkbuf_leaf_171__015616_``
     - 2.84
     - 8.91
     - 83.97
     - inside / 3.81
   * - level-5 buffer ``clkbuf_5_8__f__015616_``
     - 4.18
     - 8.71
     - 84.56
     - inside / 3.22

The divider flop beside the root read 14.90 mV, the worst of the die. Release
1.7's layout had its root cluster under a stripe (1.206%). Trial 4 of "Layout
1.8" moved only the core root onto a stripe and read 1.29% on VDD and 1.38% on
VSS, with the worst points then at other clock buffers on such segment ends.

The mend applies to every clock cell: after the tree is built, each cell that
drives a clock net is moved inward to a free site within 1.35 um of its
segment's outermost stripes (``FLOW_CLOCK_FEED_REACH``, a quarter of the 5.4 um
pitch, where a rail fed from one side has the resistance of the middle of a bay
fed from both) and kept there (firm); each tree's level-0 buffer, the FULL gate
and the rate mux go onto the nearest stripe pair. Cells that legalization
pushes back out go in again, up to three rounds, and the stage fails if any is
left. The rule runs again after the useful-skew step, whose one-flop buffers
also drive clock nets.

Core skew
---------

Clock arrivals of every sink were read at SS in FULL on trial 3 (Sign-off 14's
layout) at the tree stage, with the stage's placement estimate, and on the
final DEF with sign-off's SS SPEF:

.. list-table::
   :header-rows: 1

   * - Sinks
     - tree stage
     - routed
   * - lane 3's SRAM read clock, the earliest once routed
     - 275.5 ps
     - 264.1 ps
   * - earliest sink at the tree stage (lane 15's SRAM read clock)
     - 275.0 ps
     - 269.9 ps
   * - earliest register
     - 295.6 ps
     - 285.4 ps
   * - latest register (lane 11's ``record_rgray[2]``, delayed by the
       useful-skew step)
     - 328.1 ps
     - 325.6 ps
   * - domain skew, SRAM pins counted
     - 53.1 ps
     - 61.5 ps

From the estimate to the routed layout the SRAM read clocks came 1.5 to 12.0 ps
earlier (7.1 on average), the registers 6.6 ps earlier on average, and the
latest registers, each behind a one-flop buffer of the useful-skew step, only
about 2.5 ps earlier. The useful-skew step had allowed a delayed register up to
55 ps after the earliest register (325.4 ps at that step), but the 60 ps bar of
the clock report also counts the SRAM clock pins, which the tree clocks about
20 ps ahead by design. The window now counts from the domain's earliest sink,
SRAM pins included, and is 50 ps, which leaves 10 ps for what routing moves.

Scan enable slew
----------------

On trial 5 (the feed rule without the scan enable change) sign-off's
electrical check failed: 0.328 ns of slew at
``u_clock_reset.g_lane[11].u_pclk_gate.u_icg/SE`` in FULL, HALF and SHIFT at SS,
against 0.32 ns. Sign-off 14 had read the block's worst slew at the same pin,
0.305 ns. The scan enable's tree is built by location ahead of the clock tree,
and the tree builder then moves clock gates: on release 1.8's placement 59 SE
pins, all of clock gates, ended 20 to 134 um from the leaf buffer that feeds
them, lane 11's pclk gate at 134 um, and the feed rule had moved that gate 2.4
um further. The tree stage now hangs every SE load more than 20 um from its leaf
buffer on the nearest leaf buffer.

Trials
------

Each trial ran from the tree stage on a copy of trial 3 of "Layout 1.8"
(``FLOW_WORK=build/trial_N``, its placement and netlist, 8 threads), through the
routed repair, power recovery and the final database.

=======  ===============================  =============  =============  ==============
Build    Tree stage                       FULL SS after  core skew SS,  sign-off checks
                                          recovery       own report
=======  ===============================  =============  =============  ==============
trial 3  release 1.8 as signed in         +19.9 ps       61.5 ps        Sign-off 14:
         Sign-off 14                                                    ir failed
                                                                        (2.13% VSS)
trial 5  feed rule (tree cells), window   +20.5 ps       51.9 ps        ir passed (VDD
         from the earliest sink at 50 ps                                0.856%, VSS
                                                                        0.847%); slack
                                                                        and power
                                                                        passed;
                                                                        electrical
                                                                        failed (SE
                                                                        slew 0.328 ns)
trial 6  and the useful-skew buffers      +20.8 ps       50.8 ps        not run
trial 7  and the scan enable re-hung      +21.2 ps       50.7 ps        as Sign-off 15
=======  ===============================  =============  =============  ==============

Trial 5's tree stage moved 158 of 1,336 clock cells (12 roots onto a pair),
with the farthest 5.055 um outside before the move; legalization left 2 beyond
the reach in its first round and none in its second. Its useful-skew step
delayed 75 of 187 sinks (95 of 143 on trial 3), latest allowed 332.3 ps. In its
final layout the 19 useful-skew buffers at the segment end at x = 82.46 um stood
up to 5.08 um outside, which trial 6's second pass mended: 19 moved, none left,
and ``make check_clock_feed`` on trial 6's final DEF: 1,406 clock cells, the
farthest 1.344 um outside. On Sign-off 14's final DEF the same check fails with
161 of 1,426 over.

Trial 5's sign-off checks ran with ``--only ir,slack,electrical,power`` on a
copy of the configuration that names its files: the worst drop moved from the
core root to the SRAMs of lanes 15 and 14 (5.99 and 5.93 mV); the worst clock
cell read 5.15 mV on VSS. FULL setup at SS +17.9 ps, hold at FF +10.8 ps, 166.7
mW.

Trial 7's tree stage hung 59 of 59 SE loads over 20 um on a nearer leaf; in its
final layout no SE pin stands more than 19.8 um from its leaf buffer, and
``make check_clock_feed`` reads 1,434 clock cells, the farthest 1.344 um
outside. After power recovery: FULL setup at SS +21.2 ps, HALF +31.3 ps, hold
at FF +12.0 ps. Own clock report on its final DEF (extracted with the
platform's rules): core skew 50.7 ps at SS in FULL and HALF, ``pclk`` 39.0 ps,
core insertion 324.0 / 395.2 ps, ``pclk`` 283.3 ps.
