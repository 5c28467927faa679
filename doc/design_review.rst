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
     - One sentence on that marker and the link state that judges it.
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
