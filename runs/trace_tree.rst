Tree trace
==========

This record traces two changes that the clock gating of release 1.1 brought to
the layout. The ``pclk`` skew rose from 39.8 to 54.1 ps of its 60 ps limit, and
the hold buffers rose from 2,617 to 3,622. Both were analysed on the layout of
"Sign-off 6" and on scratch builds. The released layout is not changed.

The skew comes from routing, not from the tree as built. At the tree stage the
``pclk`` trees of both releases spread alike (28.6 and 27.9 ps). After routing,
the sinks behind one detoured net of the 1.1 tree, which feeds clock gates that
now hang from the ``pclk`` root beside the lane gates, arrive 16 to 27 ps later
than the tree stage estimated. None of the tree changes tried brought the
skew reliably back near 40 ps. The hold buffers come from scan chain hops
between gated branches, and a stitch in clock gate order removes nearly all of
them (3,622 to 1,842 in the routed design).

Method
------

Skew is measured as the project's clock report measures it
(``scripts/clock_report.tcl``). Every register clock pin and every SRAM
``rclk`` and ``wclk`` pin of a domain is a sink, the divider, rate mux and
edge marker cells at the ``core_pll`` pin are left out, and the skew is the
latest minus the earliest arrival (the rising arrival at SS, in the mode's
constraints). The same session then walks up from each sink's clock pin
through buffers to the clock gate above it, or to the test mux for a sink on
the free branch, and records the lane from the sink's name.

On Sign-off 6's final DEF with its SS SPEF the session gives 54.1 ps for
``pclk`` and 47.4 ps for the core clocks, as sign-off's clock report did.
Release 1.0.1 (commit a979227) was built again with ``make synth`` and
``make flow`` on 4 threads. Its final DEF was extracted with the platform's
rules and the via resistances of its ``setRC.tcl``, as sign-off extracts.
That extraction of Sign-off 6's DEF gives sign-off's SPEF line for line, and
on the 1.0.1 DEF the session gives 39.8 and 39.3 ps and 299.4 ps of ``pclk``
insertion, the figures of "Sign-off 5".

Scratch builds start from copies of the clean build's databases and stamps and
run to the final DEF on 4 threads, with a change made in a clone of the
repository. A copy rebuilt from ``3_place.odb`` without any change gave Sign-off
6's final DEF byte for byte. Each scratch final DEF was extracted as above and
measured in the same session. Setup and hold were timed on the same SPEF in
the router's timer, with the constraints read after the tree so that the port
budgets count from the mean arrival. That timer reads +3.8 ps of FULL setup
and +9.6 ps of FF hold on Sign-off 6's layout, against sign-off's +3.9 and
+9.1 ps, and HALF setup 6 ps below sign-off's.

.. code-block:: text

   # release 1.0.1 again
   git clone . ../r101 && cd ../r101 && git checkout a979227
   make synth && make flow PNR_THREADS=4

   # a scratch build from the placed database of a clean build of 2f5c73d
   cp -a $CLEAN/flow build/trace_NAME
   rm -rf build/trace_NAME/final build/trace_NAME/results/asap7/furling_lwc/base/{4,5,6}_*
   make build/trace_NAME/final/furling_lwc.def FLOW_WORK=build/trace_NAME PNR_THREADS=4 [FLOW_CTS_TOOL_ARGS="..."]
   # the restitch changes flow/scan_stitch.tcl in the clone, so the placement runs again
   make hold_buffers FLOW_WORK=build/trace_NAME
   make scan_sim equivalence FLOW_WORK=build/trace_NAME CHECKS=build/trace_NAME_checks

``pclk`` sinks at SS
--------------------

The ``pclk`` tree is the same in FULL and HALF, so both modes give the same
arrivals, 253.3 to 307.4 ps. The earliest sinks are lane 14's PIPE input
registers (``g_lane[14].u_front.rx_status[0..2]`` at 253.3 ps), four buffers
below the lane gate, whose clock pin is three buffers below the root at
136.1 ps. The latest are lane 11's record queue registers
(``g_lane[11].u_fifo.g_record[0].record_mem[*]`` at 307.4 ps), on the output of
their record gate, which is seven buffers below the root at 283.5 ps. The PIPE
input registers and the SRAM write clocks are asked 20 ps ahead of the rest.

.. list-table:: ``pclk`` sinks by branch, Sign-off 6, SS (ps)
   :header-rows: 1

   * - Branch
     - Sinks
     - Earliest
     - Latest
     - Mean
     - Buffers below the gate
   * - Lane gate, PIPE input registers (asked 20 ps early)
     - 1,072
     - 253.3
     - 272.6
     - 260.9
     - 2 to 4
   * - SRAM write gate, ``wclk`` (asked 20 ps early)
     - 16
     - 259.1
     - 293.6
     - 267.4
     - 1
   * - Record gates
     - 1,216
     - 273.5
     - 307.4
     - 286.6
     - 0 or 1
   * - Free branch
     - 156
     - 275.2
     - 298.5
     - 281.1
     - 8 to 10 below the root
   * - Lane gate, other registers
     - 2,352
     - 276.7
     - 297.1
     - 283.9
     - 3 to 5
   * - Snapshot gates
     - 512
     - 279.5
     - 306.9
     - 283.9
     - 0 to 2

By lane, the late end sits in the record gates of lanes 8 to 11 and 13 and the
snapshot gate of lane 15, and the early end in the PIPE registers of lanes 11,
13 and 14. Three SRAM write clocks (lanes 8, 10 and 11) arrive with the
registers rather than 20 ps ahead.

.. list-table:: ``pclk`` arrivals by lane at SS (ps); earliest of the early pins, latest of the others
   :header-rows: 1

   * - Lane
     - 1.0.1 PIPE
     - 1.0.1 ``wclk``
     - 1.0.1 lane gate
     - 1.1 PIPE
     - 1.1 ``wclk``
     - 1.1 lane gate
     - 1.1 record gates
     - 1.1 snapshot
   * - 0
     - 263.9
     - 268.1
     - 283.4
     - 260.3
     - 264.4
     - 284.2
     - 282.3
     - 287.1
   * - 1
     - 265.8
     - 259.6
     - 285.1
     - 260.1
     - 266.1
     - 283.3
     - 283.8
     - 283.7
   * - 2
     - 262.0
     - 268.3
     - 283.8
     - 258.7
     - 264.6
     - 283.2
     - 283.9
     - 283.9
   * - 3
     - 263.2
     - 264.6
     - 285.5
     - 258.4
     - 260.2
     - 283.0
     - 287.3
     - 287.3
   * - 4
     - 262.9
     - 268.5
     - 286.4
     - 261.7
     - 265.2
     - 284.4
     - 284.7
     - 283.7
   * - 5
     - 265.0
     - 269.3
     - 288.1
     - 264.8
     - 267.7
     - 287.4
     - 283.2
     - 282.1
   * - 6
     - 265.1
     - 265.8
     - 291.6
     - 259.0
     - 262.4
     - 285.0
     - 285.4
     - 284.8
   * - 7
     - 262.3
     - 265.5
     - 292.7
     - 259.2
     - 259.1
     - 286.5
     - 284.5
     - 282.7
   * - 8
     - 266.3
     - 263.3
     - 290.8
     - 261.6
     - 293.6
     - 287.1
     - 300.5
     - 280.8
   * - 9
     - 267.2
     - 267.0
     - 299.4
     - 263.5
     - 259.8
     - 289.5
     - 306.9
     - 284.1
   * - 10
     - 266.1
     - 269.7
     - 291.0
     - 258.9
     - 281.7
     - 287.1
     - 303.9
     - 283.5
   * - 11
     - 264.9
     - 267.7
     - 292.9
     - 256.7
     - 284.2
     - 282.9
     - 307.4
     - 283.9
   * - 12
     - 265.3
     - 268.3
     - 296.1
     - 267.6
     - 260.6
     - 297.1
     - 277.6
     - 287.8
   * - 13
     - 261.9
     - 268.0
     - 287.3
     - 257.3
     - 265.2
     - 280.0
     - 306.2
     - 284.8
   * - 14
     - 265.2
     - 262.9
     - 299.1
     - 253.3
     - 260.7
     - 287.2
     - 278.2
     - 283.5
   * - 15
     - 262.4
     - 267.3
     - 294.9
     - 259.3
     - 263.0
     - 295.8
     - 280.5
     - 306.9

Against the asked latencies (each early pin counted 20 ps later) the ``pclk``
sinks spread 19.8 ps in 1.0.1 and 40.3 ps in 1.1, and the registers alone 19.2
and 33.9 ps.

.. figure:: trace_tree_pclk.png

   ``pclk`` sinks at SS on the die, coloured by their arrival against the mean
   of the domain, with the early pins counted at their asked 20 ps. Release
   1.0.1 above, release 1.1 below.

The core skew is 47.4 ps (39.3 ps in 1.0.1), from lane 6's SRAM
``rclk`` (262.1 ps, asked 20 ps early) to lane 11's read register
(``g_lane[11].u_fifo.read_data[*]`` at 309.5 ps). Core insertion is 309.5 ps in
FULL and 382.3 ps in HALF.

Why the gating moved them
-------------------------

In release 1.0.1 every ``pclk`` register of a lane, its record queue and its
SRAM write clock hung below the lane gate, and the counter snapshot was on the
free branch. The ``pclk`` root tree reached 16 lane gates and 668 free
registers. In release 1.1 the record queue (1,216 registers behind 64 gates),
the SRAM write clocks (16 gates) and the snapshot (512 registers behind 16
gates) hang from the root beside the lane gates, as the specification asks
(section "Clock gating"). The root tree now reaches 112 gates and 156 free
registers. These gates drive their registers directly, so the tree builder
balances them with buffers above them, five to nine deep, where the lane gates
sit three to five deep. It groups the gates of several lanes by location under
shared branches, which reach them through long nets.

At the tree stage, on the placement estimate, the two trees spread alike. After
routing, each sink arrives earlier or later than the tree stage's estimate,
and in 1.1 the spread of that change doubled.

.. list-table:: ``pclk`` at SS, tree stage (placement estimate) and routed
   :header-rows: 1

   * - Figure
     - 1.0.1
     - 1.1
   * - Skew at the tree stage
     - 27.9 ps
     - 28.6 ps
   * - Registers at the tree stage, spread
     - 5.9 ps
     - 7.7 ps
   * - Routed less tree stage, per sink
     - -7.0 to +11.6 ps
     - -8.7 to +26.8 ps
   * - Routed skew
     - 39.8 ps
     - 54.1 ps
   * - Clock nets over 100 um, routed, all clocks
     - 19
     - 34

The +16 to +27 ps lie on one branch of the root tree, which feeds the record
gates of lanes 8 to 11 and 13 and the write gates of lanes 8, 10 and 11. Its
first net (``clknet_4_3__f__015498_``, from (98, 34) to four buffers) is routed
over 168 um against 104 um of bounding box. The route runs south to the core
edge and back around the middle of the core, and its slowest load sees 22.5 ps
of wire where the tree builder's estimate (M5 wire on the same placement)
gives 9.9 ps. Of the other 15 nets of the root tree over 50 um, 14 route within
2 ps of that estimate or faster, and one is 4.9 ps slower. The clock pins of
the lane gates move by -3 to +5 ps. One detoured net above leaf gates thus sets
the late end, and the lane gates' PIPE registers, slightly early, set the
other.

The tree stage cannot show this. The global route estimate overstates it (82.3
ps on Sign-off 6's global route) and ranks the scratch trees below only
roughly as their routed skew does.

Tree changes tried
------------------

Each change was built from the clean build's placed database, except where
the stitch changes the placement, and measured on the final layout. The same
settings gave 54.1, 51.0 and 51.5 ps on three placements that differ only in
the scan stitch, so the tree builder's result moves by a few ps with a small
change of the placement.

Figures are at SS on the final layout unless marked. Setup and hold are the
worst of the core and ``pclk`` registers in the router's timer on the extracted
layout, and the tree stage figures are the flow's own after timing repair.

.. list-table:: Tree changes, one scratch build each
   :header-rows: 1

   * - Run
     - Change
     - ``pclk`` skew, tree stage / routed (ps)
     - ``pclk`` insertion (ps)
     - Core skew (ps)
     - Core insertion, FULL / HALF (ps)
     - After the tree, setup core / ``pclk``, hold (ps)
     - Setup FULL / HALF, hold FF (ps)
     - Hold buffers
   * - base
     - none (Sign-off 6's layout, rebuilt)
     - 28.6 / 54.1
     - 307.4
     - 47.4
     - 309.5 / 382.3
     - +26.6 / +77.7, +12.0
     - +3.8 / +38.0, +9.6
     - 3,622
   * - dist60
     - tree buffers at most 60 um apart
     - 32.5 / 45.4
     - 324.8
     - 45.9
     - 326.1 / 406.5
     - +27.4 / +54.8, +12.0
     - +10.6 / +21.9, +10.5
     - 3,350
   * - dist50
     - at most 50 um apart
     - 39.3 / 46.4
     - 304.6
     - 44.3
     - 335.0 / 417.1
     - +26.3 / +100.3, +12.0
     - +9.4 / +79.6, +9.9 (1)
     - (1)
   * - dist80
     - at most 80 um apart
     - 35.8 / 52.6
     - 295.6
     - 46.4
     - 320.2 / 401.1
     - +22.3 / +82.1, +10.4
     - +4.1 / +55.8, +8.9 (1)
     - (1)
   * - dist40
     - at most 40 um apart
     - 32.7 / not finished (2)
     - 358.2 at the tree
     - 35.9 at the tree
     - 356.3 at the tree
     - +32.2 / +50.3, +9.3
     - (2)
     - (2)
   * - lanebuf
     - a buffer per lane ahead of its lane, record and write gates
     - 38.7 / 61.8
     - 300.5
     - 54.2
     - 316.1 / 392.0
     - +22.0 / +112.3, +11.2
     - +34.6 / +70.4, +9.7 (1)
     - (1)
   * - ndr_none
     - clock nets routed without the non-default rule
     - 28.6 / 50.0
     - 307.3
     - 63.6
     - 331.7 / 407.9
     - as base
     - +10.3 / +65.5, +9.0
     - 3,424
   * - stitch
     - scan stitch in clock gate order, default tree
     - 32.6 / 51.0
     - 300.9
     - 38.4
     - 340.6 / 423.4
     - +29.5 / +94.0, +11.9
     - +8.7 / +23.2, +10.1
     - 1,842
   * - stitch_dist60
     - stitch and tree buffers at most 60 um apart
     - 33.9 / 52.2
     - 315.2
     - 52.0
     - 326.1 / 406.8
     - +15.0 / +55.6, +12.0
     - +11.6 / +18.1, +10.0
     - 1,972
   * - stitch_dist50
     - stitch and tree buffers at most 50 um apart
     - 30.7 / 45.1
     - 336.9
     - 67.6
     - 362.9 / 422.3
     - +24.8 / +33.4, +12.0
     - +12.0 / +61.8, +11.1 (1)
     - (1)
   * - stitch32
     - stitch with branches cut into groups of 32, default tree
     - 29.6 / 51.5 (1)
     - 312.2
     - 49.6
     - 312.7 / 384.9
     - +17.3 / +37.9, +12.0
     - not timed (1)
     - (1)
   * - stitch32_dist60
     - that stitch and tree buffers at most 60 um apart
     - 29.6 / 42.6 (3)
     - 326.5
     - 48.8
     - 318.5 / 498.4
     - +10.1 / +92.6, +12.1
     - (3)
     - (3)

(1) From the routed ECO database. The power recovery stage that follows it
stopped at its last check, so there is no final layout (see the last section).
The recovery stage leaves the clock network as it is, so the skew stands.

(2) The routed repair stopped with HALF setup at -176.6 ps on the
``sts_core_edge`` flop, whose data comes from the divider straight off the
``core_pll`` pin, because the tree came out 30 to 50 ps later.

(3) From the routed database before the routed repair, which stopped with HALF
setup at -202 ps on the same flop. The HALF core insertion came out at 498 ps,
over its 450 ps limit.

Bounding the distance between tree buffers to 60 um cut the routed change per
sink to -9.9 to +11.4 ps on the signed-off placement and the skew to 45.4 ps.
On the restitched placement it gave 52.2 ps, where the default gave 51.0 ps, and
on the placement of the stitch in groups of 32 it gave 42.6 ps against 51.5 ps
but took the HALF core insertion over its limit. At 40 um the trees came out 30 to 50 ps later (358 ps of ``pclk`` and 356 ps
of core insertion at the tree stage), and HALF setup missed by 177 ps at the
``sts_core_edge`` flop in the routed repair. At 50 um the skew was 46.4 ps on
the signed-off placement and 45.1 ps on the restitched one, but there the core
skew rose to 67.6 ps, over its limit, and the FULL core insertion to 362.9 ps.
At 80 um the skew was 52.6 ps.

A buffer per lane ahead of the lane gate, the record gates and the write gate
gave each lane one branch again, as the lane gate did in 1.0.1. The tree
builder kept the buffers and built below them, but the skew rose to 61.8 ps,
now from lane 13's ``rx_valid`` register, 82 um from its lane gate, whose
branch the route made 22 ps later than the tree stage.

Routing the clock nets without the non-default rule moved the ``pclk`` skew to
50.0 ps but the core skew to 63.6 ps. A tighter skew limit for the tree
builder (30 ps) built the same tree as 45 ps. The router's own tree repair on
the routed design made one round that cost 33 ps of FULL hold, and took it
back, with and without timing.

A second detailed route of the same trees, with another seed of the router,
moved the ``pclk`` skew by less than 1 ps: 54.9 against 54.1 ps with the
default tree (FF hold +8.8 ps) and 44.7 against 45.4 ps with the 60 um bound.
The spread between trees therefore comes from the placement and the tree
builder, not from the route. A placement seed was not available in the flow,
so each placement draw here is a different stitch.

Hold buffers
------------

A scan hop is the step from a flop's ``QN`` to the next flop's ``SI``. A hop
crosses branches when its two flops hang below different clock gates, or one
below a gate and one on the free branch. On such a hop the two clock paths
share only the top of the tree, so most of the path is derated apart and the
arrival difference between the branches adds. On the hop from a register
behind lane 5's record gate to one behind lane 6's lane gate
(``g_lane[6].u_fifo.record_wptr[0]/SI``) at FF, the launch clock arrives at
155.9 ps and the capture clock at 191.1 ps. Their common path ends 44 ps from
the port and removes 7.6 ps of pessimism, so the hop carries a 24 ps delay cell
and keeps 18.9 ps with it. A hop under lane 5's lane gate
(``g_lane[5].u_front.rx_data[29]/SI``) shares its clock path below that gate,
has 25.8 ps of pessimism removed and keeps 38.7 ps with no cell.

.. list-table:: Scan hops by the branches of their two flops, and the hold buffers on their ``SI`` pins
   :header-rows: 1

   * - Hop
     - 1.0.1 routed, hops / buffers
     - 1.1 after the tree
     - 1.1 routed
     - Restitched, after the tree
     - Restitched, routed
   * - Same gate
     - 6,228 / 53
     - 5,697 / 71
     - 5,697 / 76
     - 12,630 / 47
     - 12,630 / 72
   * - Same root, both on the free branch
     - 3,579 / 48
     - 1,504 / 9
     - 1,504 / 10
     - 1,967 / 21
     - 1,967 / 24
   * - Gate to another gate of the same kind
     - 3,443 / 305
     - 4,730 / 537
     - 4,730 / 646
     - 273 / 0
     - 273 / 1
   * - Gate to a gate of another kind
     - 291 / 8
     - 2,114 / 567
     - 2,114 / 703
     - 94 / 0
     - 94 / 0
   * - Gate to the free branch
     - 718 / 195
     - 457 / 66
     - 457 / 81
     - 2 / 0
     - 2 / 0
   * - Free branch to a gate
     - 708 / 232
     - 466 / 87
     - 466 / 119
     - 2 / 0
     - 2 / 0
   * - All hops
     - 14,967 / 841
     - 14,968 / 1,337
     - 14,968 / 1,635
     - 14,968 / 68
     - 14,968 / 97

The kinds of gate that cross most in 1.1 (routed, hops / buffers) are skid
entry to skid entry (2,105 / 211), record to record (830 / 223), skid entry to
output register (334 / 179), lane gate to lane gate (368 / 133), record gate to
lane gate (200 / 150) and lane gate to record gate (196 / 108). Hops between byte
gates and between slot gates are many but need almost no buffers (949 hops, 8
buffers).

In 1.1, 7,767 of the 14,968 hops cross, against 5,160 in 1.0.1, and the hops
from a gate to a gate of another kind rose from 291 to 2,114. The crossing hops
carry 1,549 of the 1,635 hold buffers on scan inputs in the routed design
(1,257 of 1,337 after the tree). ``make hold_buffers`` counts 1,623 of the
3,622 as ``SDFH/SI from SDFH/QN``. The other 12 of the 1,635 have an inverter
pair or a repair buffer in their string.

Stitch in clock gate order
--------------------------

The stitch was changed in a clone (``flow/scan_stitch.tcl``). Each flop is
given the clock gate that drives its clock net, or the free branch of its
root. Within each tree the branches are visited in bands 10.8 um high by the
middle of their flops, each branch is walked in rows as before, and the
sequence is cut into the tree's chains at equal lengths. Each chain stays in
one tree, each tree keeps its chain count, and the 48 chains keep their
lengths (306 or 307 flops on ``pclk``, 324 or 325 on the core clocks, 195 or 196
on ``ring_clk``).

.. list-table:: Stitch in clock gate order against Sign-off 6's stitch, same floorplan
   :header-rows: 1

   * - Figure
     - Sign-off 6 (base)
     - Restitched (stitch)
   * - Chain hops between gated branches
     - 7,767
     - 371
   * - Hold buffers after the tree, all / ``SI`` from ``QN``
     - 2,888 / 1,327
     - 1,590 / 68
   * - Hold buffers at global route
     - 3,321 / 1,488
     - 1,594 / 71
   * - Hold buffers routed
     - 3,622 / 1,623
     - 1,842 / 97
   * - After the tree, setup core / ``pclk``, hold (flow, FULL)
     - +26.6 / +77.7, +12.0 ps
     - +29.5 / +94.0, +11.9 ps
   * - Final setup FULL / HALF at SS, hold at FF
     - +3.8 / +38.0, +9.6 ps
     - +8.7 / +23.2, +10.1 ps
   * - ``pclk`` skew, core skew
     - 54.1, 47.4 ps
     - 51.0, 38.4 ps
   * - Core insertion FULL / HALF
     - 309.5 / 382.3 ps
     - 340.6 / 423.4 ps
   * - Flop to flop scan wiring (Manhattan)
     - 30.6 mm
     - 67.8 mm
   * - Placed cells
     - 74,151
     - 72,837
   * - Workload power at TT (``make power_estimate``), total / cells and tree
     - 167.42 / 57.01 mW
     - 167.70 / 57.15 mW

The crossing hops fell from 7,767 to 371, and none of them needed a hold
buffer, since they are long (23 to 137 um on average by kind). Hold buffers on
scan inputs fell from 1,623 to 97 in the routed design. The other classes fell
by 254 as well, which most likely comes with the different tree that the
changed placement gave. The flop to flop scan wiring, counted as distance
between the flops, rose from 30.6 to 67.8 mm, which loads each flop's ``QN``
net in functional modes too. The power estimate reads the two builds within
0.3 mW: the hold buffers take 0.17 mW less and the flops 0.23 mW more, and the
different trees account for the rest. A variant that cuts large branches into
groups of 32 flops first brought it to 57.2 mm with 536 crossing hops and 88 hold buffers
on scan inputs after the tree, but its power recovery stage then missed its
last hold check (-33 ps on a scan input in SHIFT), so it was not carried on.

The scan shift simulation reads each chain's length from ``scan_chains.txt``,
which the stitch writes in the same form, so the bench itself does not change.
What changes is the order of the flops and the chain table it is given. Each
chain still takes the ``scan_in`` port nearest the height of its first flop,
so three ports now carry another tree's chain (port 3 a core chain of 325
flops, ports 8 and 9 ``pclk`` chains of 306), and every hop still inverts
through ``QN``. ``make scan_sim`` on the restitched netlist passed all four runs with all 48 chains intact, and
``make equivalence`` proved it equal to the RTL.

Not tried
---------

A tree built branch by branch on the gate output nets, delay cells on the
early PIPE register leaves, another clock wire estimate for the tree builder
(the flow estimates clock wires on M5), skew spent on purpose, and routing the
clock nets ahead of the signals were not tried. The record and write gates
already sit at the middle of their registers, so their placement was left as
it is. No placement seed reaches the flow's placement, so each setting was
judged on at most two placements.

Not checked
-----------

No scratch layout went through sign-off. Skew, setup and hold come from the
router's timer on a SPEF extracted as sign-off extracts, which reads HALF setup
about 6 ps below sign-off on Sign-off 6's layout. The flow's routed checks
(``make flow_checks``) passed on the restitched layout and were not run on the
others. DRC, LVS and the static drop were not run on any scratch layout.

The power recovery stage stopped at its last check on five of the twelve
scratch builds that reached it. On four its changes left hold under the 12 ps
margin: the stitch in groups of 32 (-33 ps on a scan input in SHIFT), the lane
buffers (just under 12 ps at FF), the 50 um bound (-3.8 ps at FF) and the
restitch with the 50 um bound (-16.5 ps in SHIFT). On the 80 um bound its undo
step failed on a timing path that passes a port, whose point has no instance
(``recover_undo`` in ``flow/recover_cells.tcl``). Those five were measured on
the routed ECO database. The build of release 1.1 passed it.

For the next layout
-------------------

Scan chains in clock gate order. The stitch should walk the flops of one clock
gate one after another, visit the gates in bands across the core and cut each
tree's sequence into its chains at equal lengths, keeping 48 chains of at most
400 flops, each inside one clock tree. On a scratch build of release 1.1 this
cut the chain hops between gated branches from 7,767 to 371 and the hold
buffers of the routed design from 3,622 to 1,842, with the scan shift
simulation and the equivalence check passing. It doubles the flop to flop scan
wiring (30.6 to 67.8 mm) and leaves the workload power where it was (167.70
against 167.42 mW).

Skew judged on the routed tree. The ``pclk`` skew of release 1.1 is set by
routing: the tree stage read 28.6 ps for it and 27.9 ps for release 1.0.1, and
one detoured net of the ``pclk`` root tree, feeding the record and write gates
of five lanes, added 16 to 27 ps after routing. The flow should measure the
skew of each domain on the routed database, with the sign-off extraction, so
that such a tree is caught before sign-off and the tree can be built again.

Tree buffer distance, to be tried again. Bounding the distance between tree
buffers to 50 or 60 um gave 42.6 to 46.4 ps of ``pclk`` skew on four of five
builds (52.2 ps on the fifth), against 51.0 to 54.9 ps for the default tree on
the same placements. It moves the core tree, though: the core skew reached
67.6 ps on one build and the HALF core insertion 498 ps on another, both over
their limits. No tree change tried held the ``pclk`` skew near 40 ps, so the
60 ps limit keeps only 6 to 9 ps of margin until the next layout is measured.

Power recovery stage on a new placement. Its last check stopped five of twelve
scratch builds, once on a path through a port in its undo step and four times
on hold that its own changes took under the 12 ps margin (down to -33 ps on a
scan input in SHIFT). The stage should skip path points without an instance
and keep hold at the margin in every mode before the next layout relies on it.
