Metal ECO 1
===========

Release 1.4 makes a retrain commit take the link down in every sequencer state
("Furling-LWC interface", section "Retraining"). The change is made as a block
would make it after tape-out: a metal-only ECO on release 1.3's routed database
(Sign-off 8, final DEF ``218bf34c...``) from two of its spare gates, with no cell
added, removed, moved or resized. ``make release_1_4`` (``flow/release_1_4.mk``)
applies ``eco/release_1_4/*.patch`` to copies of ``rtl/``, ``tb/`` and ``model/``,
synthesizes the patched RTL with release 1.3's script and settings (sign-off's
``files.synth``), and runs the metal-only stage on ``build/flow/final``. It writes
``build/release_1_4/final/furling_lwc.{def,gds,odb}``, the stage's report
``build/release_1_4/metal/report.txt`` and two pictures.

The patch
---------

The patch is the one of "Furling-LWC specification", section "Release 1.4
change", after the retrain review (RTL patch 625cb7b): a retrain commit's strobe
joins the causes of ``u_link_ctrl.restart`` unless a width request stands. The
stage holds it as a table at the head of ``flow/eco_metal.tcl``: each spare by
its kind and the cell that it goes beside, each input by the pin of the start
database whose net it joins, or by the name of a new net.

.. list-table::
   :header-rows: 1

   * - Spare
     - Group
     - Pins
     - Function
     - Distance (um)
   * - ``spare_ring_nor2_0`` (NOR2x1, LVT)
     - ``ring``
     - A on ``_023040_`` (``~commit_take``), B on ``_039417_`` (RETRAIN field
       zero), Y on the new net ``commit_retrains``
     - ``commit_take & (|new_retrain)``
     - 4.5 from ``_068700_``
   * - ``spare_control_1_ao22_0`` (AO22x1, LVT)
     - ``control_1``
     - A1 on ``commit_retrains``, A2 on ``_014135_`` (QN of
       ``width_state[1]``), B1 and B2 on ``_056525_`` (release 1.3's D of
       ``restart``), Y on the new net ``restart_next`` to the register's D
     - ``commit_retrains & ~width_state[1] | _056525_``
     - 6.8 from ``u_link_ctrl.restart``

The stage finds a spare free when every input is on its group's tie net and its
output is open, takes the group with the free spare of that kind nearest the
named cell, and its first free spare there. Both are the cells that the
specification names. The two spares lose their dont_touch mark, and the other
970 spare cells and all 54 tie nets keep theirs in the final database. No spare
flop is used, so the chains and the chain table are release 1.3's. 52 of the 54
groups remain whole.

Steps
-----

1. Patch (``flow/eco_metal_patch.tcl``, on the final ``.odb``). The spare inputs
   move from the tie net to their sources, the outputs get the two new nets, and
   the register's D pin moves to ``restart_next``. A touched net keeps its
   wiring but the pieces on the pins that it lost: the router writes a wire as
   pieces that join by their shapes alone, and a piece that touches a lost pin
   and no remaining one is taken off. Eight nets are touched: the four tapped
   nets, the two new ones and the two tie nets.
2. Route (``flow/eco_metal_route.tcl``, a scratch session from the patched DEF).
   The router moves the wires of other nets to make way, fixed wires and those
   under dont_touch too, so every other net (77,514) becomes special with its
   shapes as special wires, and the eight nets are routed alone. The routing
   layers stay M2 to M7, because the router routes a net anew whose old wire
   lies above its top layer. The new wiring is kept to M2 to M4 by the router's
   own per-net layers (``tools/metal_route_hook.tcl``) and by giving M5 to M7 no
   global route capacity. With the layer adjustment alone, a first routing of
   the planned patch took 42 um of new wire on M5 and 2 um on M7, most of it
   on the 66 um ``commit_retrains``. After routing the step takes
   off what is left hanging, checks that each net joins all of its pins, and
   checks that each M1 shape of the eight nets lies inside a pin that it joins.
3. Merge (``flow/eco_metal_merge.tcl``). The routed wiring of each touched net
   is written into the patched database through the wire encoder and read back
   operation by operation against the scratch session's.
4. Finish. The stock final report and GDS merge run on the merged database as
   a variant of its own (``eco_metal``).
5. Report (``flow/eco_metal_report.py``, ``flow/eco_metal_timing.tcl``,
   ``flow/eco_metal_masks.py``). The final DEF is compared with release 1.3's,
   every layer of the two GDS files is compared flattened in the box of the
   touched nets, and the restart register is timed in FULL and HALF at both
   corners on the flow's extraction, on both databases.

The stage takes about two minutes at four threads with the synthesis cached.
Two builds in different folders gave the same final DEF, byte for byte
(``22a64e3b...``). Their GDS files differ only in 1,224 bytes of time stamps.

Figures
-------

The figures are from the stage's report and from sign-off's ``frozen``,
``slack`` and ``electrical`` checks on the ECO's configuration
(``signoff/furling_lwc_eco.toml``), on a build of commit 483b56c.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0
   * - Nets rerouted
     - 8 (sign-off's ``nets_rerouted`` and the stage's report)
   * - Wire of those nets
     - 61.9 um in release 1.3, 193.9 um in release 1.4: +11.4 on M2,
       +65.8 on M3, +54.9 on M4, none on M5 and M6
   * - Vias of those nets
     - VIA12 76 to 78, VIA23 46 to 77, VIA34 8 to 48, VIA45 and VIA56
       unchanged
   * - Old shapes of the touched nets that the router reshaped
     - 46, on M1 to M4 of ``_014135_`` (31) and beside the AO22 on
       ``_056525_`` and ``spare_control_1_low`` (15)
   * - M1 shapes of the touched nets outside the pins that they join
     - 0 of 78
   * - Masks that differ from release 1.3's GDS
     - M2 (29 merged shapes), V1 (16), V2 (47), M3 (44), V3 (42), M4 (21)

Sign-off's frozen check against release 1.3's final DEF passed all 22 items:
base layers, placement, clock tree, ports, pins, pin order, outline, and the
layers V0, M1, V4 and everything from M5 up. The check counts a via as a shape
of both its metals, so the nine VIA12 that the ECO adds and the seven that it
takes off show on M1, where the cells draw. The configuration excepts the eight
nets for that reason, and step 2 checks that every such landing lies inside its
pin. The GDS comparison agrees: within the box of the touched nets (36.0, 44.7
to 92.3, 85.1 um) only the six masks above differ, and M1, V0 and every layer
from V4 up are the same. A comparison of the whole die gave the same layers and
counts. The ECO changes six masks, V1 to V3 and M2 to M4.

Equivalence
-----------

Sign-off's ``equiv`` proved the ECO's final netlist equal to the patched RTL's
synthesized netlist (59,431 cells), and ``rtl`` proved it against the patched
RTL, each with 6 of 6 items, in 56 and 121 s. Synthesis of the patched RTL came
out byte for byte as the specification author's. The register keeps the name
``restart$_SDFF_PP0_`` in the layout, while the patched synthesis calls it
``restart$_DFF_P_`` because its reset branch is no longer constant. Both checks
paired the two without a setting.

Other checks
------------

On the same layout, sign-off's ``routing`` check (the router's checker afresh,
opens and shorts) passed 6 of 6 items, ``placement``, ``structure`` and
``crossings`` passed, ``design`` and ``bench`` passed 18 of 18 items on the
patched copies, the fix's test among them, and ``gatesim`` passed 24 of 24
items, the bench on the ECO's final netlist and on the patched RTL's
synthesized netlist (854 s), with the bench patch of commit e850f6c. Sign-off's
``lvs`` passed 7 of 7 items and ``drc`` 3 of 3. The ``drc`` check runs its deck
on a fifth of the die's 10 um windows, which need not hold the patch, so the
platform's KLayout deck was also run on the box of the touched nets, clipped
from both GDS files with their metal and via layers alone: release 1.3 and
release 1.4 gave the same 31,587 markers in 41 rules, rule by rule and place
by place, from the rules that stock blocks break and from the clip's edges, and
no new one. ``coverage`` (5 of 5 items) and ``mutants`` (2 of 2, default draw)
passed on the patched copies, and ``grid``, ``macros``, ``power`` (166.27 mW,
as in Sign-off 8), ``ir`` (1.36%), ``clocks``, ``sdc``, ``constrained`` and
``exceptions`` passed on the layout. These runs were made one group at a time
with ``--only`` and their own ``--out``, so ``goals`` could not be judged in
them (its figures come from other checks), and ``lock``, ``corners``,
``levels``, ``faults`` and ``record`` were not run: the whole sign-off run of
``make signoff`` gives them.

Timing
------

.. list-table:: ``u_link_ctrl.restart`` D on sign-off's parasitics (ps)
   :header-rows: 1

   * - Check
     - Release 1.3 (Sign-off 8)
     - Release 1.4
   * - FULL setup, SS
     - +169.8 from ``lane_overflow[0]``
     - +119.2 from ``lane_overflow[0]``, through the AO22
   * - Setup through both spares, SS, from the commit buffer (``ring_clk``,
       666 ps data-only bound), FULL and HALF
     - (no path)
     - +252.3 from ``commit_cfg[159]``
   * - FULL setup, TT / FF
     - +299.8 / +362.6
     - +267.4 / +338.4
   * - HALF setup, SS
     - +836.5
     - +785.8 from ``lane_overflow[0]``
   * - Hold, SS / TT / FF, FULL and HALF
     - +177.4 / +116.1 / +80.3 from ``pclk_down_seen``
     - +173.1 / +113.1 / +79.4 from ``width_state[1]`` through the AO22's A2

.. list-table:: Worst slack of the design (ps), sign-off's slack check
   :header-rows: 1

   * - Mode
     - Check
     - SS 1.3 / 1.4
     - TT 1.3 / 1.4
     - FF 1.3 / 1.4
   * - FULL
     - setup
     - +24.6 / +24.6
     - +117.7 / +116.4
     - +163.8 / +164.5
   * - FULL
     - hold
     - +25.6 / +25.6
     - +17.6 / +17.6
     - +9.2 / +9.2
   * - HALF
     - setup
     - +79.3 / +78.1
     - +256.9 / +256.1
     - +352.5 / +351.9
   * - HALF
     - hold
     - +25.6 / +25.6
     - +17.6 / +17.6
     - +9.2 / +9.2
   * - SHIFT
     - setup
     - +7,584.5 / +7,584.5
     - +7,699.9 / +7,699.9
     - +7,758.5 / +7,758.5
   * - SHIFT
     - hold
     - +29.8 / +29.8
     - +18.2 / +18.2
     - +10.6 / +10.6

The design's worst slack moves by 1.3 ps at most, in FULL setup at TT and HALF
setup at SS, and hold does not move. The HALF setup figures at TT and FF and the
SHIFT setup figures of this table differ from the figures that sign-off's
report gives for the same layouts (Sign-off 9: HALF +193.8 and +239.0 ps, SHIFT
at SS +7,365.7 ps, on both releases). The README and "Sign-off 9" take the
report's. Where this table's figures for those rows came from was not traced. The electrical check passes with the 66 um ``commit_retrains``
driven by the NOR2x1, so no buffer and no hold or slew repair was needed. The
flow's own extraction, which the stage's report uses, reads the register's FULL
setup at SS as +110.0 ps (release 1.3 +161.7 ps) and its hold at FF as +80.2 ps
(+82.0 ps).

Pictures
--------

``build/release_1_4/final/layout.png`` is the routed layout with each used spare
inside a box on the top layer (the picture session has no selection or
highlight, so an obstruction stands in for the mark).
``layout_patch.png`` shows the patch up close with the eight nets, the cells on
them and the macros alone (``runs/eco_metal_1_patch.png`` is a copy).

Not done or weak
----------------

- The router reshaped 46 old shapes of the touched nets where it joined them,
  31 of them on ``_014135_``, so the old wiring of those nets is not kept
  exactly. The wiring of every other net is.
- The frozen check's except list names the eight nets, which excuses them on
  every kept layer. The stage's report and the GDS comparison show that they
  change nothing there but the M1 landings inside pins.
- A check that pairs registers by their full names alone must pair
  ``restart$_SDFF_PP0_`` with ``restart$_DFF_P_``.
