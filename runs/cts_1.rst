Clock tree 1
============

The clock tree was built on the placed netlist with ``make cts`` and judged in FULL,
setup at the slow corner and hold at the fast one. Five runs led to the present tree.
The figures below are from the last one, on the netlist synthesized from the RTL with
the registered-ready output stage (63,738 cells at synthesis, 81,124 as routed). The
stage takes about 56 seconds on 8 threads and 2.3 GB.

Tree
----

The tree is built from SLVT buffers (BUFx4 to BUFx16f, BUFx24 at the roots) with clock
wires estimated on M5 and a skew limit of 45 ps, which keeps a reserve for routing
under the 60 ps of the specification. Before the tree is built:

* every clock gate moves to the middle of its sinks, since the placer had left some
  lane gates over 100 um from their registers (the ``pclk`` gate of lane 13 stood at
  x = 59 um, its lane at x = 183 um);
* the SRAM clock pins get a latency of -20 ps, which the tree builds as skew, so that
  every macro is clocked about 20 ps ahead of its lane's registers;
* the divider flop is taken off the tree, to be put back on the ``core_pll`` port net
  after it;
* the scan enable is rebuilt as a tree of four levels by location (24 pins a leaf,
  12 below each upper buffer), in place of the chain of buffers and inverters, up to
  18 deep, that placement repair had made of it, and kept from later repairs;
* every data input keeps a port buffer.

After the tree the divider, its inverter and the HALF gate of the rate mux move beside
the FULL gate, which the tree builder had moved to the root, and the HALF gate takes
the FULL gate's size. The mode constraints are then read again with the clock tree
built, so that the port budgets count from the mean clock arrival, and setup and hold
are repaired with a hold margin of 10 ps.

.. code-block:: text

   cts: scan enable tree of 4 levels for 15239 pins, 555 buffers replaced
   cts: 1 divider flops taken off the tree: {u_clock_reset.u_core_div2.divided$_DFF_P_}
   cts: 32 SRAM clock pins set 20 ps early
   [INFO CTS-0901]  Latency 250.2 - 282.4 ps, skew 32.2 ps, largest slew at a register 44.3 ps
   cts: 5 cells of the rate mux moved beside u_clock_reset.u_rate_mux.u_gate0,
        u_clock_reset.u_rate_mux.u_gate1 is now ICGx3_ASAP7_75t_L

Results
-------

Latency is the late arrival at the slow corner, derate included, from the clock pin.
Skew is the spread of the register arrivals. The HALF figure was read on the routed
layout with the HALF constraints, where ``core_div2`` reaches its registers through the
divider.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - Routed
     - Target
   * - ``core_pll`` latency, FULL
     - 292.6 to 308.5 ps
     - 287.0 to 305.3 ps
     - at most 360 ps
   * - ``core_div2`` latency, HALF
     -
     - 388.6 ps at most
     - at most 450 ps
   * - ``pclk`` latency
     - 284.6 to 291.1 ps
     - 269.0 to 296.0 ps
     - at most 380 ps
   * - Skew, core / ``pclk`` / ``ring_clk``
     - 15.9 / 6.4 / 2.2 ps
     - 18.3 / 26.9 / 3.7 ps
     - at most 60 ps
   * - SRAM clocks ahead of their registers, ``rclk`` / ``wclk``
     - 19.3 / 21.1 ps
     - 17.9 / 20.7 ps
     - within the skew
   * - Setup WNS, slow, before and after repair
     - -2.3 / +9.9 ps
     - +10.1 ps
     - at least 0
   * - Hold WNS, fast, before and after repair
     - -25.6 / +10.0 ps
     - +10.0 ps
     - at least 0
   * - Clock buffers, core / ``pclk`` / ``ring_clk``
     - 676 / 494 / 26
     -
     -
   * - Hold buffers
     - 3,020
     - 5,273 with global route
     -

Before repair, 1,315 ``pclk`` ends missed hold, most of them PIPE input registers, whose
inputs arrive with no delay against the mean clock arrival, and the SRAM write inputs.
The setup misses were 2 core ends by 3.1 ps in all.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Finding
   * - 1a
     - LVT tree, SRAM clock pins taken off the tree and put back on the lane branch
       net closest to 30 ps ahead
     - The macro's 25 fF and its wire slowed the lane gates: ``pclk`` skew 75 ps after
       the tree, core latency 386 ps at global route, and 3,555 hold buffers
   * - 1b
     - Each SRAM clock behind a buffer of its own
     - Macros 30 to 80 ps late, since buffer and wire took 45 to 60 ps
   * - 1c
     - SRAMs on the tree with -20 ps as skew, SLVT buffers, gates beside their sinks
     - Core 290 to 312 ps routed, macros 19 ps ahead; SLVT saved 17 ps of mean
       latency against LVT with the SRAMs on the tree
   * - 1d
     - Scan enable tree rebuilt
     - 18 levels to 4, 855 buffers to 690
   * - 1e
     - Divider at the pin, HALF gate sized and placed as the FULL one, the divider and
       its inverter SLVT
     - HALF latency 850 ps to 392 ps; the divider had been balanced with the registers,
       so HALF passed the tree twice, and the HALF gate (ICGx1, 67 um from the merge)
       alone took 142 ps
   * - 1
     - Port buffers kept, RTL with the registered-ready output stage
     - Final figures above

The HALF clock path after run 1e, from the slow-corner report:

.. code-block:: text

   15.9   1349.3 ^ core_pll (in)
    4.0   1353.2 ^ u_clock_reset.u_core_div2.divided$_DFF_P_/CLK (DFFHQNx3_ASAP7_75t_SL)
   61.4   1414.6 v u_clock_reset.u_core_div2.divided$_DFF_P_/QN
   28.3   1442.9 ^ _075270_/Y (INVx4_ASAP7_75t_SL)
   30.5   1473.4 ^ u_clock_reset.u_rate_mux.u_gate1/GCLK (ICGx5_ASAP7_75t_L)
   21.2   1494.6 ^ u_clock_reset.u_rate_mux.u_merge/Y (OR2x4_ASAP7_75t_SL)

Open
----

* Clocking the divider at the pin leaves a hold miss in HALF from the divider to
  ``u_clock_reset.core_edge`` (-91 ps at the fast corner), which FULL does not time
  and the flow does not repair. It needs delay cells on the inputs of that flop's logic
  in the ECO stage.
* Only FULL is repaired. SHIFT has hold misses between the trees, which are clocked
  apart by up to 140 ps when ``scan_clk`` drives them all.
* The divider clock, the HALF insertion and the SRAM clock offsets were read with the
  flow's own scripts, not with the insertion-delay check.
