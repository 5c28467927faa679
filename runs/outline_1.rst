Outline 1
=========

Release 1.5 derives its outline from the flow's synthesis of release 1.4's RTL
(``make synth`` at commit 28e4977, 8 s), with ``make outline``, which runs
``scripts/derive_outline.py`` on the synthesized netlist and the kit's LEF
sizes and compares the result with the flow's settings. The steps are those of
"Furling-LWC specification", section "Outline". The synthesized netlist is the
one that the floorplan check reads, and ``make check_floorplan`` counts its
area in the same way.

.. code-block:: text

   outline: 59415 standard cells 9543.4 um2, 16 macros 3745.3 um2, together 13288.7 um2
   outline: core area at 57% 23313.5 um2, core height 107.428 um exact
   outline: core 217.080 x 107.460 um (4020 sites, 398 rows), 23327.4 um2
   outline: die 219.240 x 109.620 um, ratio 2.0000, 24033.1 um2
   outline: starting utilization 56.97%
   FLOW_DIE_AREA = 0 0 219.240 109.620
   FLOW_CORE_AREA = 1.080 1.080 218.160 108.540
   outline: the flow's settings hold the derived outline

The same netlist in release 1.0's outline gives 55.57%. The synthesis of
release 1.4's RTL is 25.5 um2 smaller than release 1.3's (13,314.2 um2), which
the floorplan check read at 55.67%.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Releases 1.0 to 1.4
     - Release 1.5
   * - Die
     - 221.94 by 110.97 um, 24,629 um2
     - 219.24 by 109.62 um, 24,033.1 um2
   * - Core
     - 219.78 by 108.81 um, 403 rows
     - 217.08 by 107.46 um, 398 rows
   * - Lane column, macro column
     - 13.74 um, 27.47 um
     - 13.567 um, 27.135 um
   * - Channel
     - 16.95 um
     - 16.58 to 16.61 um
   * - M7 strap pitch and offset
     - 9.152 and 3.666 um (set)
     - 9.024 and 3.688 um (derived)

The floorplan script of the flow placed the macros and pins from the new core,
as before, and printed its bands (first release 1.5 floorplan, build of commit
87ce2bc):

.. code-block:: text

   floorplan: core 217.080 x 107.460 um, die 219.240 x 109.620 um (ratio 2.0000)
   floorplan: starting utilization 56.97%
   floorplan: lane column 13.567 um, pair column 27.135 um, channel 16.615 um
   floorplan: lane_strip    y    1.08 to   14.58 um,   1778.9 um2, density 61%
   floorplan: macro_band    y   14.58 to   71.74 um,   7072.7 um2, density 57%
   floorplan: crossbar_band y   71.74 to   87.75 um,   1871.7 um2, density 54%
   floorplan: north_strip   y   87.75 to  108.54 um,   2565.4 um2, density 57%
   grid: 8 macro columns at a mean pitch of 27.1389 um; M7 pitch 9.024 um (141 tracks), offset 3.688 um, pair middles within 0.234 um of the column middles
   pins: south 1155 pins on M5, 72 a lane at 0.144 um in a 13.568 um column (282 tracks, 216 used)
   pins: north 1057 pins on M5, 64 a slot at 0.144 um in a 13.568 um column (282 tracks, 192 used)
   pins: west  135 pins on M4 at 0.768 um over 2.970 to 106.650 um (2238 tracks on the edge)

The script prints the channel as a pair column less a macro and two halos.
Since a pair column is 502.5 sites, the channels built are 16.58 and 16.61 um
in turn ("Outline review", O4). The outline was judged at placement and global
route before any detailed route ("Placement 2").
