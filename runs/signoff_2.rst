Sign-off 2
==========

The second whole run read the layout that ``make flow`` built at commit 54a4e23,
with the scan enable buffers renamed and the routed hold repair of "ECO 1", and
the testbench of commit 444ecb0. It took 49 minutes and ended SIGNOFF FAIL with
27 checks passed and two failed.

.. code-block:: text

   PASS  slack        72 of 72 items passed, 513 s
   PASS  gatesim      24 of 24 items passed, 1162 s
   PASS  ir           2 of 2 items passed, 1367 s
   FAIL  clocks       29 of 30 items passed, 2927 s
           fail port_skew/HALF/SS/core_pll: 0.035761 ns (at most 0.033334),
           u_clock_reset.core_edge$_DFF_P_/CLK at 0.2716, mean 0.2359; 1 of 1 port registers over
   ERROR record       runs/signoff.csv has no row for furling_lwc: run once with --record

Every check that the first run could not reach passed: rtl, structure,
crossings, equiv, power, ir and the final gate simulation. Slack is positive in
every mode at every corner.

The port skew item concerns the flop behind ``sts_core_edge``. It is launched
on ``core_pll`` in both modes and sits on the core tree, which FULL needs, since
there the port budget counts from the mean of the whole core tree (273 ps at
SS). In HALF the core registers run on ``core_div2``, and the only ``core_pll``
registers left are this flop, the divider and the rate-mux flops. The divider
and the rate mux are clocked at the ``core_pll`` pin ahead of the tree, so the
mean falls to 236 ps and the flop lies 35.8 ps after it, against 33.3 ps
allowed. Its port paths pass setup and hold at every corner in both modes. The
flop is now listed under ``[[timing.offset]]`` in the sign-off configuration
with that reason. Moving it to the pin instead would break the FULL mean by
about 200 ps.

The record check needs a run with ``--record``, which "Sign-off 3" is.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 1
     - Sign-off 2
   * - Worst setup, FULL SS
     - +16.4 ps
     - +16.2 ps
   * - Worst hold
     - -143.3 ps (HALF SS)
     - +12.2 ps (FF)
   * - Checks failed
     - 11
     - 2
   * - Placed cells
     - 81,124
     - 83,093
