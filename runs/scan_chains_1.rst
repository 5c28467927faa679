Scan chains 1
=============

Most hold buffers of release 1.2 sit on scan inputs whose chain hop runs from one
gated clock branch to another. On such a hop the two clock paths share only the top
of the tree, so the skew between the branches adds to the hold check ("Tree trace").
Release 1.3 stitches the chains in clock gate order, and the 54 spare flops of
"Spare cells 2" join them. This record gives the stitch as the flow now runs it and
its figures on a trial build of release 1.3, beside release 1.2's Sign-off 7 build.
Every release 1.3 figure here is a trial figure from that build, and the final build
of the release replaces them.

The stitch
----------

``flow/scan_stitch.tcl`` runs after global placement with ``FLOW_SCAN_ORDER=gate``.
It gives each scan flop the clock gate that drives its clock net through buffers,
or the free branch of its root, and orders each tree as follows:

1. Each branch is cut by location into groups of at most 32 flops.
2. The groups are visited in bands 40 rows (10.8 um) high across the core, by the
   middle of their flops, and groups of one branch that lie side by side are kept
   together. Each group is walked in rows.
3. Each spare flop follows the flop of its tree nearest to it, through a delay cell
   and a buffer of the stitch's own, so that no repair pads a spare's net ("Spare
   cells 2").
4. The sequence is cut into the tree's chains at equal lengths. Each tree gets the
   chains that the limit of 400 flops asks for, and the rest of the 48 go to the
   tree whose chains are longest.

Each chain takes the ``scan_in`` port nearest the height of its first flop, and
each port gets a buffer. The stitch stops the flow if a flop reaches more than
one clock root or a chain passes 400 flops. With ``FLOW_SCAN_ORDER=location`` and
``FLOW_SPARES=0`` the script runs release 1.1's bisection by location. The place
stage run with release 1.1's settings and the changed scripts, from the floorplan
of the Sign-off 7 build, wrote ``3_place.odb`` and the chain table equal byte for
byte to that build's.

The flow's variant cuts branches into groups of 32 (finding L2 of the release 1.3
change review). "Tree trace" set it aside because its power recovery then missed
SHIFT hold, at -33 ps on a scan input. The stage of that time left the nets of
swapped cells without wires when it resized nothing ("Spare cells"), but whether
that caused the -33 ps was not traced. On the trial the stage took 1,320 registers
to RVT and passed with hold at least 12.1 ps at FF in every mode, so the groups
were kept for their shorter scan wiring.

Chain length
------------

The 48 chains hold 196 to 327 flops. Within a tree they differ by one flop at
most:

.. list-table::
   :header-rows: 1

   * - Tree
     - Flops
     - Chains
     - Length
   * - core (``core_pll``)
     - 9,456
     - 29
     - 326 to 327
   * - ``pclk``
     - 5,254
     - 17
     - 309 to 310
   * - ``ring_clk``
     - 392
     - 2
     - 196

The longest chain sets the shift time, and no other split of the 48 chains among
the trees gives a shorter one: a 30th core chain would take a ``pclk`` chain and
make those 328 or 329 long, and one ring chain would be 392 long. The counts
include the 35 core, 18 ``pclk`` and 1 ring spare flop.

``flow/report_scan.tcl`` traces every chain in the database from its ``scan_in``
port to its ``scan_out`` port and compares it with the chain table. On the trial's
databases after the tree, on global routes, routed and final, every chain runs as
listed, each flop is in one chain, every hop keeps its polarity, and every chain
holds scan flops alone and ends on one. The synchronizers' stages are
DFFASRHQN flops without a scan input, so none of them begins, ends or sits in a
chain.

Figures
-------

Release 1.2 is the Sign-off 7 build: the ECO's final database and chain table for
the hops, hold buffers and wiring, release 1.1's global route for the overflow
(the ECO changed no placement), and sign-off's report for SHIFT hold. The trial is
build ``g32``, a clone of 0c6c5ee with this change and with the tree stage reading
``flow/spare_keep.tcl``, laid out from release 1.2's netlist through the final stage. Hold buffers count the cells that the repairs name
``hold``, as ``make hold_buffers`` does. Scan wiring is the Manhattan distance from
flop to flop along the chains.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3, trial
   * - Scan flops, of them spare flops
     - 15,048, none
     - 15,102, 54
   * - Chain length
     - 195 to 325
     - 196 to 327
   * - Hops across gated branches
     - 7,796
     - 634
   * - Hold buffers after the tree / on global routes / routed
     - 2,888 / 3,321 / 3,622
     - 1,866 / 1,883 / 2,117
   * - Hold buffers on scan inputs, routed, of them on hops across branches
     - 1,673, 1,549
     - 286, 42
   * - Flop to flop scan wiring
     - 30.6 mm
     - 48.6 mm
   * - Gcell edges over the adjusted capacity, global route
     - 756
     - 774
   * - Tracks over, global route, M4 / M6 / all layers
     - 103 / 641 / 787
     - 94 / 665 / 805
   * - Wire at global route
     - 907,572 um
     - 976,228 um
   * - Nets across the centre line
     - 1,991
     - 2,227
   * - SHIFT hold at SS / FF, sign-off
     - +26.9 / +9.5 ps
     - +21.0 / +9.0 ps
   * - SHIFT hold at SS / FF on scan inputs, sign-off
     - +26.9 / +9.8 ps
     - +21.0 / +10.7 ps
   * - Scan shift simulation on the final chain table
     - pass, 48 of 48 chains
     - pass, 48 of 48 chains

The hops across gated branches fell from 7,796 to 634 and carry 42 routed hold
buffers in place of 1,549. Hold buffers fell by 1,505 in the routed design, and by
1,387 on scan inputs. The other classes are led by the PIPE input registers (841)
and the SRAM write data (590), as in release 1.2.

Stitch variants
---------------

The stitch without groups was also run on the trial's floorplan, in a clone whose
only other difference is the group size, through global route (build ``ng``). One
placement of each gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Groups of 32 (flow)
     - Without groups
   * - Hops across gated branches
     - 634
     - 456
   * - Flop to flop scan wiring, placed / after the tree
     - 57.5 / 48.6 mm
     - 72.4 / 66.5 mm
   * - Hold buffers after the tree / on global routes
     - 1,866 / 1,883
     - 1,886 / 2,068
   * - of them on scan inputs
     - 123 / 136
     - 96 / 101
   * - Gcell edges over, global route
     - 774
     - 848
   * - Tracks over on M6, all layers
     - 665, 805
     - 721, 874
   * - Setup in FULL on global routes
     - -37.4 ps
     - -33.2 ps

The stitch without groups saves about 35 hold buffers on scan inputs but adds 18 mm
of scan wiring and 56 tracks of overflow on M6, the layer that already carries most
of it, so the flow keeps the groups of 32.

The stitch in the flow lies between the two scratch stitches of "Tree trace"
(finding L2). That record's stitch without groups gave 371 crossing hops and 67.8 mm
of scan wiring, and its stitch in groups of 32 gave 536 hops and 57.2 mm, both on
release 1.1's floorplan. The trial gives 555 crossing hops and 57.5 mm at placement
before the spares join in between, and the tree stage's repair placed the crowded
die again, which left 48.6 mm. Each spare flop on the free branch, put between two
flops of a gated branch, adds up to two crossing hops, 79 in all. After the tree the
trial has 123 hold buffers on scan inputs, against 68 for the stitch without groups
and 88 for the stitch in groups of 32, and 286 routed against 97 for the stitch
without groups. Most of the trial's are on hops under one gate (121) and on the
free branch (71), not on crossing hops.

SHIFT hold in sign-off's reading stays positive with room: +21.0 ps at SS, on the
hop from ``scan_in[33]`` to its first flop, and +9.0 ps at FF, on an SRAM write pin as
in release 1.2. On scan inputs alone the worst at FF is +10.7 ps, against
+9.8 ps. Sign-off's slack and electrical checks passed on the trial's final layout,
with setup at SS +19.0 ps in FULL and +42.3 ps in HALF.

Overflow (finding L3). The trial ends global route with 774 edges over the adjusted
capacity against 756, and 805 tracks over against 787. M6 carries 24 tracks more and
M4 9 fewer. The lane strip's centre has 13 edges over against 6, and the macro
band's 416 against 400. The wire grew by 7.6% and the nets across the centre line by
236. The longer scan wiring accounts for 18 mm of the 68.7 mm, and the spares, the
new grid and the other changes of the trial for the rest, which this build does not
separate. Detailed routing ended with no violation.

Scan shift simulation
---------------------

``make scan_sim`` wrote the netlist of the trial's final database and shifted
through every chain of its chain table (``build/g32/scan_chains.txt``):

.. code-block:: text

   SCAN SIM: drives 15102 scan flop D inputs and 238 first stage outputs, netlist holds 15102 and 238
   SCAN SIM: clocks stopped, first stages x, 48 of 48 chains intact
   SCAN SIM: clocks stopped, first stages random, 48 of 48 chains intact
   SCAN SIM: clocks running, first stages x, 48 of 48 chains intact
   SCAN SIM: clocks running, first stages random, 48 of 48 chains intact
   SCAN SIM PASS

The spare flops shift like every other register, and the entry and exit cells keep
each hop's polarity. ``make equivalence`` proved the same netlist equal to the RTL
with ``scan_en`` and ``test_mode`` held low, registers paired freely, so the spare
flops, whose outputs reach only their exit buffers, need no entry there.

Commands
--------

.. code-block:: sh

   make FLOW_WORK=build/g32 PNR_THREADS=3 -o build/synth/furling_lwc.v grt
   make FLOW_WORK=build/g32 PNR_THREADS=3 -o build/synth/furling_lwc.v eco
   make FLOW_WORK=build/g32 PNR_THREADS=3 -o build/synth/furling_lwc.v recover final
   make FLOW_WORK=build/g32 SCAN_STAGES="3_place 4_cts 5_1_grt 5_route 6_final" scan_report
   make FLOW_WORK=build/g32 hold_buffers
   make FLOW_WORK=build/g32 SIM_THREADS=3 scan_sim
   make FLOW_WORK=build/g32 equivalence
   make FLOW_WORK=build/ng PNR_THREADS=3 -o build/synth/furling_lwc.v \
     -o build/ng/results/asap7/furling_lwc/base/2_floorplan.odb grt
   make FLOW_WORK=build/r11 FLOW_NETLIST=build/base/synth/furling_lwc.v PNR_THREADS=3 \
     FLOW_M7_PITCH=10.8 FLOW_M7_OFFSET=2.7 FLOW_SCAN_ORDER=location FLOW_SPARES=0 \
     FLOW_RECOVER_GUARD=5 FLOW_RECOVER_VERSION=1 \
     -o build/base/synth/furling_lwc.v -o build/r11/results/asap7/furling_lwc/base/2_floorplan.odb \
     build/r11/results/asap7/furling_lwc/base/3_place.odb
   signoff run -j 3 build/so_g32/furling_lwc.toml --only slack,electrical --out build/so_g32/out

The sign-off configuration is a copy of ``signoff/furling_lwc.toml`` with the trial's
final DEF and GDS and without the ``[frozen]`` table. ``build/r11`` started from
copies of the Sign-off 7 build's floorplan databases and stamps, and ``build/ng``
from those of ``g32``.

On the Sign-off 8 layout
------------------------

The released layout (commit 2dafbb6, "Sign-off 8") has the stitch of this record with
the tree, routing and recovery settings that came after it. ``make scan_report`` on its
databases gave 48 chains of 15,102 flops (326 or 327 on the core tree, 309 or 310 on
``pclk``, 196 on ``ring_clk``), 634 hops across gated branches, 48.7 mm of flop to flop
scan wiring and 295 hold buffers on scan inputs in the routed design, and ``make
hold_buffers`` counted 2,248 hold buffers there (3,622 in release 1.2). Global route
ended with 788 gcell edges over the adjusted capacity (827 tracks, 661 on M6). Sign-off
read SHIFT hold at +29.8 ps at SS and +10.6 ps at FF, and the scan shift simulation of
``make check_own`` passed on all 48 chains.

Not done or weak
----------------

- Every release 1.3 figure comes from one trial build. Setup on global routes moved
  between -83 and -37 ps in FULL over four trial placements that differed only in how
  the spares joined the chains, so one placement of each variant ranks them only
  roughly. The stitch without groups was not routed.
- The overflow is not split between the stitch, the spares and the other changes.
- The flow's routed hold repair mends a remaining end with a delay cell at its own pin.
  At a spare flop's scan input that pin is kept, and the stage would stop, so the
  entry delay cell is what keeps those ends over the margin. None needed it in the
  trial.
