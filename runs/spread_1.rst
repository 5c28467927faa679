Spread 1
========

The two causes of spread that "Speed trial 1" left untraced were traced on the trial's own
netlist of builds B and C, the RTL of 7979a84 synthesized against the 625 ps copy of the FULL
constraints, and on the trial's constraints. Those keep the reset and crossing bounds at
666 ps, where the committed constraints of release 1.7 set them to 625 ps. In FULL and in HALF
the two differ in those five bounds and two comments only, and the tree stage reads none of
them. Builds B and C were laid out again on 4 threads, and their placed, tree and
global-routed databases equal the trial's byte for byte.

Both causes are faults of the flow. Each fix stands behind the switch ``FLOW_SPREAD_FIX``,
which is off when unset or 0, so releases 1.1 to 1.6 keep their layouts.

.. list-table::
   :header-rows: 1

   * - Build
     - Layout
   * - b
     - the trial's build B, with release 1.5's layout switches (``FLOW_HOLD_PORT_NETS=0
       FLOW_TIE_SHARE=0``), so 1,024 write-mask ties in place of 256
   * - c
     - the trial's build C, with release 1.6's
   * - s2, s3
     - as c, from global placement seeds 2 and 3 (``GLOBAL_PLACEMENT_ARGS="-random_seed N"``,
       the stock flow's variable, since the flow sets no seed of its own)
   * - w
     - as c, with release 1.7's scan enable tree (``FLOW_SCAN_ENABLE_WHOLE=1``)
   * - b, ties out
     - b's placement with the 768 ties that c's tie sharing removes taken out before the tree

Every build keeps ``FLOW_CLOSURE=0``, and every one but w keeps ``FLOW_SCAN_ENABLE_WHOLE=0``.

Clock tree
----------

The tree builder takes its slew aim at the registers from the libraries, 33.1 ps, and eases
it where the rows lack room. It eases a whole clock at once, to about 39.7 ps. Every released
tree was eased (release 1.5 and release 1.6 read 39.7 to 40.5 ps as the largest slew at a
register). Build B met the aim on both clocks, 33.6 ps on ``core_pll`` and 33.0 ps on
``pclk``.

Where the aim is met, the tree stage's -20 ps latency requests cost a level of the tree. The
16 SRAM read clocks of ``core_pll``, and the 1,072 PIPE input registers and 16 SRAM write
clocks of ``pclk``, are made early by putting a further level of buffers before every other
register. B's ``core_pll`` tree has 14 levels and 856 leaf buffers where C's has 11 and 581,
and it arrives 32 ps later at the tree stage. Without the requests a met tree stays near the
eased ones (s2 and s3 below).

Which way a clock goes is decided by details of the placement. B and C differ in 768 tie cells,
and their legalization moves 58,952 of 74,034 cells by a median of 0.32 um. The thread count
plays no part, since 8 threads build the same trees as 4 on the same placement. The table
gives the tree stage alone on each placement, buffers of ``core_pll`` and ``pclk``, with a
clock that met the library's aim marked (met).

.. list-table::
   :header-rows: 1

   * - Trial
     - b
     - c
     - s2
     - s3
   * - as built
     - 1,090 (met), 738 (met)
     - 638, 476
     - 536, 436
     - 529, 467
   * - on 8 threads
     - 1,090 (met), 738 (met)
     - 638, 476
     -
     -
   * - without the latency requests
     - 590, 311
     - 545, 389
     - 667 (met), 367 (met)
     - 655 (met), 433 (met)
   * - aim given as 40 ps (``-max_slew 40``)
     - 858, 653
     - 973, 732
     -
     -
   * - clusters of 20 sinks within 20 um
     - 979 (met), 827 (met)
     - 653, 587
     - 792, 624
     - 1,035 (met), 821 (met)
   * - seven buffer sizes in place of four
     - 581, 543
     - 649, 483
     - 582, 729 (met)
     - 898, 836 (met)

A given aim was met in every trial, and at 40 ps as at 50 ps the trees had 858 to 973
``core_pll`` buffers, so the aim cannot simply be set. Neither the cluster limits nor more
buffer sizes keep a clock from meeting the library's aim.

The trigger is the tree stage's move of every clock gate to the middle of its sinks. The move
puts gates that share their registers on one spot (the four record gates of a lane, the three
entry gates of a slot, 151 gates in all), yet the shared spot is not the cause. A trial with
an edited copy of the stage, which moved each gate only into the box of its own sinks and so
kept those gates apart, met the aim on s2 and s3, where moving every gate to the middle had
not. With the logic gates left where the placer put them, beside their enables, every clock
on every placement tried was eased. In c's placement each logic gate stands within 58.5 um
of the middle of its sinks (median 7.7 um). The SRAM gates still move, since the
specification rests them beside their macro's clock pins.

.. list-table::
   :header-rows: 1

   * - Placement
     - Every gate moved
     - SRAM gates moved (``FLOW_SPREAD_FIX=1``)
   * - b
     - 1,090 (met), 738 (met)
     - 509, 438
   * - c
     - 638, 476
     - 620, 446
   * - b, ties out
     - 501, 717 (met)
     - 512, 461
   * - s2
     - 536, 436
     - 578, 386
   * - s3
     - 529, 467
     - 575, 578
   * - w
     - 876 (met), 817 (met)
     - 686, 441

Release 1.7's own scan enable tree thus puts build C's layout into the met tree, 1,733
buffers, unless the switch is on.

B's 80 ps ``pclk`` spread comes from the same tree. From the test mux, which the tree builder
placed at x = 143.6 um, the branch to lane 7's gate at x = 82.6 um runs through buffers at
x = 59.6 and 40.0 um, on nets of 148 um and 163 um of routed wire. The arrival at the gate
rises from 198 ps at the tree stage to 245 ps on the global route, and lane 7's registers,
four levels below the gate, from 301 ps to 361 ps, against 280 ps for the earliest register.
In C and in the fixed builds the trunk starts from a BUFx24 near the middle of the die's
width.

Laid out to the global route, FULL at SS, setup and hold on a fresh read of the database:

.. list-table::
   :header-rows: 1

   * - Build
     - Fix
     - Buffers, ``core_pll`` / ``pclk`` / ``ring_clk``
     - ``core_pll`` at registers (ps)
     - ``pclk`` at registers (ps)
     - ``pclk`` spread (ps)
     - Setup WNS (ps)
     - Hold WNS, FF (ps)
   * - b
     - off
     - 1,090 / 738 / 44
     - 349.7 to 370.4
     - 280.4 to 361.1
     - 80.7
     - -8.4
     - +0.4
   * - b
     - on
     - 509 / 438 / 41
     - 297.8 to 326.9
     - 259.6 to 306.7
     - 47.1
     - -5.8
     - +0.6
   * - c
     - off
     - 638 / 476 / 40
     - 310.7 to 337.2
     - 248.4 to 297.8
     - 49.4
     - +10.0
     - +1.1
   * - c
     - on
     - 620 / 446 / 41
     - 301.3 to 325.4
     - 242.4 to 288.3
     - 45.9
     - +6.9
     - +2.2
   * - w
     - off
     - 876 / 817 / 40
     - 342.3 to 375.2
     - 280.7 to 325.6
     - 45.0
     - -0.1
     - +1.2
   * - w
     - on
     - 686 / 441 / 40
     - 308.9 to 336.2
     - 250.5 to 299.5
     - 49.0
     - -15.1
     - -1.1

With the fix the three builds have 988 to 1,167 tree buffers and 45.9 to 49.0 ps of ``pclk``
spread, where the same three layouts had 1,154 to 1,872 buffers and 45.0 to 80.7 ps. In the
trial B's clock buffers took 20.97 mW of workload power against C's 13.13 mW.

The worst setup still spreads by 22 ps over the fixed builds, as it spread by 18 ps over the
others. Its ends move between classes as in the trial. In b with the fix the worst ends are
``bus_ready``'s (the speed report, with the budgets counted again, reads 160 of them failing by
up to 7.5 ps), whose cells the repair left at 213.2 ps against 201.6 ps in c. In w the one
failing end is ``u_lane_xbar.g_slot[15].slot_word_n[7]``, reached from its
slot's select register through LVT cells alone, an OA332x1 of 150.3 ps among them, which
release 1.7's closure would take to SLVT. So the fix steadies the tree, and the setup spread
that remains lies in the repairs.

Stage report and saved database
-------------------------------

The global route stage timed the router's own routes in memory. The saved database holds
their guides only, and a read rebuilds routes from the guides that differ from the router's
in 16,596 places (build B). The estimate on global routes prices a wire's capacitance by how
crowded its tracks are, and the rebuilt routes read more crowded:

* of the 76,250 nets, all but 8 have the same resistance in the session and in a fresh read,
  and 53,814 differ in capacitance, 31,571 of them higher in the read and 22,227 lower;
* with the crowding factors of M2 to M7 set to 1.0, the session and the read give the same
  setup to the last digit printed (+14.6 ps in B);
* reading the stage's guide file back at the end of the session takes B from +1.9 ps to
  -8.4 ps, the fresh read, where an incremental route that changed nothing leaves +1.9 ps;
* reading the router's exact route segments into a fresh read leaves -8.4 ps, so the estimate
  of a read database goes by its guides.

Since the two agree exactly once the crowding is set aside, nothing else differs between them:
not the constraints, the read order of the SDC, the port budgets' reference pins, the
dont_touch marks or the wide rules of the tree's nets. The tree stage's latency requests are
gone from both, since the tree builder removes them.

The fix is in ``flow/grt_post.tcl``. With ``FLOW_SPREAD_FIX=1`` the stage writes a copy of its
database and times it in a second session (``flow/spread_grt_timing.tcl``), which also makes the
check that stops the run short of detailed routing far from closure. The stage's database is
unchanged byte for byte, and the stage takes about 12 s longer.

.. list-table::
   :header-rows: 1

   * - Build
     - Stage report, routes in memory (ps)
     - Fresh read (ps)
     - Stage report with the fix (ps)
   * - b
     - +1.9
     - -8.4
     - -8.4
   * - c
     - +11.0
     - +10.0
     - +10.0
   * - w
     - +3.2
     - -0.1
     -

``make spread_fresh`` compares every line of a stage report with a fresh read, within 0.5 ps.
It passes with no difference on the three fixed builds and on b's and c's global route stage
run again with the fix, and fails on b, c and w without it, by 10.3, 3.3 and 8.9 ps.

Sign-off follows neither estimate, since it extracts the routed wires. The detailed router
starts from the saved guides, so the fresh read describes what the routed design inherits. Both
readings lie 9 to 29 ps below the routed figures of the trial (C +11.0 and +10.0 against
+20.1 ps, B +1.9 and -8.4 against +20.7 ps).

Commands
--------

.. code-block:: text

   make -f Makefile -f flow/spread.mk spread_builds SPREAD_WORK=build/spread_1/off SPREAD_BUILDS="b c w" SPREAD_FIX=0
   make -f Makefile -f flow/spread.mk spread_builds SPREAD_WORK=build/spread_1/on SPREAD_BUILDS="b c w"
   make -f Makefile -f flow/spread.mk spread_table SPREAD_WORK=build/spread_1/on SPREAD_BUILDS="b c w"
   make -f Makefile -f flow/spread.mk spread_fresh SPREAD_BUILD=build/spread_1/on/b
   make -f Makefile -f flow/spread.mk spread_place_s2 spread_place_s3 SPREAD_WORK=build/spread_2
   make -f Makefile -f flow/spread.mk spread_cts SPREAD_BUILD=build/spread_2/s2 SPREAD_FIX=0
   make -f Makefile -f flow/spread.mk spread_cts SPREAD_BUILD=build/spread_1/off/b SPREAD_FIX=0 SPREAD_NO_LATENCY=1
   make -f Makefile -f flow/spread.mk spread_cts SPREAD_BUILD=build/spread_1/off/c SPREAD_FIX=0 SPREAD_CTS_ARGS="-max_slew 40"
   make -f Makefile -f flow/spread.mk spread_cts SPREAD_BUILD=build/spread_1/off/b SPREAD_FIX=0 SPREAD_DROP=TIES

``spread_fresh`` takes the other builds the same way. ``TIES`` lists the cells of b's placement
that c's lacks. Each layout to the global route took 4 to 5 min on 4 threads, and each tree
alone 75 s.

Not done and weak points
------------------------

* How the tree builder decides to ease a clock is its own. The fix removes the trigger seen on
  six placements and proves nothing for others. A met tree shows as a largest slew at the
  registers of about 33 ps where an eased one reads about 40 ps, and no check of the flow
  looks at it yet.
* The effect on timing of leaving the logic gates beside their enables is not established,
  since setup spreads as much as before. The trials with seeds were of the tree alone.
* The fix was not combined with ``FLOW_CLOSURE=1``, nor run through detailed routing, the
  routed repair, power or sign-off. Clock power is judged by buffer counts only.
* Hold at FF on the global route reads -1.1 ps on 2 ``pclk`` ends in w with the fix, which the
  routed repair would pad. It was not run.
* The trials without the latency requests, with a given aim, with other clusters or buffer
  sizes, and with clamped gates were exploration only. The clamped one used an edited copy of
  the tree stage that was not kept, the seven buffer sizes replaced the builder's list rather
  than adding to it, and ``TIES`` came from a one-off comparison of the two placements.
* The stage's second session is started with ``OPENROAD_CMD``, which the stock flow sets, so
  the fixed stage stops where that variable is missing.
* Releases 1.1 to 1.6 were not rebuilt. With the switch off and the committed scripts, build c
  laid out again gave the trial's hashes for its placement, tree and global route.
