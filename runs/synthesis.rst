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
     - 64,732
   * - Flops (of them asynchronous, all in synchronizers)
     - 15,170 (476)
     - 15,388 (476)
   * - Clock gates
     - 34
     - 226
   * - Inverters (of them right behind a flop)
     - 16,466 (12,480)
     - 14,081 (9,500)
   * - Buffers
     - 248
     - 69
   * - Area of cells
     - 10,424 um2
     - 9,821 um2
   * - Area of the SRAMs (Liberty)
     - 3,669 um2
     - 3,669 um2
   * - SLVT cells
     - 5.0%
     - 4.6% (2,966)
   * - LVT cells
     - 8.0%
     - 5.4% (3,520)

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
     - 16,182
     - 3,024
     - 2,335
   * - ``deskew_fifo`` (without the SRAMs)
     - 16
     - 14,191
     - 3,760
     - 2,052
   * - ``lane_xbar``
     - 1
     - 13,424
     - 2,325
     - 2,106
   * - ``bus_out``
     - 1
     - 9,476
     - 4,106
     - 1,752
   * - ``link_ctrl``
     - 1
     - 5,749
     - 1,000
     - 758
   * - ``reg_ring``
     - 1
     - 1,788
     - 397
     - 250
   * - ``pclk_snapshot``
     - 1
     - 1,627
     - 532
     - 243
   * - ``deskew_ctrl``
     - 1
     - 1,428
     - 109
     - 170
   * - ``pipe_ctrl``
     - 1
     - 399
     - 116
     - 56
   * - ``clock_reset``
     - 1
     - 123
     - 19
     - 21
   * - top level
     - 1
     - 68
     - 0
     - 6

Size and outline
----------------

The 64,732 cells lie 8% above the plan's 60,000, and the cell area is 9% above
its 9,000 um2. Without the inverters that restore flop polarity the count is
55,232. LANES therefore stays at 16, which the throughput goal needs in any
case. The synthesized netlist is well within the size that sign-off takes flat.

At 57% starting utilization, the 9,821 um2 of cells and the 3,745 um2 of SRAM
outlines (8.36 by 28.0 um each) need a core of 23,800 um2, which is 218.2 by
109.1 um as a 2:1 rectangle.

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
     - -21.8 ps
     - ``bus_ready`` to ``u_bus_out.bus_data[124]``
   * - FULL
     - ``core_pll``, between flops
     - 57.8 ps
     - ``u_link_ctrl.k_util[0]`` to ``u_link_ctrl.util_estimate[10]``
   * - FULL
     - ``core_pll``, to ports
     - 153.6 ps
     - ``u_clock_reset.u_core_rst_sync.stage2`` to ``bus_valid``
   * - FULL
     - ``pclk``
     - 142.7 ps
     - ``g_lane[6].u_front.write_data[19]`` to ``g_lane[6].u_front.idle_count[4]``
   * - FULL
     - ``ring_clk``
     - 2,269 ps
     - ``u_reg_ring.ring_out[0]`` to ``ring_out[0]``
   * - FULL
     - crossing bounds
     - 182.9 ps
     - to ``u_link_ctrl.awake_lanes[1]``
   * - HALF
     - ``core_div2``
     - 644.9 ps
     - ``bus_ready`` to ``u_bus_out.bus_data[124]``
   * - HALF
     - ``core_pll``
     - 250.5 ps
     - ``u_clock_reset.core_edge`` to ``sts_core_edge``
   * - HALF
     - ``pclk``
     - 1,143 ps
     - as in FULL
   * - SHIFT
     - ``scan_clk``
     - 7,612 ps
     - ``bus_ready`` to ``u_bus_out.bus_data[124]``

The one miss is the load of the output register. ``bus_ready`` arrives 300 ps
into the cycle and passes three gates, where the load enable joins it with the
output and skid state, before it reaches a fan-out of 387, then 186, and an AO32
ahead of each of the 1,024 flops:

.. code-block:: text

   300.0  300.0 v input external delay
     1.9  301.9 v bus_ready (in)
    25.8  327.7 v OR2x2_ASAP7_75t_SL
    20.0  347.7 ^ INVx1_ASAP7_75t_SL
    28.5  376.2 v AOI21x1_ASAP7_75t_L
   101.5  477.7 ^ INVx8_ASAP7_75t_SL      fan-out 387
   108.1  585.8 ^ BUFx24_ASAP7_75t_R      fan-out 186
    52.7  638.4 ^ AO32x1_ASAP7_75t_R
           638.4   arrival at u_bus_out.bus_data[124]/D, required 616.7

The fix is in ``bus_out``: both next values of the output register (taken and
not taken) are formed from registers alone, and the buffered ``bus_ready``
selects between them in the last gate ahead of each flop, so that only the
32-branch tree of the plan lies between the port and the register.

Synthesis's own estimate of the layout (wires, clock tree, port buffers) puts
the core clock 67 ps short, at the path from ``u_clock_reset.u_core_rst_sync``
to ``bus_valid``. ``bus_out`` gates ``bus_valid`` with the synchronized core
reset, whose net reaches every core flop, so the port's 300 ps budget has to
cover that whole reset tree once it is built. A copy of the reset registered
beside the output register would take the tree off the path.

Sign-off
--------

The early sign-off run on this netlist (``signoff run signoff/furling_lwc.toml
--early build/synth/furling_lwc.v``) passes ``constrained`` and ``exceptions``
in all three modes. ``sdc`` fails only where the configuration has no
``[[timing.port]]`` entry: the port driver and load in every mode, and the port
budgets in SHIFT, where every data port is timed on ``scan_clk`` with 2 ns on
each side.

.. code-block:: text

   PASS  constrained  26 of 26 items passed
   PASS  exceptions   3 of 3 items passed
   FAIL  sdc          24 of 32 items passed
           fail driver/FULL: bus_ready, core_pll, core_rst_n and 1142 more: driven by
                BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
           fail input_delay/SHIFT: bus_ready, pipe_rx_data[0], ... no [[timing.port]] gives input_ns

The same run on a copy of the configuration with two more entries, one giving
every port the driver BUFx4_ASAP7_75t_R and a load of 4 fF, and one giving every
port 0 to 2 ns in SHIFT, passes all four checks (SIGNOFF PARTIAL, 32 of 32
``sdc`` items).

The crossings check, run on the DEF of the first placement, accepts the nine
``[[crossing]]`` entries: the Gray pointers, the handshake levels and the PIPE
toggle as synchronizers, the commit buffer, snapshot words, PIPE settings and
marker records as qualified words, and the three resets and the synchronized
pclk reset as resets. It found one more crossing, from a scan chain into the
test enable of the rate mux's ``core_pll`` gate. Synthesis had tied that pin
and ``scan_out[0]`` from one tie cell, and the scan stitch carried the chain
onto the shared net. Each tied output now has its own tie cell.

Not checked
-----------

Hold, clock latency and wire delay wait for the layout. The crossings were
checked on an earlier netlist, before each tied output had its own tie cell.
