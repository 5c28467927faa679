Mutants 3
=========

Sign-off's mutant check on release 1.3's configuration, at seeds 1 to 4, with
the bench of release 1.3 and with the bench of release 1.4. The RTL, model,
``design.json`` and sign-off configuration are release 1.3's in both, so only
``tb/furling_lwc_tb.sv`` differs and the draws are the same. The bench of
release 1.4 is that of commit b25d720, which adds to release 1.3's bench and
changes none of its lines. Each run took a copy of the checkout (``git
archive``) into its own folder, and two ran side by side at three threads
each::

   signoff run -j 3 signoff/furling_lwc.toml --only design,bench,mutants --seed N --out build/s6/V1/mut_sN
   signoff run -j 3 signoff/furling_lwc.toml --only design,bench,mutants --seed N --out build/s6/V1/final_sN

Every run passed design and bench, so every new test passes on release 1.3's
RTL in sign-off's simulator.

Results
-------

.. list-table::
   :header-rows: 1

   * - Seed
     - All, bench of 1.3
     - All, bench of 1.4
     - Control, bench of 1.3
     - Control, bench of 1.4
     - Check, bench of 1.4
   * - 1
     - 26 of 30
     - 27 of 30
     - 15 of 20
     - 15 of 20
     - PASS
   * - 2
     - 26 of 30
     - 27 of 30
     - 15 of 20
     - 18 of 20
     - PASS
   * - 3
     - 25 of 30
     - 29 of 30
     - 16 of 20
     - 16 of 20
     - PASS
   * - 4
     - 22 of 30
     - 26 of 30
     - 18 of 20
     - 19 of 20
     - PASS

With the bench of release 1.3 the check failed at seeds 3 and 4 (all modules
at 83.3% and 73.3%, bar 85%) and passed at seeds 1 and 2. With the bench of
release 1.4 it passed at all four. The survivors and what now catches each,
or why each stays, are listed in "Furling-LWC verification", section "Mutants
of release 1.4". Sign-off's notes of the last run of seed 4::

   PASS  mutants      2 of 2 items passed, 497 s
           note: survivor 8 (all): rtl/cell_clock_gate.v:8: ... inverted at pin CLK of u_lane_xbar.g_slot[11].u_select_gate.u_icg
           note: survivor 20 (all): rtl/link_ctrl.v:100: u_link_ctrl.util_select[3] stuck at 0 in ... u_link_ctrl.util_operand
           note: survivor 24 (all): rtl/deskew_fifo.v:305: g_lane[0].u_fifo.core_rst_n inverted in 'if (!core_rst_n) begin' ...
           note: survivor 25 (all): rtl/deskew_fifo.v:81: '~pclk_rst_n' stuck at 0, in the logic of g_lane[4].u_fifo.lane_open
           note: survivor 92 (control): rtl/link_ctrl.v:646: 'seq_ticks == 11'd1023' stuck at 0, in the logic of u_link_ctrl.retrain_lanes

Five mutants changed verdict without a new test aimed at them. Four moved
between caught and hung (seed 1, 97; seed 2, 99; seed 3, 106; seed 4, 16),
which count alike. ``toggle_seen`` stuck at 1 (seed 2, 104) is caught by the
AM aimed at lane 12's clock stop in ``stall``.

.. list-table::
   :header-rows: 1

   * - Seed
     - ``rtl_simulation_s``, bench of 1.3
     - ``rtl_simulation_s``, bench of 1.4
   * - 1
     - 19.7 s
     - 19.2 s
   * - 2
     - 20.4 s
     - 20.6 s
   * - 3
     - 18.7 s
     - 22.6 s
   * - 4
     - 17.8 s
     - 18.9 s

Each figure is the twelve runs together in the bench check, with another
check running beside it, against a budget of 40 s.

The intermediate benches were also run through the check. At f66d6b6 the
four seeds gave 27, 26, 29 and 26 of 30 over all modules. At d38e87f, seeds 2
and 4 gave 26 of 30 and 18 of 20, and 26 of 30 and 19 of 20. The hold-off mutant of seed 2 survived there, because all its measured
switches fell at the parity at which the mutant's hold-off is 16 ticks, and
b25d720 moves the switches against the tick.

Copies of the RTL
-----------------

``scripts/bench_mutations.sh`` applied the 14 mutant copies, one for each
survivor now caught, and the hand mutation to copies of ``rtl/`` and ran the
named runs in the simulator, at two threads::

   SIM_RTL="<the simulator's RTL command of tools/sim.mk>" scripts/bench_mutations.sh build/s6/V1/bm_final

All five named runs passed on the unchanged RTL and all 15 copies were caught
by the bench (``15 mutations, 0 failures``). Some of the lines::

   mutant_holdoff_bit3         test=widths  width request 242.7 ns after the last switch, over 16 ticks and the next tick
   mutant_retrain_restart      test=errors  link up 8 core cycles after lane 9 entered P1 for its retrain
   mutant_lane9_err_held_bit9  test=errors  700 status errors on lane 9: register 0x29 reads 0x00bc, want 0x02bc
   mutant_lane14_gate_reset    test=switch  IDLE_COUNT of lane 14 asleep through a pclk reset: register 0x3e reads 0x006b, want 0x0000
   mutant_toggle_seen_stuck    test=stall   AM at the clock stop: lane 12 reports a drop while its clock is stopped
   marker_drop_ungated         test=stall   AM at the clock stop: lane 12 reports a drop while its clock is stopped

The hand mutation's test, run on release 1.3's RTL, took the sixth AM at
the edge at which lane 12 entered P1 on its first try::

   AM at the clock stop, try 0: last AM taken at pclk edge 11806, P1 at 11806, link held 1, MARKER_ERR 0x0000

Of the survivors that remain, four were tried against a test. A copy of the commit buffer's
inverted load (seed 1, 101) passed the ``errors`` run with its retrain in HALF
and failed only on the commit buffer assertion. The tests added for the
utilization select at k = 3 (seed 4, 20) and for lane 0's ``unread`` flag
(seed 4, 24) did not catch sign-off's mutants. A test in test mode caught a
copy of the ring test mux (seed 2, 16) and was taken out again, because the
sign-off configuration holds ``test_mode`` at 0 for the layout netlist
(``[[inserted]]``), where that run would then fail.

Checks outside the record
-------------------------

Sign-off's gatesim with the bench of b25d720 on Sign-off 8's synthesized and
final netlists (``--only design,gatesim``, four threads) passed every run on
both netlists from three random starts and from all ones::

   PASS  gatesim      24 of 24 items passed, 712 s

In ``stall`` every one of those runs took the aimed AM on its first try, as
on the RTL (``last AM taken at pclk edge 11806, P1 at 11806``). The six
changed runs had also passed on the synthesized netlist in the simulator from
an unknown start.

Coverage with the new bench (``--only design,bench,coverage``) is 99.3% of
lines (934 of 941) and 97.3% of branches (400 of 411), as with the bench of
release 1.3, with both exclusions matching.
