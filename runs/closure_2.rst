Closure 2
=========

Release 1.7 is the 1.6 GHz grade of release 1.6's RTL (``core_pll`` 625 ps,
``core_div2`` 1.25 ns in HALF). Its tight classes were worked at their causes in
the clock tree stage, behind the switch ``FLOW_CLOSURE``, which is off when unset
or 0, so that release 1.6 rebuilds as it was. Before the tree's repair the stage
takes to SLVT the port buffers of the bus and status ports, the 1,033 registers
behind ``bus_ready`` and the 1,024 read registers. After the repair it routes the
design globally in its own session, takes the cells of each end's four worst paths
under 50 ps to SLVT, clocks later by one buffer on the clock pin the registers
and gates whose paths out keep at least 20 ps more than their paths in, and
repairs hold behind them. Swapped cells and skew buffers stay dont_touch, and the
swapped cells carry the property ``closure_slvt``. The scripts are
``flow/closure.tcl`` and ``flow/useful_skew.tcl``, sourced from
``flow/cts_post.tcl``. The grade is not closed: FULL setup at SS on the global
route rises from +6.7 and +9.5 ps to +18.3 and +19.8 ps, against the aim of
+35 ps.

Builds
------

Every build lays out the trial's 625 ps netlist of the locked RTL, copied from
``build/speed_1/netlist/furling_lwc.v`` (sha256 ``18fd98b5...``), against the
committed constraints, with the scan enable tree built whole and the spread fix
on, as the Makefile sets them. The two builds differ only in the placer's seed.
A thread count gives no second build, because 3 and 4 threads gave the same
layout, and the same commands repeated gave the same figures to 0.1 ps.

.. code-block:: text

   make FLOW_WORK=build/close_1 FLOW_NETLIST=build/close_1/netlist/furling_lwc.v PNR_THREADS=4 FLOW_CLOSURE=1 grt
   make FLOW_WORK=build/close_2 FLOW_NETLIST=build/close_2/netlist/furling_lwc.v PNR_THREADS=4 FLOW_CLOSURE=1 \
     GLOBAL_PLACEMENT_ARGS="-random_seed 2" grt
   make class_report CLASS_WORK=build/close_1

The builds before the change are the same commands with ``FLOW_CLOSURE=0``, in
``build/close_2/before1`` (seed 1) and ``build/close_2/before`` (seed 2). The
figures are those of ``make class_report``, a fresh read of ``5_1_grt.odb`` with
FULL and HALF loaded, which the trial's report scripts run against
``constraints/`` (section "Speed trial 1", Path classes). The global route stage's
own report reads FULL +18.3 and +21.3 ps after the change.

Causes and fixes
----------------

Repair. Every tight class ended at the repair's 20 ps margin, built of RVT and LVT
cells. The repair weighs each further step against the area it costs, and its log
shows it stopping there for that reason. In an early build without the scan enable
and spread fixes, a margin of 45 ps read worse, +10.3 ps at the tree stage and
+4.5 ps on the global route against +15.2 and +15.9 ps. The repair on global
routes also resizes the whole design, paths that meet included, to win back area,
and it took most SLVT swaps made at the tree stage back on paths that met its
margin there, so that the swapped cells are kept dont_touch. Placement parasitics read these paths up to
45 ps better than the next stage's global route, so the swaps are chosen on a
global route of the stage's own.

Read control. The reductions of per-lane state into ``u_deskew_ctrl``
(``needed`` to ``read_enable``, ``misaligned``, ``marker_pass``,
``settle_count``, ``cur_width``) cross 40 to 90 um of wire in each of several
hops through RVT and-or cells (an OA332x2 of 117.7 ps, a BUFx2 of 86.9 ps on
45 um). The cells go to SLVT, and the registers that end the reductions are
clocked 13 to 16 ps later, since their paths out keep 50 to 180 ps. The paths out
to the lanes lose what those registers give, and in seed 2 they are now the
class's worst (+23.3 ps from ``running``).

C2. The read registers were RVT SDFHx1 with 137 to 182 ps from clock to output
into the broadcast's first wire, the and-or tree into the slot registers was RVT
and LVT (OA332x1 of 141 ps), and the slot registers' setup rose to 40 to 62 ps
behind the weak AND3x1 at their input. The read registers and the path cells go
to SLVT. Faster read registers shorten hold into the slots, and hold repair then
puts delay cells on the broadcast (an HB1xp67 of 80 ps with a fanout of 11 in one
trial), which is the weak point left.

``bus_ready``. The budget counts from the late arrival at the reference register
(the register nearest the mean) and the capture is early, with no pessimism
removed between a port and a register, so each of the 1,033 paths loses 45 to
55 ps to derating. The port registers of every slot sit within 10 ps of the mean
at SS before the change (table below), so the trial's 51.6 ps between 322.0 and
270.4 ps is derating between the two edges and not a place in the tree. The port
buffer was an RVT BUFx4 of 46 ps, which no repair may touch, and the registers
were RVT. The port buffer and registers go to SLVT (34 ps), and the output
register gates and skid registers are clocked later where their paths out allow,
within 20 ps of the mean. That keeps sign-off's clock check (30 ps) with some
room and gives +4.6 and +10.3 ps. Slack by slot is limited by ``bus_ready`` in
every slot.

Controller. ``logical_of_lane`` to the PIPE logical-lane gate: the gate's enable
is timed at the gate's own clock pin, 221 ps at SS against about 280 ps at the
registers, so the path loses 60 ps to the tree. The gate as a skew sink gave
+15.9 ps in seed 2 against +21.3 ps without it and was dropped, so the class is
not closed (+19.5 ps in seed 1). The tick divider (``tick_len`` to
``tick_accum``, RVT FAx1 and XOR2) goes to SLVT, from +35.0 to +73.4 ps.

HALF. The ring crossings into the controller, bounded at 625 ps, were RVT and LVT
and go to SLVT: +36.2 to +60.0 ps and +67.9 to +70.1 ps.

Results
-------

FULL setup at SS on the global route, worst slack by class in ps:

=======================================  ==============  =============  ==============  =============
Paths                                    Before, seed 1  After, seed 1  Before, seed 2  After, seed 2
=======================================  ==============  =============  ==============  =============
``bus_ready`` in                         +17.9           +22.5          +9.5            +19.8
``bus_data``, ``bus_valid`` out          +72.3           +66.1          +64.1           +37.0
status out                               +28.3           +53.6          +49.2           +43.3
C2 read register to slot register        +6.7            +20.4          +16.0           +34.9
C3 slot register to assembly register    +84.1           +105.3         +92.2           +83.3
E to every end                           +60.8           +85.5          +54.3           +53.1
lane flags to the read control           +45.6           +69.3          +26.1           +81.5
into the read control                    +9.3            +22.5          +26.1           +42.3
read control to the lanes                +42.7           +33.3          +22.1           +23.3
into the selects                         +61.7           +18.3          +51.4           +81.4
selects to the slot registers            +14.3           +50.3          +48.5           +48.9
into the controller                      +9.7            +19.5          +34.3           +29.6
out of the controller                    +9.3            +19.5          +34.3           +29.6
into the tick divider                    +35.0           +73.4          +79.5           +77.6
=======================================  ==============  =============  ==============  =============

The other classes keep more than +80 ps in every build. In seed 1 the selects'
worst end now comes from ``cur_width[0]``, one of the registers clocked later.

=====================================  ==============  =============  ==============  =============
Figure                                 Before, seed 1  After, seed 1  Before, seed 2  After, seed 2
=====================================  ==============  =============  ==============  =============
FULL setup, SS (ps)                    +6.7            +18.3          +9.5            +19.8
HALF setup, SS, crossings (ps)         +36.2           +60.0          +67.9           +70.1
HALF setup, SS, ``core_div2`` (ps)     +630.3          +637.3         +623.2          +610.9
FULL hold, FF, ``core_pll`` (ps)       +5.0            +6.9           +2.0            +1.5
FULL hold, FF, ``pclk`` (ps)           +0.5            +0.6           +1.0            +1.6
core insertion, SS, late (ps)          328.1           341.7          335.5           352.1
core spread, SS (ps)                   23.9            36.6           29.1            45.3
``pclk`` insertion, SS, late (ps)      295.6           298.5          328.2           327.2
``pclk`` spread, SS (ps)               50.4            54.7           43.9            43.3
SLVT                                   13.7%           21.8%          16.4%           22.6%
gcell edges over capacity              1,437           872            798             801
=====================================  ==============  =============  ==============  =============

Insertion and spread are the stage's own figures over the registers, late arrival
at SS. Hold on the global route is before the routed repair, which brings every
end to the margin. HALF's two ``sts_core_edge`` gate ends read -92 to -120 ps at
FF in every build, as in the trial. The useful skew delayed 88 gates and registers
in seed 1 and 85 in seed 2.

Port registers against the mean
-------------------------------

Clock arrival of the port-path registers, midway between early and late, against
the mean of their clock's registers, worst by class of port (``make
class_report``, ``clocks.txt``), in ps:

=========================  =====  ==============  =============  ==============  =============
Ports                      Mode   Before, seed 1  After, seed 1  Before, seed 2  After, seed 2
=========================  =====  ==============  =============  ==============  =============
``bus_ready`` in           FULL   -9.5 / -7.5     +21.6 / +13.3  +10.4 / +15.8   +27.1 / +15.9
``bus_data`` out           FULL   -9.5 / -7.5     -10.3 / -7.4   +10.4 / +15.8   +21.6 / +15.9
status in                  FULL   -5.7 / -2.8     -6.1 / -2.7    -3.9 / +1.2     -5.4 / -1.9
status out                 FULL   +7.1 / +6.6     +22.4 / +13.3  +5.8 / +5.3     +24.2 / +14.6
status out                 HALF   +38.0 / +23.7   +38.3 / +23.8  +40.4 / +25.5   +39.6 / +24.7
=========================  =====  ==============  =============  ==============  =============

Each cell gives SS / FF. PIPE and ring registers stay within 25.2 ps in every build
(PIPE inputs, clocked early on purpose), and HALF's bus ports read as FULL's. By
slot, seed 2's output registers after the change lie between -10.3 and +21.6 ps
at SS and between -6.6 and +15.9 ps at FF. HALF's status out is
``core_edge`` against a ``core_pll`` mean of seven registers, which in HALF are
only the ones ahead of the tree. It reads 38 to 40 ps at SS before and after the
change, so it was not caused by the change, and it is not checked here whether
sign-off's check takes it.

What did not work
-----------------

Each was tried on the global route of seed 1 or both seeds and taken back:

- a repair margin of 45 ps (above);
- the SLVT swaps on placement parasitics alone (+15.0 ps), taken back by the next
  repair;
- a 60 ps aim on global routes with a second round of swaps behind the hold
  repair: SLVT 23% and 24%, +12.5 and +9.2 ps on the stage's own report;
- one buffer on every output register gate toward +12 ps of the mean: a BUFx2
  gives about 20 ps, so slot 8 reached +30.8 ps at SS and ``bus_ready`` did not
  gain;
- clock gates whose enables end short paths as skew sinks (above);
- a skew buffer kept only where the paths out stay at the 50 ps aim behind it:
  +4.9 and +18.1 ps on the stage's own report, against +18.3 and +21.3 ps.

The last shows how far a small change moves the worst end in these layouts: the
two placements and the trials above spread by 10 to 15 ps for one change, so a
single build says little about a fix of a few ps.

Not run
-------

Detailed routing was not run, since no build came over +30 ps on the global
route. The routed repair, power recovery, the workload power (the bar is 62.0 mW
of cells and clock tree, and SLVT rose to 22%), the own clock report, sign-off's
clock check and sign-off itself were not run on these builds. The port-register
figures above are estimates on global routes. The core spread rose by 13 and
16 ps with the skew buffers and is 45.3 ps in seed 2, so the routed tree must be
checked against the 60 ps bar.
