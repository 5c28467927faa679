Layout 1.8
==========

Release 1.8 lays out the repaired RTL afresh with release 1.7's flow, die, pins
and straps, at ``core_pll`` 625 ps. Three trial builds ran from the working
tree at 8 threads, each in a folder of its own (``FLOW_WORK=build/trial_N``),
while the constraints of the reset repair were still being written.

=======  ========================================  ==========  ==========  ===========
Build    RTL and constraints                       FULL SS     FULL SS     Result
                                                   after tree  global
                                                               route
=======  ========================================  ==========  ==========  ===========
trial_1  repairs without the ring node's last      +18.0 ps    -31.9 ps    routed,
         fix, release 1.7's constraints                                    +20.8 ps
trial_2  all repairs, first reset constraints      +32.7 ps    +1.3 ps     stopped in
         (the data synchronizers' arcs disabled)                           the routed
                                                                           repair
trial_3  all repairs, final reset constraints      +31.6 ps    +11.8 ps    stopped in
                                                                           power
                                                                           recovery
trial_3  the same, power recovery version 4        (kept)      (kept)      routed,
(again)                                                                    +19.9 ps
=======  ========================================  ==========  ==========  ===========

Release 1.7's layout read +31.6 ps after the tree and +18.9 ps at the global
route on the same machine (its DEF rebuilt byte for byte, 736ec6a9). Trial 1's
worst global-route path ran from ``switch_take`` to lane 12's read pointer
with 40 ps of clock skew against it; the routed repair mended it. The spread
between the trials' global routes (-31.9 to +11.8 ps) is that of builds seen in
"Spread 1", and the routed figures agree within 1 ps.

Trial 2 stopped in the routed repair with HALF setup at SS at -37.0 ps at the
``sts_core_edge`` flop (-62.0 ps before the repair). The reset constraints had
made a path from ``core_rst_n`` through the clear arc of a rate mux flop into
that flop, which in HALF also carries the flop's hold delay cells. The final
constraints time the reset port's paths past the reset synchronizers and leave
the data synchronizers' arcs to false paths with their proof; on trial 3 the
same point read +68.7 ps before the repair and +20.6 ps after it.

Trial 3 stopped in power recovery: the slew round after the hold repair
(version 3, release 1.7) left SHIFT hold at the fast corner at 11.2 ps at
``bus_data[33]``, under the flow's 12 ps margin, because its new routes were not
checked again. Version 4 gives the slew round's routes the same check rounds
as the recovery's. The stage then ended at:

.. code-block:: text

   recover: after  HALF_slow   setup     27.7 ps at u_clock_reset.core_edge$_DFF_P_/D
   recover: after  FULL_slow   setup     19.9 ps at g_lane[1].u_fifo.overflow$_SDFF_PP0_/D
   recover: after  FULL_fast   hold      12.1 ps at g_lane[14].u_fifo.read_data[23]$_DFF_P_/SI
   recover: after  SHIFT_fast  hold      12.1 ps at g_lane[14].u_fifo.read_data[23]$_DFF_P_/SI

The flow's checks passed on it in every mode, and its final DEF (29686d76) is
the one that ``make signoff`` built from a clean checkout ("Sign-off 14").
Sign-off's slack, electrical and crossings checks on trial 3's layout, run
beside that build: 72 of 72, 19 of 19 and 15 of 15 items passed (its other
checks were stopped once "Sign-off 14" covered them).

Trial 4: the clock root on a stripe
-----------------------------------

"Sign-off 14" failed static drop on VSS at 2.13% at the core clock root, which
the tree builder had left at the west end of a row segment beside an SRAM's
halo, 5.3 um from the segment's first VSS stripe on M5. ``FLOW_ROOT_FEED=1``
moves the root buffers and the rate mux onto the M5 VSS stripe nearest the FULL
gate that stands at least 3 um inside its row segment. Trial 4 ran from the
tree stage on a copy of trial 3 with the switch on:

.. code-block:: text

   cts: 8 root and rate mux cells moved onto the VSS stripe at x 114.780 um, 4.890 um from the FULL gate
   recover: after  FULL_slow   setup     20.2 ps at u_link_ctrl.logical_of_lane[12]$_SDFF_PP1_/D
   recover: after  HALF_slow   setup     46.5 ps at u_clock_reset.core_edge$_DFF_P_/D

A first try took the nearest stripe that crossed the gate's row at x 109.38 um,
inside the halo, where no rail meets it; the rule now requires the stripe inside
the row segment. Sign-off's power, ir, slack and electrical checks on trial 4
(``--only``, its own configuration copy and folder):

==========================  ===================  ===================
Figure                      Sign-off 14          Trial 4
==========================  ===================  ===================
static drop VDD / VSS       passed / 2.13%       1.29% / 1.38%
worst point                 core divider flop    a clock leaf buffer
FULL setup SS / TT / FF     +20.2 / +95.1 /      +20.5 / +92.2 /
                            +141.5 ps            +132.5 ps
HALF setup SS               +43.5 ps             +64.9 ps
hold, worst                 +9.9 ps              +10.2 ps
slack items, electrical     72 of 72, 19 of 19   72 of 72, 19 of 19
power, TT workload          167.7 mW             167.3 mW
==========================  ===================  ===================

No whole sign-off ran on trial 4, so the switch stays off and release 1.8 is
Sign-off 14's layout.

The LEF of trial 3's layout (Sign-off 14's DEF) against release 1.7's, both
written by ``flow/views_abstract.tcl`` from their final databases (release 1.7's
rebuilt on this machine with its DEF byte for byte, 736ec6a9):

.. code-block:: text

   size: 219.24 BY 109.62 ; -> 219.24 BY 109.62 ;: same
   supply pin VDD: 25 -> 25 shape lines, same
   edge north: 1057 -> 1057 pins, order kept, M5, ... moves +0.000 to +0.000 um
   edge south: 1155 -> 1155 pins, order kept, M5, ... moves +0.000 to +0.000 um
   edge west: 135 -> 135 pins, order kept, M4, ... moves +0.000 to +0.000 um
   signal pins: 2347 in the old LEF, 2347 in the new, 0 differences

The obstructions differ, as between any two layouts. The other views
(Liberty, SPEF, SDC) of release 1.8 were not built in this record.
