Sign-off 1
==========

The first whole sign-off run (``signoff run -j 8 signoff/furling_lwc.toml``) read
the first routed layout, built from the RTL at commit 9669b72 by ``make flow``
before the routed hold repair existed. It took 52 minutes, most of it in the
constraint audits of the three modes at the slow corner, which run one thread
each. It ended SIGNOFF FAIL with 18 checks passed and 11 failed.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 822 s
   PASS  lvs          7 of 7 items passed, 205 s
   PASS  routing      6 of 6 items passed, 628 s
   PASS  mutants      2 of 2 items passed, 1071 s
   ERROR rtl          yosys exited with 1: ... Cannot add cell `\scan_en_tree_0_0' because a
                      signal with the same name was already created
   FAIL  parasitics   694 of 83593 loaded nets have no or partial parasitics: scan_en_tree_0_0, ...
   FAIL  slack        hold/HALF/SS: -0.14331 ns, _075050_/Y to u_clock_reset.core_edge$_DFF_P_/D
                      hold/SHIFT/SS: -0.087413 ns, scan_in[43] to u_link_ctrl.idle_carry_bits[25]/SI
                      output_hold/SHIFT/SS: -0.097842 ns, u_reg_ring.commit_cfg[54]/QN to scan_out[25]
   FAIL  clocks       port_skew/HALF/SS/core_pll: 0.03576 ns (at most 0.033334),
                      u_clock_reset.core_edge$_DFF_P_/CLK at 0.2716, mean 0.2359
   FAIL  gatesim      synth/test=ring: fails from seed2: IDLE_COUNT 9 is 123, port saw 121 to 121
   ERROR record       runs/signoff.csv has no row for furling_lwc

Causes and fixes
----------------

The scan enable tree, built by the clock tree stage, named each buffer and the net
it drives alike. The netlist reader refuses a cell named like a wire, so the checks
that read the final netlist (rtl, structure, crossings, equiv, power, ir and the
final gate simulation) could not run, and the extractor lost the nets' parasitics.
The buffers now have names of their own (``scan_en_buffer_*``).

The HALF hold miss and the SHIFT hold misses are described in "ECO 1": the
divided clock reaches ``sts_core_edge``'s flop ahead of that flop's own tree, and
in SHIFT every root takes ``scan_clk``, so paths between the trees and the
functional inputs of scan flops were timed. The SHIFT constraints now hold the
resets, leave the scan flops' functional inputs and the synchronizers' first
stages unchecked in shift (the scan shift simulation is the evidence), and a
stage after routing repairs what remains in every mode.

The gate simulation failure came from the testbench's PHY model, which read
``pipe_power_down`` before reset had acted and so held one lane in electrical idle
past its first marker. The model now takes every lane as P0 until the first reset
has acted.

The run had no recorded figures yet, so ``record`` could not compare.

Not judged in this run: power and static drop, and the final gate simulation,
which all need the final netlist.
