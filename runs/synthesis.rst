Synthesis 1
===========

The first synthesis of the full RTL (LANES = 16, 16 SRAMs) ran with
``make synth`` at the slow corner (SS, 0.63 V, 100 C) against the FULL
constraints, which have the fastest clocks. It takes about 15 seconds on four
threads. ``make synth-units`` repeats it with the top-level units kept apart,
for the counts by unit. A trial on the RTL before the crossbar and skid got
their one-hot selects and clock-gated holds is kept for comparison.

Cells
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial
     - Synthesis 1
   * - Cells
     - 71,512
     - 65,173
   * - Flops (of them asynchronous, all in synchronizers)
     - 15,170 (476)
     - 15,368 (476)
   * - Clock gates
     - 34
     - 226
   * - Inverters (of them right behind a flop)
     - 16,466 (12,480)
     - 14,212 (9,604)
   * - Buffers
     - 248
     - 72
   * - Area of cells
     - 10,424 um2
     - 9,840 um2
   * - Area of the SRAMs (Liberty)
     - 3,669 um2
     - 3,669 um2
   * - SLVT cells
     - 5.0%
     - 5.6% (3,680)
   * - LVT cells
     - 8.0%
     - 6.7% (4,379)

Every flop is an RVT DFFHQNx1 to x3, which the layout swaps for its scan twin,
or the asynchronous DFFASRHQNx1, which only the synchronizers use. These flops
have only an inverted output, and synthesis keeps the polarity of every
register for the register-by-register checks, so most flops are followed by an
inverter. That accounts for 15% of the cells.

.. list-table:: Cells by unit, from the run with the units kept apart
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Flops
     - Area (um2)
   * - ``lane_front``
     - 16
     - 16,244
     - 3,024
     - 2,337
   * - ``deskew_fifo`` (without the SRAMs)
     - 16
     - 14,467
     - 3,744
     - 2,082
   * - ``lane_xbar``
     - 1
     - 13,434
     - 2,325
     - 2,114
   * - ``bus_out``
     - 1
     - 9,960
     - 4,106
     - 1,767
   * - ``link_ctrl``
     - 1
     - 5,783
     - 1,000
     - 760
   * - ``reg_ring``
     - 1
     - 1,777
     - 397
     - 250
   * - ``pclk_snapshot``
     - 1
     - 1,623
     - 532
     - 243
   * - ``deskew_ctrl``
     - 1
     - 1,297
     - 105
     - 156
   * - ``pipe_ctrl``
     - 1
     - 399
     - 116
     - 56
   * - ``clock_reset``
     - 1
     - 118
     - 19
     - 21
   * - top level
     - 1
     - 69
     - 0
     - 7

Size and outline
----------------

The 65,173 cells lie 9% above the plan's 60,000, and the cell area is 9% above
its 9,000 um2. Without the inverters that restore flop polarity the count is
55,569. LANES therefore stays at 16, which the throughput goal needs in any
case. The synthesized netlist is well within the size that sign-off takes flat.

At 57% starting utilization, the 9,840 um2 of cells and the 3,745 um2 of SRAM
outlines (8.36 by 28.0 um each) need a core of 23,834 um2, which is 218.3 by
109.2 um as a 2:1 rectangle.

Timing
------

The synthesized netlist was timed at the slow corner with the mode's
constraints, its 5% derates (10% on the SRAMs), ideal clocks and no wire
parasitics.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - WNS
     - Worst path
   * - FULL
     - ``core_pll``
     - 6.4 ps
     - ``bus_ready`` to ``u_bus_out.bus_data[786]``
   * - FULL
     - ``core_pll``, between flops
     - 23.3 ps
     - ``g_lane[8].u_fifo.read_ptr[1]`` to ``g_lane[8].u_fifo.head_seq[5]``
   * - FULL
     - ``pclk``
     - 154.3 ps
     - ``g_lane[3].u_front.write_data[15]`` to ``g_lane[3].u_front.idle_count[4]``
   * - FULL
     - ``ring_clk``
     - 2,269 ps
     - ``u_reg_ring.ring_out[0]`` to ``ring_out[0]``
   * - FULL
     - crossing bounds
     - 201.1 ps
     - to ``u_link_ctrl.awake_lanes[10]``
   * - HALF
     - ``core_div2``
     - 673.1 ps
     - ``bus_ready`` to ``u_bus_out.bus_data[786]``
   * - HALF
     - ``core_pll``
     - 250.5 ps
     - ``u_clock_reset.core_edge`` to ``sts_core_edge``
   * - HALF
     - ``pclk``
     - 1,154 ps
     - as in FULL
   * - SHIFT
     - ``scan_clk``
     - 7,640 ps
     - ``bus_ready`` to ``u_bus_out.bus_data[786]``

Synthesis's own estimate of the layout (wires, clock tree, port buffers) puts
the core clock 71 ps short, at the path from ``u_clock_reset.u_core_rst_sync``
to ``bus_valid``. ``bus_out`` gates ``bus_valid`` with the synchronized core
reset, whose net reaches every core flop, so the port's 300 ps budget has to
cover that whole reset tree. A copy of the reset registered beside the output
register would take the tree off the path. The other two thin paths are the
1,024-way fan-out of ``bus_ready`` into the output register, and the pop of
each lane's marker record queue, where the read pointer compares against the
published record pointer and loads the next record in one core cycle.

Sign-off
--------

The early sign-off run on this netlist (``signoff run signoff/furling_lwc.toml
--early build/synth/furling_lwc.v``) passes ``constrained`` and ``exceptions``
in all three modes. ``sdc`` fails only where the configuration has no
``[[timing.port]]`` entry: the port driver and load in every mode, and the port
budgets in SHIFT, where every data port is timed on ``scan_clk`` with 2 ns on
each side.

Not checked
-----------

Hold, clock latency and wire delay wait for the layout. The clock-domain
crossings were checked on the DEF of the first placement, which holds an
earlier netlist.
