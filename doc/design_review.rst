Furling-LWC design review
=========================

The plan was reviewed before any design work, from the requirements and the
plan alone. Concrete cases were worked through it step by step, and only the
faults that a failing case could show were kept (R1 to R12). A second reading
of the revised plan added six cases (S1 to S6).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At x4 on lanes 0 to 3, an upshift wakes lanes 4 to 15, which see only a
       wake-time marker because the switch marker went out on the old lanes
       alone. The read waits until lanes 0 to 3 overflow, or loads twelve
       lanes from the wrong marker.
     - high
     - The switch marker is sent on every lane of the wider width. The read
       waits at the switch point for every new-width lane and loads the woken
       lanes from that record.
     - upshift run (maximum skew on a woken lane), switch run,
       ``width_change`` model
   * - R2
     - At x16 with a backlog, the hold reaches the banks a cycle after a read
       was issued. The macro keeps reading, so one word is lost and the next
       is taken twice.
     - high
     - The hold closes each macro's core-side lane gate. The SRAM model makes
       read data unknown after an ``rclk`` edge with ``ren_in`` low.
     - stall run, byte by byte at the ``bus_ready`` contract limit
   * - R3
     - The latest lane has caught up with its writer when a three-word
       ordered set arrives. The registered flag and enable issue one read
       beyond the written entry, and a word 64 entries old enters the stream.
     - high
     - The flag counts the reads that the enable and the flag can still
       issue. S1 later replaced this rule.
     - osgap run (gaps of 1 to 4 words at every phase), ``read_pipeline``
       model
   * - R4
     - At x4 a core reset leaves deskew waiting for markers from sleeping
       lanes, and lanes 0 to 3 overflow. A ``pclk`` reset alone changes
       ``pipe_rate`` on a live link, and gated lanes get no edge to reset.
     - high
     - A core reset takes the link to FULL and x16 and wakes every lane. The
       PIPE controls are reset only by ``core_rst_n``. Lane gates are open
       during reset.
     - resets run (each reset alone in mid-traffic, at x4 and in HALF, and the
       first access after it), reset_phase run
   * - R5
     - A ring reset returns a reversed lane map to identity during traffic,
       and a map written as four ring words remaps live traffic between the
       writes.
     - high
     - The ring writes shadows, a commit moves them in one step, and the map
       is applied only while the link is quiesced or down.
     - map run, ring run
   * - R6
     - With ``ring_clk`` stopped and ``test_mode`` raised, a glitch-free mux
       waits for an edge of the stopped clock, so the ring chain never
       shifts. The divider flop on a chain toggles by itself.
     - high
     - ``test_mode`` acts asynchronously in the test muxes and changes only
       while ``scan_clk`` is stopped. The divider and clock-mux flops stay off
       the chains.
     - scan shift simulation through every chain, functional clocks stopped
   * - R7
     - With the front ends above the macros, 8,200 um2 of logic had to fit in
       46 um of height, 84% at the start and over 95% after scan and repair,
       beside nearly empty channels.
     - high
     - The front ends move into the channels and a lane strip. Band heights
       come from the first synthesis, each band within 10 points of the
       block's density.
     - floorplan check in CI (``scripts/check_floorplan``), first placement's
       congestion map in runs/
   * - R8
     - The centre-line count took M4 and M6 over the full height, but the
       macros obstruct M1 to M4 over 56 um and straps take 17% of M6. About
       1,390 usable tracks remained for 1,536 crossbar wires.
     - high
     - The bus is placed in lane-major slots, so the crossbar becomes one
       1,024-bit broadcast with selects local to each slot column.
     - first global route's overflow and congestion map in runs/
   * - R9
     - The HALF clock path adds the divider flop, about 87 ps at SS. A tree
       of 380 ps in FULL gives 452 to 467 ps in HALF, over the 450 ps cap.
     - medium
     - The tree is built to at most 360 ps in FULL, with the divider and both
       muxes at the ``core_pll`` pin.
     - insertion-delay script on the routed layout, in each mode at each
       corner
   * - R10
     - With ``bus_ready`` registered, a 1,024-bit select by the registered
       ready follows the output register, about 347 to 377 ps against 347 ps
       left after the output budget.
     - medium
     - The output register's hold takes ``bus_ready`` from the port through a
       32-branch tree. The registered copy drives only the skid and the
       pipeline hold.
     - sign-off setup on ``bus_ready`` and ``bus_data`` in FULL at SS
   * - R11
     - With e += (x - e) >> k, a one-bit sample never moves the estimate.
       Utilization reads 0 under full traffic, and the busiest link is
       downshifted.
     - medium
     - Fraction bits below the sample's width, with rounding (8 bits, 16
       after S6).
     - estimates run
   * - R12
     - At x4 a word needs four beats, so counted from its first beat it
       leaves after about nine core cycles, over the six-cycle cap. No design
       with a 128-byte word avoids this.
     - low
     - The budget is counted from the read of the last beat, five cycles at
       every width, and the integration notes state it.
     - RTL assertion, active in every testbench run of ``make bench_assert``
   * - S1
     - Two lanes whose last words before a downshift arrive one core cycle
       apart. Under unread > E + F their flags rise by turns, the AND never
       rises and the read stops.
     - high
     - Each lane registers unread > 0, > 1 and > 2. The number of enables
       issued in the current and previous cycles selects which of the three
       ANDs sets the enable.
     - ``read_pipeline`` model, widths run
   * - S2
     - In HALF the link layer runs on ``core_pll`` and has neither the divided
       clock nor its phase, so it cannot tell at which edges the bus changes.
     - high
     - ``sts_core_edge``, a north-edge output launched on ``core_pll``, marks
       the ``core_pll`` cycles that end in an active core-clock edge.
     - switch run, whose link-layer model samples by ``sts_core_edge`` in
       HALF
   * - S3
     - One bit error in an ordered set shifts a lane by a word. Read pointers
       are loaded only at the start of deskew and at a switch, so the lane
       stays misaligned.
     - high
     - At every alignment marker the active lanes must reach their records
       together. A lane that stands at data where the others stand at a
       record takes the link down, and deskew restarts at the next common
       marker, so the bytes between the two markers are lost. A switch marker
       lost to a bit error is caught the same way. Reloading the one pointer
       was not chosen, because the lane's words since the damaged marker are
       already misplaced.
     - errors run, ``width_change`` model (its variant without the check
       fails)
   * - S4
     - The read side is never told the negotiated width, which can differ
       from the width requested.
     - high
     - The switch marker carries the granted width, and the read side takes
       the width only from the marker record.
     - widths run (grants that differ from the request), ``width_change``
       model
   * - S5
     - Descrambler seeds chosen by physical lane garble every reversed or
       repaired lane.
     - high
     - Seeds follow the logical lane number from the live lane map, passed to
       ``pclk`` when the map is applied.
     - map run
   * - S6
     - With 8 fraction bits and k = 8, the rounded update stops moving within
       half a sample unit of the target. Under full traffic utilization stops
       at one half.
     - medium
     - 16 fraction bits, with k at most 8.
     - estimates run

Clock gating review
-------------------

The clock gating plan of release 1.1 was reviewed from the specification
alone, against the Liberty of the kit's gate cell and sign-off's notes. The
review found five faults (G1 to G5) and asked eight questions (Q1 to Q8).
The table lists the faults and the questions that changed the design or its
checks. The other questions are answered in "Furling-LWC specification",
section "Clock gating". G2 to G4 are met at the layout, and they are covered
by the layout of release 1.1 ("Sign-off 6").

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The counter snapshot gates took ``capture | ~pclk_rst_n`` from the raw
       port. A release 30 ps before a ``pclk`` edge falls inside the gate's
       55 to 85 ps enable setup, so the latch can go metastable and send a
       runt pulse to 512 flops, and the path has no synchronizer.
     - medium
     - The enable takes ``pclk_rst_sync_n``, the synchronizer output from
       which the snapshot flops reset.
     - ``make gate_enables`` on the synthesized netlist (no gate enable
       reaches a port), with ``gate_enables_fails``; resets run (every
       ERR_COUNT and IDLE_COUNT 0 after a ``pclk`` reset)
   * - G2
     - Behind its gate a macro clock pin is no longer a sink of the root, and
       the tree builder carries no pin latency through a gate. The macro pins
       then arrive with the registers, not 20 ps early, and each SRAM input
       needs about 50 ps of hold delay at FF in place of 30.
     - medium
     - One gate per SRAM port beside its pin, driving that pin alone. The
       latency of -20 ps that the tree stage sets on each macro clock pin is
       built through the gate in front of it, so no other change was needed.
     - tree stage log of release 1.1: core macro pins 20.7 ps and ``pclk``
       macro pins 13.8 ps ahead of their registers' mean (20.5 and 14.9 ps in
       release 1.0.1); hold buffers on macro inputs 943 against 941
       (``make hold_buffers``); sign-off slack at FF
   * - G3
     - The ``bus_ready`` path to the output register keeps about 27 ps. Its
       1,024 flops move behind 32 gates, and a branch 30 ps earlier or later
       than release 1.0's, legal under the 45 ps skew limit, fails the
       ``bus_ready`` or the ``bus_data`` path.
     - medium
     - The output register stays gated, since nothing functional argues
       against it. The layout sets the ``held_n`` clock arrival to release
       1.0's within 5 ps with leaf buffers.
     - the tree was left to place the gated branches. ``bus_ready`` to the
       output register reads +30.2 ps setup and +48.4 ps hold at SS in the
       open timer on the release 1.1 layout, against +29.1 and +52.2 ps on
       1.0.1; sign-off slack in FULL at SS
   * - G4
     - The 35 ps gate delay holds for a gate that drives one macro pin. An
       ``ICGx1`` driving 64 flops takes about 240 ps with a 480 ps slew, over
       the 320 ps limit, and ``refill`` must then arrive about 170 ps early.
     - low
     - Each bank's gate is sized for its load or buffered below, and every
       enable is budgeted with its real branch delay.
     - the tree stage sized the gates for their loads (``ICGx1`` to
       ``ICGx8DC``, 166 of them at ``ICGx8DC``); sign-off electrical (slew)
       and slack (gating checks) on the release 1.1 layout
   * - G5
     - A stuck-at-1 mutant on an enable term that only saves power changes no
       output. Unless the check's proof finishes, it stays a survivor among
       the control mutants.
     - low
     - The mutant check was run on the gated RTL with three seeds. Every
       mutant of a gate enable was caught, set aside as scan-only, or (the
       reset term of a ``pclk`` lane gate) answered by a new assertion. The
       other survivors are listed with their reasons. An enable stuck high is
       caught by ``make gate_duty``.
     - mutant check with the default seed and seeds 1 and 2 (96.7%, 80% and
       80% over all modules; 80% also on release 1.0's RTL at seeds 1 and
       2); ``make bench_assert``; ``make gate_duty`` with ``gate_duty_fails``
   * - Q4
     - With the load multiplexers of the record heads and the pending lane
       map removed, their crossings would be qualified by a gate enable
       alone.
     - question
     - Both keep their load enables behind the gate. The other banks lose
       their multiplexers.
     - equivalence of the synthesized netlist with the RTL; crossings at the
       layout
   * - Q6
     - The slot select gate relies on the width and the map staying steady
       while running, outside the cycles that load it.
     - question
     - Assertions in ``lane_xbar``: the width changes while running only with
       ``start`` or ``switch_taken``, the map only with C1 and C2 empty and
       deskew stopping at the next edge, and every C2 load sees the select of
       the present map and width.
     - ``make bench_assert`` (twelve runs)
   * - Q7
     - Nothing functional shows that a gate gates. An enable stuck at 1
       passes the bench and the equivalence check.
     - question
     - Each gate's enabled cycles on the workload run, with a limit per class
       of gate.
     - ``make gate_duty`` (read clocks 64.4%, write clocks 96.6% of the run)

Marker drop report review
-------------------------

The change of release 1.2 (MARKER_ERR) was reviewed from the specification,
the change request and the RTL patch alone, with cycle-level simulations of
the changed modules and of the block. The review found no fault in the RTL.
It found six faults in the specification's text (M1 to M6), each fixed in
"Furling-LWC interface", section "Marker drops", and the documents that cite
it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - With markers every 4 words at x16 and no skew, every active lane
       dropped the same markers (752 drops) and the link stayed up with no
       byte lost, so "a drop takes the link down" was false. With one lane
       dropping alone the link went down when the read reached that marker,
       not at the next marker.
     - medium
     - The text says when a drop takes the link down and when it does not, and
       that with MARKER_ERR and DESKEW_ERR both set the order cannot be told.
     - bench run ``stall``: one lane alone drops, exactly its bit is set and
       DESKEW_ERR stays clear. The case of every lane dropping rests on the
       review's simulation; no bench run makes it.
   * - M2
     - "At most four records" did not predict the drops. A lane holds a
       fifth record at its head, and the ``pclk`` side sees a release two to
       three cycles late.
     - low
     - Five records a lane, a drop when the queue seen on ``pclk`` holds
       four, and a freed entry usable three cycles after its release.
     - the model's bounds on each lane's queue in every run
   * - M3
     - A marker taken in the cycle before a lane's clock stops is written or
       dropped when the clock restarts, which the text excluded.
     - low
     - The marker is discarded when the clock restarts, neither written nor
       counted as a drop, so no record from before a sleep reaches a wake.
     - no bench run. A hand mutation that drops the lane enable from the drop
       term is not caught (``doc/verification.rst``).
   * - M4
     - After a core reset a queue reads as full from the reset's fourth
       marker until the core side flushes, not for "a few cycles".
     - low
     - The window is stated. The RTL already masked it.
     - bench run ``stall``: markers keep coming on one lane through a core
       reset and its release, and nothing may be reported
   * - M5
     - "A drop in the cycle of the snapshot" named an internal cycle.
     - low
     - A drop within three ``pclk`` cycles of the capture appears in exactly
       one of that snapshot and the next.
     - the model's window at each capture; bench run ``stall`` with a
       clearing and a non-clearing snapshot
   * - M6
     - The units table had no ``pclk_snapshot`` row, and the snapshot gates'
       load and the gated flop count were release 1.1's.
     - low
     - Tables updated (33 flops a snapshot gate, 13,152 gated of 15,531).
     - synthesis of release 1.2 (15,531 registers) and the ECO's report
       (32 scan flops stitched, two synchronizer flops off the chains)

The review also saw, on release 1.1 and 1.2 alike, ``sts_link_up`` stay high
for about 119 ns after a retrain commit while the lane was already in P1.
That is outside the change and is left as it is, since release 1.2 changes
nothing else that a user can see. It is listed as an open point.

Release 1.3 layout change review
--------------------------------

The six changes of release 1.3 ("Furling-LWC specification", section "Changes
planned for the next layout") were read against the layout of release 1.2
before the first layout run, for interactions between the changes and with
the layout. The sources were "Tree trace", "Paths 1", "Grid trace", "Spare
cells" and "Sign-off 7", the flow scripts as changed for release 1.3 (grid,
scan stitch, spare cells, tree hooks, routed repair and power recovery), the
reports, logs and sign-off report of the clean build of release 1.2, and the
global-route logs of the scratch builds that the traces kept. A few figures
were read from release 1.2's final DEF and LEF (clock wire by layer, supply
pins). No layout was run. The read-back change for SHIFT was judged from
"Paths 1" alone, since no script for it is in the flow yet, and the RTL and
the testbench were not read. Power figures of scratch builds are the flow's
estimate, not sign-off's.

Each finding names the measurement that a run must give. The answers follow the
table.

.. list-table::
   :header-rows: 1
   :widths: 5 45 15 35

   * - ID
     - Finding
     - Risk
     - Run that answers it
   * - L1
     - The M7 straps of the core grid are the block's supply pins. Release
       1.2's final DEF and LEF carry 21 VDD and 21 VSS shapes on M7 at a
       pitch of 10.8 um. A pitch of 9.152 um with an offset of 3.666 um gives
       24 of each at other places, so every supply pin shape changes. The
       frozen table keeps the pins of release 1.2's final DEF, and the views'
       comparison must show every pin shape of the LEF unchanged.
     - high. Both checks fail on the new grid, or they pass because they
       leave supply pins out and the top's grid is not told that the block's
       straps moved.
     - The frozen check alone on the 1.3 floorplan written as DEF, with its
       items for VDD and VSS, and the views' comparison of the LEF listing the
       supply shapes of both releases. To be answered by the 1.3 build.
   * - L2
     - The stitch in the flow cuts each branch into groups of at most 32
       flops before it walks them. "Tree trace" set that variant aside (536
       crossing hops, 57.2 mm of scan wiring, 88 hold buffers on scan inputs
       after the tree). Its recovery stage missed SHIFT hold at -33 ps, and
       with a 60 um bound between tree buffers its HALF core insertion came to
       498.4 ps. The estimates that the specification quotes (371 crossing
       hops, 1,842 hold buffers, 67.8 mm) belong to the stitch without groups.
     - high. Change 1 is judged against the other variant's estimates, and
       the variant in the flow is the one whose recovery failed.
     - The stitch figures of the 1.3 build with the variant named: crossing
       hops, flop to flop scan wiring, chain lengths, hold buffers on scan
       inputs after the tree and routed, and SHIFT hold at SS and FF after
       recovery, beside both scratch stitches. To be answered by the 1.3
       build.
   * - L3
     - "Tree trace" gives no overflow for the restitched build. Its global
       route log reads 844 gcell edges over the adjusted capacity against
       756 in release 1.2's layout, 60 of them in the lane strip's centre
       against 6 and 436 in the macro band's centre against 400. Overflow on
       M6 rose from 641 to 692 tracks and on M4 from 103 to 141, the wire from
       907,572 to 970,964 um, and the nets across the centre line from 1,991
       to 2,220. Core setup at global route fell from +6.3 to -13.0 ps. The
       grid trial brought the count to 703 and the spares left it at 756, but
       the three changes were never routed together.
     - medium. The longer scan wiring lands on M4 and M6 in the bands that
       already hold most of the overflow.
     - Overflow at global route of the 1.3 build per layer and per band,
       with the centre-line count, total wire and setup at global route,
       against release 1.2's and the three trials'. To be answered by the 1.3
       build.
   * - L4
     - A spare flop hangs on its root's net ahead of every clock gate, so the
       clock gate order files it under the free branch of its tree. The
       stitch chains the free branch together (2 hops from a gate to the free
       branch in the restitched build), while the 54 spare flops sit at the
       medians of their units across the core. The hops into and out of each
       spare are then long. The spare flop carries no dont_touch mark, and
       with the location stitch 32 hold buffers already sat on the spare
       flops' scan nets.
     - medium. Release 1.3 needs a record that no repair buffered a spare,
       and long hops add scan wiring.
     - For each spare flop of the 1.3 build, its chain neighbours, their
       branches and the hop lengths, every cell that a repair placed on its
       ``SI``, ``QN`` or ``CLK`` net at each stage, and the masters of all 972
       spare cells after the final stage. To be answered by the 1.3 build.
   * - L5
     - The 18 spare flops on ``pclk`` hang on the root net of the tree whose
       detoured net set release 1.2's skew, so they become leaves of that
       root tree (the register spread after the tree went from 28.6 to
       30.4 ps on the spare build). The detoured net, 168 um with 106.6 um on
       M7, spans x = 83.5 to 139.0 um across the column of lanes 6 and 7,
       which gains an M7 strap pair. No skew was measured on the routed grid
       trial.
     - medium. The fix of change 2 is tried on a root tree and an M7 layer
       that differ from those it was traced on.
     - ``pclk`` arrivals at SS on sign-off's parasitics of the 1.3 build, per
       lane and branch as in "Tree trace" with the spare flops marked, and the
       routed length against the pin box of every ``pclk`` root-tree net over
       50 um (release 1.2: one net at 168 against 104 um). To be answered by
       the 1.3 build.
   * - L6
     - In release 1.2, 48 of the 1,619 clock nets carry the clock non-default
       rule (twice the spacing), with 1,429 um of wire, 722 um of it on M6 and
       520 um on M7. All clock nets hold 40.0 mm, 9.3 mm on M6 and 5.8 mm on
       M7. M6 carries 641 of the 787 tracks of overflow at global route, and
       the new straps take 1.1% of the M7 resource (416,289 to 411,873). A
       wider rule or layer range for clock nets, or clocks routed ahead of
       the signals, takes tracks on these two layers. Clock nets routed
       without the rule gave 50.0 ps of ``pclk`` skew but 63.6 ps of core
       skew.
     - medium. Such a fix acts on all three trees and on the layers where
       the signals overflow.
     - Clock wire per layer and the count of nets under the rule, overflow on
       M6 and M7 at global route, and core and ``pclk`` skew on sign-off's SS
       parasitics, each against release 1.2's. To be answered by the 1.3
       build.
   * - L7
     - The restitched placement alone took core insertion at SS from 309.5
       to 340.6 ps in FULL and from 382.3 to 423.4 ps in HALF, against the
       tree's budget of 360 and 447 ps. On the stitch in groups of 32, a 60 um
       bound between tree buffers took HALF to 498.4 ps, and a tree 30 to
       50 ps later missed HALF setup at the ``sts_core_edge`` flop by 177 ps. A ``pclk`` fix that
       reaches every clock net has about 24 ps of HALF insertion left.
     - medium
     - Core insertion in FULL and HALF at SS, core skew against release 1.2's
       47.0 ps, and HALF setup at the ``sts_core_edge`` flop, on sign-off's
       parasitics. To be answered by the 1.3 build.
   * - L8
     - ``flow/recover_cells.tcl`` hands the guard to the repair as one setup
       margin for the whole design. In the 20 ps trial of "Paths 1" the worst
       path lay under it, so the sizing changed nothing and only 715 registers
       changed threshold voltage. Change 3 asks for a guard per path. A stage
       that swaps threshold voltage alone is the case that left nets without
       wires (hold -20.7 ps in the trial before the routing fix). Cells and
       tree read 57.55 mW in the flow's estimate with the 20 ps guard against
       57.01 mW at 5 ps. The restitch added 0.14 mW and the spares about
       0.11 mW, about 57.8 mW against the 58.0 mW target in that estimate.
       Sign-off read release 1.1 0.8 mW below the estimate.
     - medium. The power target rests on the estimate's offset from sign-off,
       and the guard is not the per-path one that change 3 asks for.
     - The recovery log of the 1.3 build (cells resized, registers taken to
       RVT, nets routed again, and nets without wires after each round, which
       must be none), FULL setup at SS after recovery, and cells and tree at
       sign-off's power against 58.0 mW and release 1.2's 56.0 mW. To be
       answered by the 1.3 build.
   * - L9
     - The routing of nets without wires answers the case where nothing is
       resized. "Tree trace" lists other failures of the stage on new
       placements. The undo step stopped on a timing path through a port,
       whose point has no instance, and ``recover_undo`` is unchanged. On four
       builds the stage's own changes left hold under the 12 ps margin (-33
       and -16.5 ps in SHIFT, -3.8 ps and just under 12 ps at FF). Their cause
       was not traced, and the stage stops the flow if any of them recurs.
     - high. The stage must not fail on a new placement.
     - The recovery stage of the 1.3 build passing, with hold per mode at FF
       and SS after it, a case of the undo step on a path through a port, and
       the stage run again on the scratch databases that it failed on, where
       they were kept. To be answered by the 1.3 build.
   * - L10
     - The spares add 972 cells and 101.6 um2 at the medians of their units
       (utilization after detailed placement 63.2 to 63.6%), two groups of
       them in ``u_link_ctrl``. On the spare build sign-off read HALF setup at
       SS as +33.8 ps against +44.0 ps. "Paths 1" found that HALF's worst
       paths are the crossings from the commit buffer, about 580 ps of data in
       a 666 ps bound, but did not check whether the spares moved them.
     - low. HALF must be held, and it keeps the larger margin.
     - HALF setup at SS in sign-off for the 1.3 build, its ten worst paths
       with the distance from their cells to the nearest spare group, and
       utilization after detailed placement against release 1.2's. To be
       answered by the 1.3 build.
   * - L11
     - "Paths 1" traced the 1.9 ns of SHIFT to the clock gate Liberty. The
       kit's library passes no rising clock edge through a gate whose
       ``scan_en`` is held high, and sign-off reads its own copy without that
       condition. A
       read-back that takes sign-off's copy agrees with sign-off, but a top
       that reads the views with the kit's library still loses every gated
       register and every scan port budget. The views' SDC, netlist and LEF
       need no change for the read-back.
     - medium. The comparison passes while integration's reading stays
       1.9 ns off, and the flow comes to depend on a file of sign-off's
       installation.
     - The SHIFT read-back of the 1.3 views with the gates timed as sign-off
       times them, within the FULL and HALF bounds, and again with the kit's
       library, with "Furling-LWC integration", section "Hand-off views",
       saying which reading a top gets. A comparison shows the delivered view
       files unchanged by the read-back change. To be answered by the 1.3
       build.
   * - L12
     - The release 1.3 scripts read six switches (``FLOW_M7_PITCH``,
       ``FLOW_M7_OFFSET``, ``FLOW_SCAN_ORDER``, ``FLOW_SPARES``,
       ``FLOW_RECOVER_GUARD``, ``FLOW_RECOVER_VERSION``), and release 1.1's
       values give its old commands as read. The grid analysis does not
       follow them. ``make drop_grid_trial`` edits the literal ``-pitch 10.8``
       in ``flow/pdn.tcl``, which the script no longer holds, so the trial
       stops at its own check. ``flow/drop_grid.tcl`` still builds a rebuilt
       grid after reading the activity, which "Grid trace" found to lose the
       power, so change 4's rebuilt grid is not yet analysed as planned.
     - medium. The rebuilt-grid check cannot run from this checkout, and a
       switch missed in a later edit would change release 1.1's layout
       unseen.
     - ``make release_1_1`` and ``make release_1_2`` from the release
       checkout, with the sha256 of both final DEFs (``dcc18ed3...`` and
       ``8a97cfa3...``), ``make drop_view_power`` on release 1.2 (2.29% and
       2.21%) and on 1.3, and the rebuilt grid on the 1.3 layout giving the
       routed grid's drop to the last digit. To be answered by the 1.3 build.

Answers from the release 1.3 build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each finding was answered on the layout that "Sign-off 8" signed off, or where named on
the trial builds of its record. Figures in ps unless stated.

.. list-table::
   :header-rows: 1
   :widths: 5 60 35

   * - ID
     - Answer
     - Run
   * - L1
     - The frozen check passed 4 of 4 items with every supply pin moved: it leaves
       supply ports out. The LEF keeps its size and all 2,347 signal pins shape for
       shape, and its VDD and VSS pins carry 24 straps each in place of 21. The
       integration notes give the new strap places, and the grid was not weakened
       to keep the old ones.
     - "Sign-off 8", "Views 7", "Grid 1"
   * - L2
     - The flow keeps the groups of 32. On the same floorplan the stitch without
       groups gave 456 crossing hops but 66.5 mm of scan wiring and 74 more gcell
       edges over. The final layout has 634 crossing hops, 48.7 mm of scan wiring,
       chains of 196 to 327 flops and 295 hold buffers on scan inputs in the routed
       design. SHIFT hold after recovery is +29.8 at SS and +10.6 at FF.
     - "Scan chains 1", "Sign-off 8"
   * - L3
     - Global route ends with 788 gcell edges over the adjusted capacity (827
       tracks, 661 on M6, 116 on M4) against 756 (787, 641, 103), and 949,107 um of
       wire. The router left no violation, and core setup at global route read
       -6.9 against +6.3.
     - "Sign-off 8" build, global route report
   * - L4
     - Each spare flop follows the nearest flop of its own tree, behind a kept
       delay cell and buffer of the stitch. Two hold buffers sit on spare hops,
       outside those cells, and no spare was removed, resized, moved or buffered at
       any stage.
     - "Spare cells 2", ``make spare_report`` on the final build
   * - L5
     - With the 18 ``pclk`` spare flops on their leaves and the tree routed first,
       the ``pclk`` skew is 38.7 ps. The former detour's sinks moved by -6.3 to
       -1.8 ps from the tree stage to routing on the first trial placement.
     - "Clock route 1", clock report of "Sign-off 8"
   * - L6
     - The clock nets take double width and spacing on M4 to M7 and route first. M6
       overflow is 661 tracks against 641 and M7's 1 against 2. Core skew is 37.9
       ps and ``pclk`` skew 38.7 ps, against 47.0 and 54.1 ps.
     - "Clock route 1", "Sign-off 8"
   * - L7
     - Core insertion is 301.8 ps in FULL and 377.2 ps in HALF at SS. HALF had
       reached 445.6 ps on a trial, because the repairs moved the HALF gate of the
       rate mux 28 um from the divider; the rate mux's cells are now locked beside
       the root. The ``sts_core_edge`` port holds +114.0 of setup in HALF.
     - "Sign-off 8", specification "Layout changes of release 1.3"
   * - L8
     - The guard is kept per path, swapped cells keep their wires, and the stage
       counts nets without wires after every round (0). Cells and tree draw 57.6
       mW of 58.0 in sign-off's power, against 56.0 in release 1.2, so the guard,
       the 20 ps repair margin and the spares together leave 0.4 mW.
     - "Recover 2", "Sign-off 8"
   * - L9
     - The port path in the undo step, the hold misses and the missing wires were
       traced and fixed; the stage passed on four placements and on the final
       build.
     - "Recover 2", "Sign-off 8" build
   * - L10
     - HALF setup at SS is +79.3 against +43.7, and starting utilization 55.7%.
     - "Sign-off 8", ``make check_floorplan``
   * - L11
     - The read-back reads run-time copies of the kit's sequential libraries that a
       committed script writes with one arc condition removed, not sign-off's
       files. The delivered view files are unchanged by it, and the integration
       notes say which reading a top needs. SHIFT setup lies 6.6 to 11.8 ps under
       sign-off's, 3.7 ps wider than HALF's largest gap, and its hold within 1.6
       ps.
     - "SHIFT read-back", "Views 7"
   * - L12
     - ``make release_1_1`` and ``make release_1_2`` in the Sign-off 8 checkout gave
       ``dcc18ed3...`` and ``8a97cfa3...``. ``make drop_grid_trial`` follows the
       switches, the scratch grid is built before the activity is read and matches
       the routed grid's drop, and ``make drop_view_power`` reads 2.251% and 2.176%
       on release 1.2 and 1.642% and 1.625% on release 1.3.
     - "Sign-off 8", "Grid 1", ``make drop_view_power``

Release 1.4 retrain fix review
------------------------------

The rule of release 1.4 ("Furling-LWC interface", section "Retraining") and
the planned patch ("Furling-LWC specification", section "Release 1.4 change")
were reviewed before the RTL change. The sources were those two sections,
"Retrain 1", release 1.3's RTL of the link controller, the deskew control, the
register ring and the synchronizers, the retrain check of the release 1.4
model, and release 1.3's synthesized netlist and final DEF. Cases were run on a
scratch directed bench, built on release 1.3's bench with that model, both on
release 1.3's RTL and on a copy that carries the planned term in both branches
of ``restart``. The run names below are cases of that bench, which is not kept.
The tapped nets were timed with the open timer on Sign-off 8's parasitics in
FULL at SS and FF. The new net ``commit_retrains`` was timed alone as an RC
ladder of 66.4 um, half on M2 and half on M3, with the platform's layer
resistance and capacitance. No netlist patch, layout, equivalence check or
sign-off run was made. In HALF only five of the cases below were run. A
commit in ``SEQ_APPLY`` and a ring reset during the handshake were worked from
the RTL alone. Cycles are core cycles from ``commit_take`` (cycle 0), as in
the rule. The review found two faults of release 1.3 that the rule misstates
(T1, T2), one in the model (T3) and one that the planned patch adds (T4).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - At x16 a request for x4 stands, and a commit retrains lane 1, which is
       active at both widths. The link layer grants x4 and sends the switch
       marker while ``sts_link_up`` is low. The retrain keeps the link down for
       339 ns, so each lane's newest record is a later AM, and deskew starts
       at x4 from that AM without taking a switch marker. At 3.8 us
       ``sts_width`` reads x4, ``sts_width_req_valid`` is still high, the
       width state is REQUEST and all 16 lanes are awake in P0. Only a taken
       switch marker ends REQUEST and the policy acts only from IDLE, so no
       width change follows unless the link layer sends another switch
       marker. Release 1.3's RTL does the same. The row "The request stands
       and ends as in Width requests" is false here.
     - high
     - None in the patch, because the cause lies in release 1.3's width
       logic, not in the commit path. The row must state the case, and the
       interface must ask the link layer not to send a switch marker while
       ``sts_link_up`` is low. Ending a standing request when deskew starts
       (``start`` in REQUEST) would remove it, but that needs more than the
       two spares.
     - run ``request_down_act`` on both RTLs. The bench passes it, so the
       fix's test must check that ``sts_width_req_valid`` falls after the
       switch.
   * - T2
     - At x16 a request for x4 stands, and a commit retrains lane 8, which the
       switch idles during the retrain's sleep. The link comes up at x4 at
       478.3 ns with ``sts_retrain`` high, as the rule says. Lane 8 never
       leaves electrical idle, so the retrain waits out its 1,024 ticks, and
       its end restarts deskew. The link goes down again at 10,865.5 ns, 10.4 us
       after cycle 0 and with no commit, and comes up at 10,878.1 ns. LINK_ERR
       reads 0x0001. Release 1.3's RTL loses 3 words there. The rule names
       LINK_ERR bit 0 but not this second link-down.
     - medium
     - The row states that the end of the wait takes the link down once more,
       about 10.4 us after the commit, and that the words in the FIFOs are
       lost there as at a deskew restart. The logic stays, since release 1.3
       does the same and the patch does not touch the retrain wait.
     - run ``request_limit`` on both RTLs. The fix's test must allow this
       link-down and check LINK_ERR bit 0.
   * - T3
     - A lane overflow takes the link down at 409.6 ns. The link is up again
       at 443.6 ns, and a retrain commit is taken at 446.9 ns. The first word
       after the overflow, 88 words past the last one delivered and read
       before cycle 1, leaves at 450.9 ns with ``sts_link_up`` low. The RTL
       meets the rule, since those 88 words were lost to the overflow. The
       model reports "words lost before the link came up again after a
       retrain commit", because it takes every skip after cycle 0 as the
       commit's.
     - low
     - The model takes a skip on the first word after a link-up that came
       before cycle 0 as the earlier restart's.
     - run ``after_overflow``. The fix's test needs such a commit for the row
       on a deskew restart.
   * - T4
     - At x8, with lanes 8 to 15 in P1, a request for x4 stands, and a commit
       masks lane 12 alone. The link layer sends the switch marker at
       1,154.4 ns, and the commit is taken at 1,167.0 ns. Its restart in
       cycle 1 flushes the lane queues while the marker's record is still on
       its way, and deskew starts at x4 from the next AM (1,232.3 ns) without
       taking a switch marker. At 4.2 us the request still stands, the width
       state is REQUEST and lanes 4 to 7 are awake in P0, as in T1. In a sweep
       at steps of 2 ns every marker sent 2.6 to 12.6 ns before the commit
       was taken was lost, and none outside, and in HALF at steps of 4 ns
       every one sent 3.5 to 19.5 ns before. Release 1.3's RTL leaves the
       link up for this commit, takes the switch and puts lanes 4 to 7 into
       P1. The patch thus brings the hang of T1 to commits of lanes in P1,
       which never restarted deskew before.
     - high
     - The cure of T1 (a standing request ended by deskew's start) removes
       both. Without it, the commit's term can be held off in the REQUEST
       state by putting the AO22's A2 on the QN net of
       ``u_link_ctrl.width_state[1]`` (high outside REQUEST), 28 um away,
       with no further cell. A scratch RTL with that gate took the switch at
       both offsets tried. The rule must then say that such a commit takes
       the link down only as in release 1.3 (from cycle 4 for an awake masked
       lane, and not at all otherwise).
     - run ``request_race`` at 19 offsets in FULL and 15 in HALF on the
       planned patch, at one on release 1.3's RTL and at two on the gated
       variant. The fix's test needs a commit during a switch in flight.

The cases below were worked with no fault. On release 1.3's RTL the same bench
reports ``sts_link_up`` still high in cycle 3 (low from cycle 4), so the
model's check fails there as intended.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Case
     - Result on the planned patch
     - Run
   * - Sequencer idle, masked lane idled by a downshift (x4, lane 8 in P1)
     - ``sts_link_up`` low from cycle 3 and up again at the next common AM,
       69 ns later, with ``sts_retrain`` low throughout
     - ``idled``
   * - Width state WAKE (upshift from x4, lane 8 being woken)
     - low from cycle 3, the woken lanes back in P1, one word delivered with
       the link down
     - ``upwake``
   * - Width state REQUEST, masked lane in P1 (x8, request for x4, lane 12)
     - low from cycle 3, the switch taken at the next AM and the request
       ended
     - ``request_idle``
   * - ``SEQ_DRAIN`` (a rate change committed first, ``bus_ready`` held low)
     - low from cycle 3, the link up again within the drain at 507.6 ns, down
       at the apply at 521.6 ns, and lane 0 retrained once the link was up
       at the new rate (616.3 ns)
     - ``drain``
   * - ``SEQ_DOWN`` and ``SEQ_UP``
     - in DOWN the link fell in cycle 1 by the apply's restart. In UP the
       link was down, came up at 544.3 ns and the retrain started at
       545.6 ns, as the row on rate and map changes says
     - ``drain`` (earlier timings)
   * - ``SEQ_APPLY``
     - the apply's restart and the commit's coincide in cycle 1. A commit
       that differs from the old live values keeps the change pending and
       quiesces again, as in release 1.3
     - RTL only
   * - ``SEQ_RETRAIN_SLEEP`` and ``SEQ_RETRAIN_WAKE``
     - the link down already, the second retrain at once after the first
       (686.3 ns), ``sts_retrain`` high and the link down through both
     - ``sleep``, ``wake``
   * - Link down after an overflow, commit taken while deskew hunts
     - the retrain runs, the link up at 763.6 ns
     - ``overflow_hunt``
   * - ``core_rst_n``
     - the request held through a 20 ns core reset is taken in the first
       cycle allowed after the release, and its retrain runs. The
       synchronizer resets at once, so ``commit_retrains`` is low in reset
       and the term in the reset branch writes 0
     - ``core_reset``
   * - ``pclk_rst_n``
     - the link down from the reset, the retrain runs, the link up at
       699.6 ns
     - ``pclk_reset``
   * - HALF
     - ``idled``, ``upwake``, a commit of active lane 5 and ``drain`` (HALF to
       FULL) gave ``sts_link_up`` low from cycle 3 (4.0 ns), with the words on
       the bus within the same bounds as in FULL
     - the same runs in HALF
   * - ``ring_rst_n``
     - the node clears ``commit_req`` only at a ``ring_clk`` edge, at least
       4 ns after the one that raised it. The first flop of the core's
       synchronizer takes the request within two core cycles (2.7 ns in
       HALF), and a request in that flop is carried out. A raised request is
       therefore never lost to a ring reset, and the row's first sentence
       covers a reset before that edge
     - RTL only
   * - Words on the bus
     - with ``bus_ready`` high from cycle 0 the last word with the link down
       left in cycle 7 at the latest (at most 3 words), and with ``bus_ready``
       low through cycle 13 in cycle 19 (6 words), against 8 and 22. A word
       offered in cycle 0 is in the output register and is delivered.
       ``bus_valid`` is high with ``sts_link_up`` low only for these words
     - every run above
   * - Timing of the tapped nets
     - setup at SS through ``_023040_`` +202.4 ps, through ``_039417_``
       +173.2 ps (against the 666 ps crossing bound) and through ``_056525_``
       +169.8 ps. Each tap adds one input pin and about 5 um of wire. Hold at
       FF through ``_023040_`` +60.9 ps and at ``restart`` +80.3 ps. The patch
       only adds delay in front of ``restart``, and the path from
       ``_039417_`` has no hold check as a crossing. The ``sts_link_up`` port
       path is not touched
     - open timer, Sign-off 8's parasitics, FULL
   * - Distance of the spares
     - from the final DEF, NOR2 to AO22 66.4 um, AO22 to the register 6.4 um,
       NOR2 to its drivers 4.5 and 5.6 um. The NOR2x1 on 66.4 um of M2 and
       M3 (2.74 kOhm, 11.2 fF) gives a 160 ps slew at the AO22 and 127.6 ps
       from the NOR2 input to the AO22 output at SS, the same as the lumped
       estimate. A 100 um route gives 247 ps, and the 320 ps pin limit is
       reached at about 125 um, so the BUFx4 is needed only for a route that
       long
     - RC ladder of the new net, open timer

Release 1.5 outline review
--------------------------

The outline of release 1.5 ("Furling-LWC specification", section "Outline")
was reviewed before the layout in one review whose only sources were the
requirements, the architecture plan and a proposal: the outline's derivation
and figures, the columns, bands and macro positions, the pin groups and
pitches, the grid and the centre-line track counts of a first placement. The
review read the kit's technology LEF, track settings and SRAM views, and ran
no tool. It
worked through the pins on each edge, the macro columns and channels, the
strap pitch and the static drop, and the routing demand across the centre
line. Its findings and the runs that answer them:

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 47

   * - Item
     - Finding
     - Severity
     - Answer
   * - O1
     - The M5 straps (5.4 um pitch, 112.5 tracks) fall on about 7% of the
       0.144 um pin tracks of the south and north groups, so some pins lie on a
       strap's track
     - risk
     - pins kept. Detailed routing left 0 violations and the flow's router
       check passed ("Placement 2"); sign-off's drc and lvs on the final GDS
       are in "Sign-off 10"
   * - O2
     - ``core_pll`` has one free track to its neighbours in the centre group;
       a buffer on a clock port would add to the tree; ``bus_ready`` has about
       27 ps of margin at the plan's figures
     - risk
     - the four clock ports get no port buffer (2,343 other ports have
       one). Core insertion from ``core_pll`` is 329.0 ps in FULL and
       394.4 ps in HALF at SS against 380 and 450 ps (clock report on the
       first sign-off run's parasitics, "Sign-off 10"). Sign-off's slack
       includes the ``bus_ready`` paths. No slack by slot was reported
   * - O3
     - the ring and test pins sit mid-edge, in the rows of channel 0, and the
       scan ports of the east half cross the centre line
     - risk
     - pins kept in release 1.3's order. At global route of the final build
       the west third of the macro band has 110 of the 1,334 edges over, the
       fewest of the three thirds ("Placement 2"). The scan nets across the
       centre line were not counted
   * - O4
     - channels are 16.58 and 16.61 um in turn (a macro column is 502.5
       sites); each channel faces 416 SRAM pins; the lower SRAM's 64 tied
       write-mask pins sit under the upper SRAM's read data
     - risk
     - the channel widths are now stated in the specification. Part of the
       overflow was traced to read registers outside their channels, which
       are now kept in them; the rest comes from the crossbar's broadcast and
       stands open ("Placement 2"). The stripes stand at the SRAMs' pin edges.
       The 1,024 write-mask pins keep a tie cell each, and an upper SRAM
       mirrored about x was not tried: both stay open
   * - O5
     - the east halo faces no pins; the crossbar band's first row is partly
       under the halo
     - note
     - halo kept. The macros, keep-outs and band densities pass the floorplan
       check on the placed design (``make check_floorplan``, "Sign-off 10")
   * - O6
     - the M7 derivation holds when the offset counts from the core's origin
       to the first strap's edge; the alignment adds little, since M6
       reaches every SRAM; the supply pins move for integration
     - note
     - the offset counts from the core's origin, as the grid script applies
       it. ``make drop_straps`` on the final DEF finds a VDD and VSS pair over
       each of the 8 columns. The supply pin moves are in "Furling-LWC
       integration notes" ("Views 9")
   * - O7
     - the drop was expected at about 1.39% (sign-off) and 1.68% (SRAM view's
       power), 0.3 points inside the limit; the SRAM straps' link to M6 and M7
       is not stated
     - risk
     - ``make drop_view_power`` on the final layout: 1.660% (VDD) and 1.640%
       (VSS) at the view's 7.375 mW per SRAM, 1.182% on both rails at 1.5 mW,
       against 1.642% and 1.625% at the view's power in release 1.3. The flow's check of
       unconnected supplies passed, and sign-off's grid and ir checks are in
       "Sign-off 10"
   * - O8
     - M6 holds most of the overflow yet keeps the stock strap pitch
     - note
     - 1,148 of the final build's 1,334 edges over are on M6. Two trials
       with M6 straps at 10.8 um gave 9% more M6 capacity and 1,318 and 957
       edges over, no repeatable gain, so the pitch stays at 5.4 um
       ("Placement 2")
   * - O9
     - the centre-line count of 4,642 usable tracks includes M2 and M4
       tracks in the macro band that end at macro column 3; about 2,718 can
       carry a crossing net, and the 2,369 nets of the first placement fill
       87% of them
     - fault (figures)
     - accepted: the flow's report counts the tracks at the line itself.
       Global route of the final build has 2,160 nets across the line and
       1,334 edges over, 153 of them in the middle third of the crossbar band
       ("Placement 2"). The section "Centre-line tracks" keeps release 1.0's
       estimate
   * - O10
     - about 1,345 of the crossing nets are not the broadcast and are not
       accounted for
     - risk
     - the nets of the overflowing edges were traced through buffers to
       their drivers: 33% from the read registers, 29% unnamed logic, 7% slot
       selects ("Placement 2"). The nets across the centre line themselves
       were not classified, and this stays open
   * - O11
     - no same-RTL baseline on the old outline
     - risk
     - release 1.4's netlist on release 1.0's outline: 812 edges over, 586
       with the read registers in their channels, against 1,330 and 707 to
       1,334 on the new outline ("Placement 2")
   * - O12
     - the lockstep enable stays within 120 um only with the deskew control
       near the middle of the macro band
     - risk
     - no region was set. Sign-off's setup at every corner includes the
       enable's paths ("Sign-off 10"); the routed length of the enable tree
       was not measured
   * - O13
     - the broadcast from lane 0 to slot 15 is 225 to 260 um, not 212 um
     - note
     - sign-off's setup covers it; no slack by source lane was reported
   * - O14
     - signals route from M2, where the requirements say M1 to M7
     - note
     - as in releases 1.0 to 1.4: M1 carries the cells' pins and rails, and
       the floorplan check holds the lowest signal layer to M1 or M2
   * - O15
     - the band densities come from synthesis, and the lane strip takes
       about 1,200 port buffers
     - note
     - placed: lane strip 66.0%, macro band 69.7%, crossbar band 56.4%,
       north strip 62.2%, against the block's 65.8%, all within 10 points
       ("Placement 2")
   * - O16
     - a new outline changes targets that were fixed at freeze
     - note
     - the locked die bound stays. Release 1.5's configuration adds its own
       die area goal, its pending list drops the starting utilization row,
       and the floorplan check holds 57% within half a point

Outline review items answered in release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five items that release 1.5 left open were answered by runs of release 1.6:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Item
     - Answer
   * - O2, O13
     - slack by bus slot and by source lane, measured at 625 ps on release
       1.6's trial build: every slot passes at +11.2 to +21.1 ps, each limited
       by ``bus_ready``, and the lanes' broadcast paths at +22.0 to +84.3 ps
       ("Speed trial 1")
   * - O4
     - the write-mask pins share their ties, four neighbouring pins to a tie
       within 10 um: 256 ties in place of 1,024 ("Layout 1"). A mirrored
       upper SRAM was not tried
   * - O10
     - the nets across the centre line are classed by source and kind with
       their demand against the usable tracks by layer ("Centre line 1" for
       release 1.5, and release 1.6's build in "Sign-off 11")
   * - O12
     - the lockstep enable's tree is measured on the routed database: on
       release 1.5 the farthest read enable is 133.84 um from the enable
       register with 196.98 um of routed way, over the plan's 120 um
       ("Centre line 1"); its paths pass sign-off's setup at every corner

Release 1.6 tick review
-----------------------

The change of release 1.6, the programmable tick ("Furling-LWC interface",
section "Tick"), was reviewed once from the requirements, the reference
document that they cite for the divider (section "Fractional Scaling"), the
specification of the change and the RTL change alone. The review worked the
settings from 1.0 to 2.0 GHz, the clamp, commits against ticks, rate changes
and resets through the RTL, and ran four simulations of its own of the
controller, alone and with the clock unit. It showed six faults, all in the
specification's wording or at settings outside the 1.0 to 2.0 GHz range, and
found release 1.5's tick kept cycle for cycle at the reset value.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 26 26

   * - Item
     - Finding and failing case
     - Severity
     - Fix
     - Test
   * - T1
     - below a length of 4.0 the HALF ticks fall in consecutive cycles and
       the queue-depth estimate loses updates: in HALF at TICK_LEN 0x0200
       with a random ``sts_txq_depth`` the estimate read 0x7741AD77 where
       the rule gives 0x83BDC2C0
     - low
     - the floor is 4.0 (0x0400) in place of 2.0, in the RTL and the
       specification
     - ``estimates`` commits 0x03C0 and 0x0100 in HALF, reads the queue-depth
       estimate at k = 4 against the model, and checks that both act as 4.0,
       the second commit leaving the tick where it was
   * - T2
     - the bound on a run of ticks fails across a rate change, because the
       step follows the live rate while the clock mux still gives old-clock
       edges: from FULL to HALF at 15.0 the spacings were 15, 13, 19 and 14
       ``core_pll`` cycles, up to 3.89 cycles off the bound
     - low
     - the bound is stated at a constant rate, with up to 4 ``core_pll``
       cycles across a rate change
     - the bench judges tick spacing only at a constant rate, and its model
       takes every accumulator value that the live length allows after a rate
       change. No test measures the error across a change
   * - T3
     - the specification called the block meant for 1.0 to 2.0 GHz, but only
       the tick scales: at 1.0 GHz in FULL a lane brings 1.0 word/ns and the
       bus takes at most 0.75 under its contract, and the block is timed at
       1.5 GHz
     - medium
     - the range is stated as that of the tick alone, with the block timed at
       1.5 GHz and the bus contract at x16 holding with ``core_pll`` at
       1.5 GHz or above
     - none, a statement of the specification. Timing at 625 ps is measured
       in "Speed trial 1"
   * - T4
     - a timer starts at any phase of the tick: at 15.0 the 16 ticks in P1
       lasted 226 to 240 core cycles, not 160 ns
     - low
     - the specification gives (n - 1) x L to n x L, 150 to 160 ns for 16
       ticks
     - the bench's timer bounds in ticks of the live length (P1 of 15 to 20
       ticks at the port, the hold-off at most 17 ticks and 20 ns), in runs
       at 1.5, 1.55 and 1.6 GHz
   * - T5
     - the cycle of the first tick after a reset, after a restart during a
       rate change and after a rate change had no reference cycle
     - low
     - cycle 0 is defined for each, the first tick after a reset is in cycle
       15, and the step's change is tied to ``sts_rate``
     - the bench's model of the tick keeps guesses of the accumulator's delay
       after a reset and after each restart, and every reading must fit one
       (``estimates``)
   * - T6
     - the rows of the ring and ``pclk`` resets were incomplete: after a ring
       reset the next commit of any register loads 15.0 from the reset
       shadow
     - low
     - both rows are given
     - the bench follows the shadow through ring resets (``ring``,
       ``estimates``): TICK_LEN back to 0x0F00 after a ring reset, the live
       length kept until the next commit

Release 1.8 repairs
-------------------

Release 1.8 repairs faults that testing release 1.7 at its ports against the
interface showed, and two that a reading of its constraints and crossings
showed. Each has a bench run or check that fails on release 1.7's RTL or
constraints and passes after the repair ("Bench 1.8"). The five runs stand as
an extra bench of the sign-off configuration, since sign-off takes twelve
runs at most in the design description.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 26 26

   * - Item
     - Finding and failing case
     - Severity
     - Fix
     - Test
   * - F1
     - the ring node left frame after a ring reset: a read whose header came
       in the node's last reset cycle left its data word to be taken as a
       header, and from then on every header passed as data and every data
       word with zero top bits was carried out as a register access
     - high
     - the frame phase runs through the reset and restarts at every idle
       cycle, since a frame is a header and a data word in consecutive
       cycles, and a data word in the node's first cycle out of reset is
       dropped with its header
     - ``ring_frame``: the reported input, the first frame moved over every
       edge from the last reset cycles to after the release, alone and back
       to back, at two release phases
   * - F2
     - the ring node refused (busy) a shadow or COMMIT write and a snapshot
       read in its first two cycles out of reset with nothing in flight,
       because its acknowledge synchronizers reset high
     - medium
     - the synchronizers of the other domains' acknowledge and snapshot valid
       levels take the raw ``ring_rst_n``, so they show the real levels by
       the node's first cycle
     - ``ring_frame``: accesses with their header in the first cycle out of
       reset
   * - F3
     - a clearing snapshot left the counters of a lane in P1 as they were: the
       clear waits for the lane's clock, and the next snapshot read the old
       count again (54 and 6,901 at lane 8)
     - low
     - a lane whose clear is pending is captured as 0
     - ``snapshot_sleep``: two clearing snapshots at x4, then a wake
   * - F4
     - a retrain brought the link up while a masked lane slept: an AM after
       the cycle-1 restart, or within the electrical idle mask, gave a common
       marker without the lane, which then went to P1, and the other lanes
       overflowed
     - medium
     - a lane in a retrain's sleep or wait never counts toward a common
       marker, so the link stays down until the AM after the restart that
       ends the wait
     - ``retrain_mask``: five lanes with the AM just before their P1, two
       with an AM within the mask, and a masked lane that a switch idles
   * - F5
     - a wake counted an AM record taken before the lane slept: an AM taken
       in the last cycle before the lane's clock stopped was pushed when the
       clock restarted, so a wider request rose before the lane's first AM
       since the wake, and a held switch record could be taken at an upshift
     - low
     - the lane front discards a marker held in its input register across a
       stop of its clock; it still reseeds the LFSR
     - ``wake_stale``: the reported sequence, and two downshifts with an AM
       taken as the clocks stop, woken out of electrical idle at once and
       after 150 ns
   * - F6
     - a snapshot read during a reset of its source domain could return a mix
       of old and cleared bits, since the reset cleared the copies at an edge
       unrelated to ``ring_clk``; the crossing's reason did not hold then
     - low
     - the copies have no reset and change only at a capture; each domain
       keeps a valid level, cleared by its reset and set at its capture, and
       the ring node reads the domain's registers as 0 while it is low
     - an RTL assertion in each domain that a copy changes only at a capture,
       active in reset, in every bench run; ``snapshot_reset`` for the rule at
       the ports
   * - F7
     - reset assertions through a synchronizer's clear arc were not timed:
       ``ring_rst_n`` to ``ring_out_valid`` and ``pclk_rst_n`` to the
       synchronizer that tells the core had no bound in any mode, and
       ``pclk_rst_n`` was bounded by the ``pclk`` period although it reaches
       a ``core_pll`` synchronizer
     - low
     - the constraints enable the clear arcs, bound ``pclk_rst_n`` by the
       ``core_pll`` period, bound ``pclk`` registers behind a reset
       synchronizer by the ``pclk`` period, and do not time the assertion
       past a data synchronizer's clear arc, whose registers take the same
       reset from their domain's tree
     - sign-off slack and constrained on the layout ("Sign-off 14")
