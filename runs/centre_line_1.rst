Centre line 1
=============

The nets that cross the block's vertical centre line were classified, and the
lockstep read enable was measured, on release 1.5's layout (final DEF
``2795d7fe...``, the build of "Sign-off 10"). These answer O10 and O12 of
"Furling-LWC design review", section "Release 1.5 outline review". ``make
centre_line`` (commit 7f3227c, 4 threads, 5 s) read the global route database
for its guides and the final database for its wires, both read only:

.. code-block:: text

   make centre_line FLOW_WORK=<work folder> \
     CENTRE_LINE_GRT=build/release_1_5/results/asap7/furling_lwc/base/5_1_grt.odb \
     CENTRE_LINE_ROUTED=build/release_1_5/results/asap7/furling_lwc/base/6_final.odb

The summary is ``centre_line/summary.txt`` in the work folder, beside one table
of nets per database and cut. With its defaults the target reads the build in
``build/flow`` and writes into ``build/flow/centre_line``. Release 1.6 is
measured in the same way.

Method
------

The centre line is x = 109.620 um, half the die width. It does not meet a
macro. It runs 1.09 um east of the fourth macro column's SRAMs (lanes 6 and
7, x 100.17 to 108.53 um), at the west edge of the fifth column's channel. A
second cut is therefore taken through the middle of the nearest SRAM (x =
104.350 um), where M1 to M4 are obstructed over the macro band.

A net crosses a cut where one of its routed segments spans it. From the global
route, a guide on a horizontal layer that spans the cut and is longer than one
gcell (0.57 um) counts, and guides of one layer that overlap in y count once. A
guide one gcell wide is a via or pin patch. The flow's own report counts every
guide that spans the line, patches included (2,160 signal nets).

Each crossing net takes the first class that fits, in the order of the table.
Its start is found by tracing its driver back through buffers and inverters.
Where the start is logic, the registers within eight levels before and after
it decide.

.. list-table::
   :header-rows: 1

   * - Class
     - Nets
   * - clocks
     - clock nets, and nets whose every load is a clock pin
   * - scan
     - nets from ``scan_en``, ``scan_in``, ``scan_clk`` or ``test_mode``, and
       nets whose every load is a scan input or a scan entry or exit buffer
   * - repair buffers
     - nets driven by or feeding a buffer or inverter that a repair inserted:
       instances named ``rebuffer``, ``load_slew``, ``hold``, ``remap``,
       ``split``, ``wire``, ``max_length``, ``max_cap`` or
       ``core_edge_delay``. They are also sorted by the class of their start
   * - broadcast
     - nets from the lane read registers (``g_lane[].u_fifo.read_data``), and
       logic between them and the slot registers (the crossbar's and-or tree)
   * - selects
     - nets from ``slot_select`` and ``width_select``, and logic that ends at
       them
   * - control
     - nets from the controller, the ring, the deskew control, each lane's
       pointers and flags, the clock and reset logic, the snapshot, the
       status and ring ports, and logic fed by these alone
   * - other
     - everything else: the slot registers' words, the assembly and output
       ranks, the lane fronts and the PIPE ports

The tracks are the horizontal tracks of M2, M4 and M6 (the tech LEF's
horizontal layers up to M7) over the die's full height. Tracks under a macro
obstruction or pin at the cut, or under a supply strap, are taken out, and the
rest is reduced by the router's layer adjustment. The flow takes the
adjustment, 0.25 on M2 to M7, from the platform's global route settings, and
neither the route settings nor the repair on global routes change it. A track
that a macro obstruction ends within one macro column pitch (27.14 um) of the
cut is counted apart, because the halo leaves no cell between that macro and
the line. Only the rest is counted as usable across.

Global route overflow
---------------------

.. list-table::
   :header-rows: 1

   * - Report
     - Edges over
     - Within 27.1 um of the line
     - In the gcell column of the line
   * - global route, as the flow reports it
     - 1,334
     - 706
     - 0
   * - after the repairs on global routes
     - 1,276
     - 688
     - 0

The first row is the figure that the README gives for release 1.5. The router's congestion
table gives the tracks over by layer: M2 50, M3 16, M4 188, M5 9, M6 1,148, M7
9 (1,420 in all). Half of the edges over stand within one column pitch of the
line, none in the line's own gcell column.

Tracks across the centre line
-----------------------------

.. code-block:: text

   centre line: centre tracks M2 2841, 0 under a macro, 1454 ended by a macro within 27.14 um, 190 under straps, adjustment 0.25, 1988 usable at the cut, 897 across
   centre line: centre tracks M4 2284, 0 under a macro, 1168 ended by a macro within 27.14 um, 0 under straps, adjustment 0.25, 1713 usable at the cut, 837 across
   centre line: centre tracks M6 1713, 0 under a macro, 0 ended by a macro within 27.14 um, 240 under straps, adjustment 0.25, 1104 usable at the cut, 1104 across
   centre line: centre tracks 4805 usable at the cut, 2838 across

Over the die's height the line has 4,805 usable tracks, against the flow's
4,642 over the core's height. 2,838 of them can carry a net across, close to
the 2,718 that the outline review estimated (O9). The cut through the SRAM has
2,840.

Nets across the centre line
---------------------------

The share is the class's crossings on a layer over that layer's tracks usable
across.

.. list-table:: Routed wires of the final database
   :header-rows: 1

   * - Class
     - Nets
     - M2
     - M4
     - M6
     - Crossings
     - M2 share
     - M4 share
     - M6 share
   * - broadcast
     - 159
     - 23
     - 102
     - 37
     - 162
     - 3%
     - 12%
     - 3%
   * - selects
     - 35
     - 5
     - 11
     - 19
     - 35
     - 1%
     - 1%
     - 2%
   * - repair buffers
     - 1,174
     - 272
     - 425
     - 545
     - 1,242
     - 30%
     - 51%
     - 49%
   * - control
     - 196
     - 34
     - 87
     - 79
     - 200
     - 4%
     - 10%
     - 7%
   * - clocks
     - 76
     - 9
     - 26
     - 56
     - 91
     - 1%
     - 3%
     - 5%
   * - scan
     - 58
     - 22
     - 25
     - 23
     - 70
     - 2%
     - 3%
     - 2%
   * - other
     - 406
     - 88
     - 200
     - 124
     - 412
     - 10%
     - 24%
     - 11%
   * - total
     - 2,104
     - 453
     - 876
     - 883
     - 2,212
     - 51%
     - 105%
     - 80%

.. list-table:: Global route guides
   :header-rows: 1

   * - Class
     - Nets
     - M2
     - M4
     - M6
     - Crossings
     - M2 share
     - M4 share
     - M6 share
   * - broadcast
     - 182
     - 82
     - 77
     - 43
     - 202
     - 9%
     - 9%
     - 4%
   * - selects
     - 44
     - 24
     - 7
     - 20
     - 51
     - 3%
     - 1%
     - 2%
   * - repair buffers
     - 1,194
     - 414
     - 519
     - 421
     - 1,354
     - 46%
     - 62%
     - 38%
   * - control
     - 223
     - 63
     - 108
     - 64
     - 235
     - 7%
     - 13%
     - 6%
   * - clocks
     - 82
     - 45
     - 39
     - 25
     - 109
     - 5%
     - 5%
     - 2%
   * - scan
     - 60
     - 23
     - 42
     - 14
     - 79
     - 3%
     - 5%
     - 1%
   * - other
     - 430
     - 122
     - 196
     - 138
     - 456
     - 14%
     - 23%
     - 12%
   * - total
     - 2,215
     - 773
     - 988
     - 725
     - 2,486
     - 86%
     - 118%
     - 66%

No wire crosses on a vertical layer. Sorted by the class of their start, the
routed repair buffer nets come from the broadcast (694), the selects (207),
control (152) and other starts (121). The broadcast is therefore 853 of the
2,104 routed nets across the line, 694 of them through repair buffers and the
rest the crossbar's and-or tree. The selects are 242, control 348 and other
starts 527. The direct "other" nets are led by the slot registers' words
(``slot_word_n``, 238 nets), then the assembly registers (39) and the output
rank (``held_n`` and ``stored``, 46).

The slot registers stand far from their slots' columns. The placer put those
of slots 0 to 6 near the middle of their 16 read sources, 21 to 35 of each
slot's 64 east of the line, and all 64 of slot 7's. Each slot's word then
crosses back to its assembly registers, which stay on their slot's side, but
for 40 of slot 7's 64.

.. list-table::
   :header-rows: 1

   * - Slot
     - Column
     - Slot registers, median x
     - East of the line
   * - 0
     - 1.08 to 14.65 um
     - 98.98 um
     - 26 of 64
   * - 2
     - 28.21 to 41.78 um
     - 109.27 um
     - 30 of 64
   * - 5
     - 68.92 to 82.48 um
     - 110.24 um
     - 32 of 64
   * - 6
     - 82.48 to 96.05 um
     - 110.67 um
     - 35 of 64
   * - 7
     - 96.05 to 109.62 um
     - 131.03 um
     - 64 of 64
   * - 8 to 15
     - 109.62 to 218.16 um
     - 143.94 to 174.34 um
     - none west of the line

Demand against tracks
---------------------

This is the figure for the next floorplan: crossings against tracks usable
across, by layer and in all.

.. list-table::
   :header-rows: 1

   * - Cut, source
     - M2
     - M4
     - M6
     - All
   * - centre line, routed
     - 453 of 897 (51%)
     - 876 of 837 (105%)
     - 883 of 1,104 (80%)
     - 2,212 of 2,838 (78%)
   * - centre line, global route
     - 773 of 897 (86%)
     - 988 of 837 (118%)
     - 725 of 1,104 (66%)
     - 2,486 of 2,838 (88%)
   * - through the SRAM, routed
     - 483 of 899 (54%)
     - 629 of 837 (75%)
     - 1,096 of 1,104 (99%)
     - 2,208 of 2,840 (78%)
   * - through the SRAM, global route
     - 680 of 899 (76%)
     - 765 of 837 (91%)
     - 1,008 of 1,104 (91%)
     - 2,453 of 2,840 (86%)

By band, routed, at the line and through the SRAM:

.. list-table::
   :header-rows: 1

   * - Band
     - Centre line
     - Through the SRAM
     - Of them M6, through the SRAM
   * - lane strip
     - 257 of 617 (42%)
     - 343 of 617 (56%)
     - 98 of 144
   * - macro band
     - 752 of 614 (122%)
     - 631 of 616 (102%)
     - 594 of 578
   * - crossbar band
     - 594 of 677 (88%)
     - 641 of 677 (95%)
     - 195 of 162
   * - north strip
     - 609 of 928 (66%)
     - 593 of 928 (64%)
     - 209 of 220

At the line, 348 routed crossings (53 on M2, 295 on M4) lie on tracks that
the fourth column's SRAMs end 1.09 um to the west. They are the last 1.1 um of
nets that come over the SRAMs on M6, drop on M5 in the halo and cross on M4
into the fifth column's channel (``_004177_``, ``_004180_`` and ``_004194_`` are
three). That is why the macro band reads 122% at the line. Through the SRAM
the same nets are on M6, and M6 over the macro band carries 594 crossings on
578 usable tracks. The adjustment binds the global router alone. Detailed
routing used more of the tracks and finished with 0 violations.

Lockstep read enable
--------------------

E is ``u_deskew_ctrl.read_enable$_SDFF_PP0_`` with its output pin at (91.11, 52.52)
um, 18.7 um west of the plan's x = 109.8 um. Its tree is four nets: its output, an
inverter, and two repair buffers, one for each half.

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Loads
     - Global route
     - Routed
     - Farthest load
   * - ``_014226_``
     - E, QN
     - 3
     - 6.84 um
     - 6.71 um
     - 3.57 um
   * - ``_019972_``
     - inverter ``_064526_``
     - 2
     - 38.19 um
     - 38.16 um
     - 39.28 um
   * - ``net4004``
     - ``rebuffer4004`` at (115.2, 37.3) um, lanes 8 to 15
     - 8
     - 110.58 um
     - 112.61 um
     - 95.71 um
   * - ``net10596``
     - ``rebuffer10596`` at (92.7, 51.6) um, lanes 0 to 7
     - 9
     - 54.15 um
     - 51.97 um
     - 43.15 um
   * - all
     -
     - 19 cells
     - 209.76 um
     - 209.45 um
     - 95.71 um

From each of the tree's gates the script follows the logic to every lane's
``ren_in``, read gate enable and read pointer. Distances are Manhattan from
E's output pin. The routed way is the wire along the route from E through
each net to the pin.

.. list-table::
   :header-rows: 1

   * - Lane
     - To ``ren_in``
     - Routed way
     - To the read gate
     - Routed way
     - To the read pointer
   * - 0
     - 84.21 um
     - 92.12 um
     - 86.33 um
     - 96.15 um
     - 94.38 um
   * - 1
     - 88.60 um
     - 112.12 um
     - 91.46 um
     - 114.90 um
     - 74.21 um
   * - 11
     - 79.57 um
     - 110.88 um
     - 77.04 um
     - 109.61 um
     - 95.65 um
   * - 12
     - 102.29 um
     - 145.36 um
     - 99.02 um
     - 142.48 um
     - 105.28 um
   * - 13
     - 106.68 um
     - 170.08 um
     - 104.15 um
     - 167.53 um
     - 108.22 um
   * - 14
     - 129.46 um
     - 175.30 um
     - 126.58 um
     - 172.82 um
     - 132.52 um
   * - 15
     - 133.84 um
     - 196.98 um
     - 131.71 um
     - 194.57 um
     - 117.26 um

The farthest ``ren_in`` (lane 15) lies 133.84 um from E, over the plan's
120 um. Its routed way is 196.98 um, and lanes 12 to 15 take more than 120 um of
wire. On the global route the nets on lane 15's way hold 201.78 um in all,
against 204.29 um routed. The tree's length is the same on both databases
within 0.4 um. The other lanes are in ``route_reach.tsv``.

Failing cases
-------------

``make centre_line_fails`` runs the script on a database that does not exist,
on the tree stage's database, and on the global route's database read for
wires, where only the clock and scan enable trees are routed. Each must fail
with its own message:

.. code-block:: text

   [ERROR FLW-1031] centre line: cannot read .../centre_line/cases/missing.odb
   [ERROR FLW-1040] centre line: .../build/release_1_5/results/asap7/furling_lwc/base/4_cts.odb has no global route
   [ERROR FLW-1043] centre line: no net of class broadcast, selects, repair buffers, control crosses the centre line

The script also fails where a register group that a class is made of, or the
repair buffers, match nothing, where E is not exactly one register, and where
its tree does not reach every lane's ``ren_in``, read gate and read pointer.

Release 1.6
-----------

``make centre_line`` was run on release 1.6's build, in "Sign-off 11" and on the
working tree's build of the same final DEF (``13c06dc9...``). The enable's reach was
then followed through twelve levels past its tree, where the script had eight,
because release 1.6's synthesis puts three lanes' read pointers further from it. Run
again at twelve levels on release 1.5's build, the script gave the figures above
unchanged. The script's own table,
with the repair buffers as a class of their own, routed wires, beside release 1.5's:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.6 nets
     - Release 1.6 crossings (M2, M4, M6)
     - Release 1.5 nets
     - Release 1.5 crossings (M2, M4, M6)
   * - broadcast
     - 225
     - 227 (87, 102, 38)
     - 159
     - 162 (23, 102, 37)
   * - selects
     - 49
     - 49 (14, 12, 23)
     - 35
     - 35 (5, 11, 19)
   * - repair buffers
     - 1,133
     - 1,208 (278, 445, 485)
     - 1,174
     - 1,242 (272, 425, 545)
   * - control
     - 243
     - 248 (57, 104, 87)
     - 196
     - 200 (34, 87, 79)
   * - clocks
     - 75
     - 85 (7, 20, 58)
     - 76
     - 91 (9, 26, 56)
   * - scan
     - 60
     - 68 (16, 30, 22)
     - 58
     - 70 (22, 25, 23)
   * - other
     - 377
     - 382 (92, 161, 129)
     - 406
     - 412 (88, 200, 124)
   * - total
     - 2,162
     - 2,267 (551, 874, 842)
     - 2,104
     - 2,212 (453, 876, 883)

.. code-block:: text

   global route, as the flow reports it        1429 gcell edges over (1334 in release 1.5)
   after the repairs on global routes           679 (1276)
   routed: demand against tracks usable across: 2267 of 2838 (80%); M2 551 of 897 (61%),
     M4 874 of 837 (104%), M6 842 of 1104 (76%)
   farthest ren_in pin: lane 15, 126.03 um from E (Manhattan); longest routed way: lane 15,
     169.02 um; the plan allows 120 um

The demand across the line is 2% higher than release 1.5's and moves from M6 to M2,
while the overflow count as the flow reports it rose by 95 edges and the count after
the repairs fell by 597. The enable register sits nearer the middle in release 1.6,
and its farthest read enable is 7.8 um closer.

Not measured
------------

* Timing. The lengths are wire, not delay, and the slack by lane of the
  enable and the broadcast (O2, O13) is not reported.
* The vertical capacity of the 1.09 um gap between the fourth column's SRAMs
  and the line, which carries the 348 crossings on ended tracks.
* Guide crossings rest on the rule above. 2,215 nets cross in the guides
  against 2,104 in the wires, and the final database also holds the routed
  repair and power recovery, so the two compare by class, not net by net.
* The routed way joins wire points by position, so a via stack is one node,
  and each pin is taken at its nearest wire point. The global route gives
  whole nets only, an upper bound on the way.
* Classes rest on instance names and register groups. Logic that is more
  than eight levels from a register falls to "other" or "control".
* One build only. Builds of this outline that differ slightly read 707 to
  1,401 edges over ("Placement 2"), so the classes' shares may move as much.
