Hold 1
======

The layout of "ECO 1" met hold with 7,239 hold buffers: 3,020 from the repair after
the clock tree, 2,253 from the repair on global routes and 1,966 from the routed repair
in the ``eco`` stage. This run found why there were so many, removed the surplus at
its causes, and rebuilt the layout with ``make flow`` from the same netlist. The stage
counts below are from the flow logs of both runs. The classes come from
``make hold_buffers``, which counts each hold buffer string by the pin that it ends at
and the driver ahead of it, on the databases of each stage; the figures for "ECO 1"
were counted with the same logic on that run's databases. The PIPE input registers
show there as scan flop D pins driven from a delay cell, the input buffer that the
flow puts on each port.

Surplus in the repair
---------------------

The router's hold repair pads ends that already meet the hold margin unless it is told
not to. In the ``eco`` stage all scenes met the 10 ps margin after 720 buffers, and the
other 1,246 were padding. The same happened, less visibly, after the tree and on global
routes. The repair in all three stages now inserts buffers only where an end misses the
margin (the option lives with the router's make include in ``tools/``). To pass the
option on global routes, the repair there moved from the stock step into the stage's
own hook, with the same calls in the same order.

On global routes the repair now mends hold only where an end misses outright (a hold
margin of 0 there). Padding every end to the margin on estimated wires, and then again
on the routes in the ``eco`` stage, added 404 to 910 buffers at the global route stage
in trials that differed only in small placement changes. The routed repair brings every
end to the margin on extracted wires.

Hold buffers after the tree, by class
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - ECO 1 (10 ps)
     - Hold 1 (12 ps)
     - Needed because
   * - SRAM write data, address and enable
     - 1,001
     - 907
     - the macro asks 50 ps of hold (55 ps with its 10% derate) against the clock
       it is given 20 ps early, more than a flop's clock-to-output beside it
   * - Scan inputs (SI) within a tree
     - 831
     - 1,009
     - each hop of a chain is a short wire, and hold at SI must meet the margin under
       the local skew in FULL and again in SHIFT
   * - PIPE input registers
     - 1,070
     - 574
     - see below
   * - SRAM read address and enable, other logic
     - 118
     - 100
     - short paths between core registers
   * - Total after the tree
     - 3,020
     - 2,590
     -

The hold margin rose from 10 to 12 ps in this run (see "Margin" below), which is why
the scan-input class grew: most hops of a chain meet hold by a few picoseconds.

PIPE input registers. A PIPE input may change right at the mean ``pclk`` arrival, so
each input register had to absorb the 5% derates of the whole tree, about 30 ps at FF,
with its own place in the tree on top. The tree now clocks the 1,072 PIPE input
registers 20 ps ahead of the other ``pclk`` registers, as it already did the SRAMs. This
is built as skew and stays inside the port skew limit (50 ps for ``pclk``) and the 60 ps
domain skew. The registers that still need a buffer sit late within their lane's gated
branch. An earlier tap would push the domain skew, which includes the SRAM clock
pins, past 60 ps.

Crossings between trees need no buffer in FULL or HALF, because hold is not checked
between unrelated clocks. The 16 buffers ahead of synchronizer and rate mux flops are
on paths within one clock.

Scan chains and trees
---------------------

"ECO 1" put 31 scan-input hold misses in SHIFT down to chains that cross from one tree
to another. That was wrong. The stitch groups flops by the clock root that they reach,
and the chain list of this layout was read against the timer: each of the 48 chains,
15,015 flops in all, has one clock. The 31 misses at SS were all at the heads of
chains, from the ``scan_in`` ports. In SHIFT those ports are budgeted against the mean
``scan_clk`` arrival over all three trees (with the ring tree about 140 ps earlier than
the others), with no minimum delay, so the first flop of a chain on the core or
``pclk`` tree misses by the derates of its tree and its place in it. The same holds for
the ``ring_out`` and ``scan_out`` output hold misses, launched from the early ring
tree. These misses stay with the ``eco`` stage, which repairs them in SHIFT. The
specification's rule, that every chain stays inside one tree, holds, and no lockup
latch is needed.

Slew on held nets
-----------------

With the PIPE registers early the tree builder moved the ``pclk`` test mux to
another place. The select inverter in front of it, on a net that ``test_mode`` holds
constant in every mode and that no repair therefore sizes, was left 81 um away. A quick
sign-off (``--only slack,electrical``) found 0.50 ns of slew there against 0.32 ns,
and 0.39 ns on the enable of the rate mux's HALF gate, which is constant in FULL, the
mode in which the earlier stages repair. Moving the select inverters to their muxes
left a buffer that the tree builder had put behind one of them far away (0.45 ns), so
the three select inverters now take a strong size (INVx4) after the tree instead. The
``eco`` stage runs a design repair with every mode loaded, which mends the HALF gate's
enable. The next quick sign-off found 0.325 ns at the ``scan_clk`` input of the
``pclk`` test mux, which the port drove over about 150 um, so ``scan_clk`` now gets a
strong buffer (BUFx12f) at its port after the tree. The quick sign-off after that
passed slack and electrical.

Margin
------

With the padding gone, hold at FF sat right at the 10 ps margin in the flow's own
routed timing, and a quick sign-off (``--only slack,electrical``) read 7.3 ps in SHIFT,
8.2 in HALF and 9.3 in FULL: sign-off reads hold up to 3 ps below the flow. Hold must
stay at least 8 ps positive at FF in every mode, so the margin is now 12 ps in every
stage. The quick sign-off on the final layout read 9.9 ps (FULL), 8.6 ps (HALF) and
8.8 ps (SHIFT) at FF.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1 (Sign-off 3)
     - Hold 1 (Sign-off 4)
   * - Hold buffers after the tree
     - 3,020
     - 2,590
   * - Hold buffers on global routes
     - 2,253
     - 169
   * - Hold buffers in the ``eco`` stage
     - 1,966 and 3 delay cells
     - 296 and 3 delay cells
   * - Hold buffers in the layout
     - 7,239
     - 3,055
   * - Placed cells
     - 83,093
     - 78,260
   * - Cell area
     - 12,628 um2
     - 12,407 um2
   * - Workload power, TT
     - 200.8 mW
     - 200.7 mW
   * - Worst hold at FF, FULL / HALF / SHIFT
     - +12.2 / +12.2 / +12.2 ps
     - +9.9 / +8.6 / +8.8 ps
   * - Worst setup at SS, FULL / HALF
     - +16.2 / +52.7 ps
     - +14.1 / +74.9 ps

The sign-off figures are from "Sign-off 3" and "Sign-off 4". The hold buffer counts
are from the flow logs and from ``make hold_buffers``.

Not checked
-----------

The scan-input class was not reduced at its cause. A chain order that follows the
clock arrivals, or a restitch after the tree by leaf, might remove part of it, and was
not tried. The SRAM write class would need the write clock pins earlier than 20 ps,
which the 60 ps domain skew, counted with the SRAM clock pins, does not leave room for.
