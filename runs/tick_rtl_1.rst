Tick RTL 1
==========

Release 1.6 makes the 10 ns tick programmable through the ring register
TICK_LEN (0x0E), as "Furling-LWC interface", section "Tick", states. The ring
node holds TICK_LEN as a 16-bit shadow with reset value 0x0F00, readable and
refused while a commit is in flight, and carries it in the commit
configuration, which grows from 171 to 187 bits (TICK_LEN in bits 186:171).
The controller loads the live length at the commit, taking values below
0x0200 as 0x0200. The accumulator has 16 bits with 8 fraction bits and adds
0x100 in FULL and 0x200 in HALF from the live rate. A commit whose length,
after that floor, equals the live one leaves the accumulator and the ticks
alone. A commit that changes it clears the accumulator and drops the tick of
that cycle. T - L is formed from A, S and L by one carry-save stage and one
adder beside T, and its sign selects the next state. The live length is added
to the assertion that live configuration changes only with a commit, and a
new assertion holds the accumulator below the live length.

Directed simulation
-------------------

The controller alone was run with the commit handshake driven directly,
beside a copy of release 1.5's controller and beside a cycle model of the rule
in "Tick". A second run wrote TICK_LEN over the ring node and committed it.
Neither bench is committed. Spacings are in core cycles, and the drift is the
largest difference between a tick's time and k x L / S from the first tick of
the window.

.. list-table::
   :header-rows: 1

   * - TICK_LEN
     - FULL spacing
     - HALF spacing
     - Largest drift (core cycles)
   * - 0x0F00 (15.0)
     - 15 (19 of 19)
     - 7 and 8 in turn (20 and 19)
     - 0 FULL, 0.5 HALF
   * - 0x1000 (16.0)
     - 16 (39 of 39)
     - 8 (39 of 39)
     - 0
   * - 0x0F80 (15.5)
     - 16 and 15 in turn (20 and 19)
     - 8, 8, 8, 7 (29 and 10)
     - 0.5
   * - 0x0C4D (12.30078)
     - 12 or 13 (279 and 120 of 399), mean 12.30075
     - 6 or 7 (339 and 60 of 399), mean 12.30075 ``core_pll`` cycles
     - 0.80 FULL, 0.70 HALF
   * - 0x0100, 0x01FF (as 2.0)
     - 2
     - 1
     - 0
   * - 0xFFFF (255.996)
     - 256
     - 128
     - 0.02

Release 1.5's controller, run beside the new one with TICK_LEN at its reset
value, gave the same tick in all 1,121 compared cycles: from reset, across
commits of other registers, through a change to HALF, commits in HALF and the
change back to FULL. The first tick came 15 cycles after the release, as
before. The cycle model of the rule agreed in all 13,976 cycles of the run.

At each commit that changed the length, the first tick came in cycle
ceil(L/S) + 1 counted from the cycle that took the commit: 17 for 16.0 and
15.5 in FULL, 14 for 12.30078, 3 for 0x0100, and 9, 9, 8, 2 and 129 in HALF
for 16.0, 15.5, 12.30078, 0x01FF and 0xFFFF. A commit of the same length, and
a commit of 0x0000 after one of 0x0100, left the spacing undisturbed.

Over the ring node, a written TICK_LEN read back at once (0x0C4D) and did not
move the tick before the commit. A write right after COMMIT came back busy
and left the shadow as it was. After the commit the tick ran at 12 or 13
cycles, a ring reset returned the shadow to 0x0F00 with the live length kept,
and a core reset returned the live length to 0x0F00 and the tick to 15 cycles.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Lint with every warning enabled
     - the same 13 warnings as release 1.5's RTL, none in the new lines
   * - Sign-off design group
     - 14 of 14 items passed
   * - Bench, 12 runs at 1.5 GHz (sign-off bench group)
     - 11 pass; ``ring`` fails once: "read of unlisted 0x0e gives 0xbeef"
   * - ``ring`` with 0x1E in place of 0x0E among the unlisted addresses
     - passes
   * - Bench with assertions (``make bench_assert``)
     - 11 pass, ``ring`` as above, no assertion failed
   * - Reset from unknown (``make xcheck``)
     - X CHECK PASS, 4,505 samples, 0 unknown

The ``ring`` run writes 0xBEEF to 0x0E and expects 0 back, because 0x0E was
unlisted up to release 1.5. The bench must drop 0x0E from its unlisted
addresses. That run then holds 0xBEEF in the shadow, and a later commit in
the same run would set a 190.9-cycle tick.

Synthesis
---------

Both were synthesized at the slow corner by ``make synth`` with the same
scripts. Release 1.5's figures are those of its RTL at commit c43ef9f. Slacks
are the synthesis estimate before any repair.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Release 1.5
     - Release 1.6 RTL
     - Change
   * - Cells
     - 59,431
     - 59,746
     - +315 (+0.53%)
   * - Registers
     - 15,531
     - 15,591
     - +60
   * - Area
     - 13,212.6 um2
     - 13,255.8 um2
     - +43.2 um2 (+0.33%)
   * - Worst slack
     - -151.4 ps
     - -159.4 ps
     - from ``bus_ready`` into ``bus_out`` in both
   * - Total negative slack
     - -30,381 ps
     - -52,806 ps
     -

The 60 registers are the shadow, 16 commit buffer bits, the live length and
12 more accumulator bits. A static timing run on both netlists at SS with
ideal clocks and no wires gives the tick's paths below. The new worst
violations are all in ``bus_out``, whose RTL did not change: 24 endpoints
from ``bus_ready`` against 3 before. The synthesis buffers the core reset
differently (one buffer drives 487 loads), and the controller's worst
register path is now ``gap_length`` behind that reset buffer at +54.7 ps,
where release 1.5's was ``util_estimate`` at +74.2 ps.

.. list-table::
   :header-rows: 1

   * - Path
     - Arrival
     - Slack at 666.67 ps
   * - ``tick_accum`` to ``tick_accum[15]``, core clock
     - 508.6 ps
     - +108.0 ps (about +66 ps at 625 ps)
   * - ``commit_cfg`` to ``tick_accum[15]``, ring to core, 666 ps bound
     - 540.5 ps
     - +95.5 ps
   * - release 1.5's tick, core clock
     - 328.0 ps
     - +289.4 ps

Open
----

- No run of the bench writes TICK_LEN, so the restart and the floor are
  covered only by the directed runs above. Coverage and mutants were not run
  on this RTL.
- A commit is taken as equal when TICK_LEN, after the floor to 0x0200, equals
  the live length. Otherwise a TICK_LEN below 0x0200 would restart the tick at
  every commit, against "Commits of the other registers therefore never move
  the tick". "Tick" does not state this.
- The 625 ps figure is an estimate from ideal clocks without wires. No layout
  was built, and the equivalence check was not run on this RTL.
