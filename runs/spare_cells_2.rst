Spare cells 2
=============

Release 1.3 carries the 54 spare groups that "Spare cells" tried on release 1.1, as
the specification's section "Spare cells" plans them: 972 cells and 101.6 um2,
added by ``flow/spare_cells.tcl`` after global placement when ``FLOW_SPARES=1``. This
record shows how the flow keeps every spare as it was created, through the tree, the
repairs, the power recovery and the final stage, and gives the audit on a trial
build of release 1.3. The figures are trial figures from build ``g32``, the build of
"Scan chains 1", and the final build of the release replaces them. In that build the
tree stage's post hook reads ``flow/spare_keep.tcl`` when ``FLOW_SPARES`` is 1.

Keeping the spares
------------------

The spare gates and ties carry dont_touch from their creation, with their tie nets.
A spare flop is a clock sink, and the tree builder stops on a kept flop, so the
flops stay free until the tree is built. Three measures hold them after that:

1. ``flow/spare_keep.tcl`` runs at the start of the tree stage's post hook, once the
   tree is built and before any repair. It marks the 54 spare flops dont_touch and
   locks all 972 spare cells in place.
2. The scan stitch passes each spare flop's scan input and output through cells of
   its own: a delay cell (HB4xp67, ``scan_entry_G``) ahead of ``SI`` and a buffer
   (BUFx2, ``scan_exit_G``) behind ``QN``, both beside the flop and kept, with the two
   nets between them and the flop kept as well. The nets on the far side stay free.
3. The spare flop's D input is on its group's kept tie net.

Each measure answers a fault seen on the way:

- A kept instance does not stop hold buffers at its pins. A scratch repair on the
  tree database of "Spare cells", with a 300 ps minimum delay to every spare flop's
  ``SI``, put a hold buffer ahead of all 54 of them, the 27 kept ones included.
- Kept cells move. On the first trial, the hold repair after the tree placed the
  crowded die again, and 579 spare cells, all kept, ended more than 6 um from their
  group, 38.8 um at most. Locked, no spare cell moves after detailed
  placement, which leaves them 1.53 um from their group's origin on average and
  4.0 um at most.
- A hold check that ends on a kept pin behind kept nets alone cannot be padded. With
  the spares of each tree in one run at the head of a chain and kept nets between
  them, the routed repair left 7.0 ps at ``spare_front_5_flop/SI`` against the 12 ps
  margin, and the routed hold step stopped the stage on the kept flop. With the nets
  out of the run left free instead, two of the three runs' last spares got a hold
  buffer on ``QN``. The entry and exit cells give the repair a free
  net on both sides, as the port buffers do at ``scan_in``, and the delay cell keeps
  the hop into a spare over the margin without padding.

The release 1.1 settings (``FLOW_SPARES=0``) create no spares, so the stitch adds
no entry or exit cells and the tree stage does not read ``flow/spare_keep.tcl``.

Audit
-----

``make spare_report`` runs ``flow/report_spares.tcl`` on each stage's database. It
reads the spares as ``flow/spare_cells.tcl`` created them, with every pin's net
(``spare_cells.txt``), and the chain table, and checks each of the 972 cells: present,
of its master, kept, locked from the tree on, on the nets it was created with, and
its distance from its group's origin. For the flops it checks further that the clock
reaches the root's net through tree buffers alone, that the scan enable comes from ``scan_en`` through
buffers, that ``SI`` is driven by the flop's own entry cell and ``QN`` drives its
exit buffer alone, that those nets and cells are kept, and that the entry and exit
cells connect to the neighbours that the chain table lists. It also checks that the
tie nets carry spare pins alone and that no other cell is named as a spare. Any
fault stops it.

.. list-table:: Trial build, every stage
   :header-rows: 1

   * - Stage
     - Gone
     - Other master
     - Not kept
     - Other connections
     - Farthest from its group's origin (um)
     - Hold buffers beside the entry and exit cells
   * - Placement
     - 0
     - 0
     - 0
     - 0
     - 4.00
     - 0
   * - Tree
     - 0
     - 0
     - 0
     - 0
     - 4.00
     - 2
   * - Global route
     - 0
     - 0
     - 0
     - 0
     - 4.00
     - 4
   * - Routed repair
     - 0
     - 0
     - 0
     - 0
     - 4.00
     - 8
   * - Power recovery
     - 0
     - 0
     - 0
     - 0
     - 4.00
     - 8
   * - Final
     - 0
     - 0
     - 0
     - 0
     - 4.00
     - 8

No spare was removed, resized, moved or buffered. The eight hold buffers of the last
column sit ahead of entry cells or behind exit buffers, on the chain's free nets.
The power recovery took 1,320 of 1,512 LVT and SLVT registers to RVT and resized no
cell, and no spare changed master, since the stage leaves kept cells alone. Every
spare flop hangs on a leaf of its own root's tree (26 BUFx4, 22 BUFx8, 4 BUFx12f,
2 BUFx16f), ahead of every clock gate.

Release 1.3's first build, with the spare flops free on the free branch of their
tree and no entry or exit cells, had one hold buffer on a spare flop's scan net
after the tree and four after the routed repair, on 95 hops at spare flops (finding
L4 of the release 1.3 change review).

Cost and placement
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3, trial
   * - Spare cells
     - none
     - 972, 101.6 um2
   * - Entry and exit cells of the chains
     - none
     - 108, 9.5 um2
   * - Utilization after detailed placement
     - 63.2%
     - 63.8%
   * - HALF setup at SS, sign-off
     - +43.7 ps
     - +42.3 ps

On sign-off's SS parasitics in FULL, the 35 core spare flops are clocked 265.3 to
286.4 ps after the root, among the core registers (mean 270.8 ps, latest 291.3 ps),
the 18 ``pclk`` ones 239.7 to 259.5 ps against 218.7 to 273.3 ps, and the ring one
at 140.9 ps against 138.4 to 145.9 ps, so no spare flop sets a skew (finding L5).
The worst hold at a spare flop's scan input in SHIFT is +39.7 ps at FF and
+127.6 ps at SS, which the entry delay cell gives.

HALF held (finding L10). Its ten worst paths at SS run from
``u_reg_ring.commit_cfg[91]`` to the ``awake_lanes`` registers of ``u_link_ctrl``,
the crossing that led HALF in release 1.2 as well. Their ends lie 2.4 to 7.0 um
from the spare groups ``control_1`` and ``fifo_5``, and their start 12.6 um from the
ring group.

The spares' own cost is that of "Spare cells": 0.80 uW of leakage at TT and about
0.11 mW of clock power in FULL. The entry and exit cells add 108 cells on scan hops.

Integration table
-----------------

"Furling-LWC integration", section "Spare cells", holds the table that a metal-only
ECO works from: group, unit, place, cells, tie net, and the flop's clock leaf and
chain. ``make spare_report`` writes it from the final database as
``spare_table.rst`` in the build folder. The table in the notes is the trial's.

Commands
--------

.. code-block:: sh

   make FLOW_WORK=build/g32 SPARE_STAGES="3_place 4_cts 5_1_grt 5_4_eco 5_route 6_final" spare_report

The builds and the sign-off run are those of "Scan chains 1". The spare flops'
arrivals are the clock sink rows of sign-off's FULL timing at SS, and the distances
of HALF's paths to the spare groups come from a scratch script on the final
database.

On the Sign-off 8 layout
------------------------

``make spare_report`` on the databases of the released layout (commit 2dafbb6, "Sign-off
8") found 54 groups and 972 cells at every stage, none gone, of another master, unkept
or with other connections, and two hold buffers on spare hops outside the entry and exit
cells. The table in "Furling-LWC integration", section "Spare cells", is that layout's.

Not done or weak
----------------

- The figures come from one trial build.
- No patch was made on the release 1.3 layout, and a patch that uses a spare flop was
  not tried.
- The routed hold step of the flow puts its delay cells at the failing pin itself.
  If a spare flop's scan input ever missed the margin after the routed repair, that
  step would stop on the kept flop, so it should pad ahead of the entry cell. The
  delay cell has kept every such end over the margin so far.
- The audit compares names, masters, nets and places. It does not compare routed
  wires, which a metal-only patch changes anyway.
