Power 2
=======

Release 1.1 takes power out of the release 1.0 layout at the causes found in
"Power 1": SRAM clocks that run in every cycle, core-side banks that load in
every cycle, and the tree and repair cells behind them. Three levers went in,
each judged with ``make power_estimate`` before the whole sign-off. The
estimate runs the bench's workload on the stage's netlist without delays, reads
that activity and the TT libraries in the router's timer, and counts each SRAM
at its view's clock-pin energy plus the configuration's 1.5 mW ("Power 1" gives
its calibration: within 0.5% of sign-off in total and 1.3% in cells and tree on
a final database). A stage is compared only with the same stage of the other
layout.

Levers
------

Test muxes whole ("CTS 2", release 1.0.1). The tree builder no longer copies
the test muxes. This was a timing fix, and its power effect is small.

Clock gating (RTL, specification section "Clock gating", review in the design
review's clock gating table). A gate beside each SRAM port opens its read clock
only in cycles that read (64.4% of core cycles on the workload) and its write
clock only in cycles that write (96.6% of ``pclk`` cycles). The read register,
the output register, the skid entries, the slot selects, the record heads and
queue, the counter snapshot and the lane maps each load through a gate of their
own. There are 406 gates, against 226. The SRAM clock pins now see 1.93 G
transitions per second each on ``rclk`` and on ``wclk``, against 3.00 and 2.00.

Recovery on the routed database (``flow/recover.tcl``, "Recover 1"). Cells
with slack take smaller drives and slower threshold voltages, LVT and SLVT
registers take RVT where the paths allow, hold buffers and the clock network
stay as they are, and the changed nets are routed again.

Figures
-------

Estimates, in mW at TT on the workload. Release 1.0.1 is the clean build of
"Sign-off 5"; release 1.1 is the working tree's ``make flow`` at 2f5c73d,
whose final DEF is the one that "Sign-off 6" signed off.

.. list-table::
   :header-rows: 1

   * - Database
     - Total
     - SRAMs
     - Cells and tree
   * - 1.0.1, after the tree
     - 197.87
     - 134.52
     - 63.35
   * - 1.1, after the tree (gating)
     - 165.54
     - 110.18
     - 55.36
   * - 1.0.1, final
     - 201.10
     - 134.71
     - 66.39
   * - 1.1, routed ECO, before recovery
     - 168.12
     - 110.42
     - 57.70
   * - 1.1, final (after recovery)
     - 167.42
     - 110.41
     - 57.01

By class, final databases, mW:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0.1 cells
     - 1.0.1 mW
     - 1.1 cells
     - 1.1 mW
   * - Flops
     - 15,496
     - 28.53
     - 15,497
     - 23.38
   * - Clock tree buffers
     - 1,290
     - 16.95
     - 1,207
     - 13.74
   * - Clock gates
     - 226
     - 1.29
     - 406
     - 2.39
   * - Timing repair buffers
     - 5,050
     - 6.62
     - 4,911
     - 6.07
   * - Hold buffers
     - 2,617
     - 0.87
     - 3,622
     - 0.89
   * - Port and slew buffers
     - 3,692
     - 1.91
     - 3,567
     - 1.59
   * - Other logic
     - 48,515
     - 10.20
     - 44,218
     - 8.95

By unit, final databases, mW (SRAMs in the FIFOs):

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.0.1
     - 1.1
   * - Deskew FIFOs with SRAMs
     - 127.44
     - 98.49
   * - Lane front ends
     - 16.56
     - 17.09
   * - Crossbar
     - 15.69
     - 14.60
   * - Bus output
     - 9.35
     - 7.29
   * - Link controller
     - 3.82
     - 3.09
   * - Counter snapshot
     - 1.24
     - 0.34
   * - Others and ports
     - 2.99
     - 2.52

The gating saved 32.3 mW after the tree, 24.3 of it in the SRAMs and 8.0 in
cells and tree. The recovery took a further 0.69 mW from cells and tree, less
than "Recover 1" found on 1.0.1 (1.2 mW), since fewer paths on the gated
layout had slack. It moved the SLVT share from 8.3% to 5.1%
(``scripts/slvt_share.sh`` on each netlist) and cost setup: the flow read
+7.3 ps at SS in FULL before it and +4.9 ps after.

Hold buffers rose from 2,617 to 3,622, nearly all on scan inputs
(``make hold_buffers``: 1,623 on SI from a scan flop, against 838). Each chain
still runs by location, and its hops now cross from one gated branch to
another, whose arrivals differ more than those of one free branch. A stitch in
gate order was not tried. They cost 0.89 mW.

Sign-off
--------

Sign-off's power check, in mW at TT on the workload, with each SRAM at its
view's clock-pin energy plus the 1.5 mW that the configuration adds:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - "Sign-off 4" (1.0)
     - "Sign-off 5" (1.0.1)
     - "Sign-off 6" (1.1)
   * - Workload power
     - at most 180
     - 200.7
     - 200.2
     - 166.6
   * - SRAMs
     - (reported)
     - 134.7
     - 134.7
     - 110.4
   * - Cells and tree
     - at most 58.0
     - 66.0
     - 65.5
     - 56.2
   * - Sequential cells
     -
     - 29.0
     - 28.4
     - 23.2
   * - Combinational cells
     -
     - 20.4
     - 19.2
     - 17.1
   * - Clock network
     -
     - 16.5
     - 18.0
     - 16.0
   * - Leakage
     -
     - 2.2
     - 2.2
     - 2.2

Cells, area, hold buffers and SLVT share, from the same runs: 78,260, 77,584
and 74,135 placed cells; 12,407, 12,315 and 11,959 um2; 3,055, 2,617 and 3,622
hold buffers; 12.6%, 8.0% and 5.1% SLVT. Both power targets are met. The
estimate read cells and tree 0.8 mW above sign-off on the 1.1 final database
(57.01 against 56.24), within its calibration.

Not tried
---------

Restitching the scan chains by clock gate, sizing registers down, a tree with
fewer leaf buffers (one trial with a wider slew aim gave 784 core leaf buffers
in place of 504 and was dropped), gating the lane front ends (their clock gate
is open in every ``pclk`` cycle on the workload), and recovery at earlier
stages.
