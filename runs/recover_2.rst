Recover 2
=========

This run prepares the power recovery stage for release 1.3, which runs it with
``FLOW_RECOVER_VERSION`` 2 and ``FLOW_RECOVER_GUARD`` 20. The stage keeps a guard of 20 ps
per path, keeps the wires of cells that change threshold voltage alone, routes every net
that is left without wires, and mends the four kinds of failure that stopped it on new
placements. Release 1.1's commands (version 1, guard 5) are unchanged. The stage was run on
the first release 1.3 layout and on three scratch layouts of the trace work. Every figure
here is a trial figure, from the stage's own log on extracted wires unless sign-off or the
power estimate is named, and the lead redoes them on the final build.

Nets without wires
------------------

The router's incremental session takes the wires off every net of a cell whose master
differs at the session's end from its master at the start, whether or not the pins
changed. One session on release 1.1's ``5_4_eco.odb`` showed it with 100 LVT cells at a
time:

.. list-table::
   :header-rows: 1

   * - 100 cells from LVT to RVT
     - Signal nets without wires after
   * - Swapped outside an incremental session
     - 0
   * - Swapped inside a session, before its end
     - 0
   * - Swapped inside a session, after its end
     - 208
   * - Swapped and swapped back inside a session
     - 0

The repair also takes the wires off the nets that it changes, and leaves them off when it
takes a change back. On the 1.3 layout it took itself back once and left 121 nets without
wires, the count that its own warning gives.

Release 1.1's stage counts a change of threshold voltage as keeping its wires, so it routed
none of these nets. Where it resized cells, the detailed route of their nets wired the rest
as well. Where only threshold voltages changed, nothing was routed and the last extraction
read open nets. The first fix (59395c8) routes every signal net of two or more pins that
has no wires after the session. It is complete, since no net was left open, but it routes
the nets of every swapped cell again. On the 60 um layout 1,021 registers took RVT and the
session removed the wires of 3,341 nets, by the router's own count, all of which were routed
again.

In version 2 a cell that changed threshold voltage alone takes its old master back while
the session ends and its new master after it, so its nets keep their wires. Only the nets of
new, moved and resized cells and the nets that the repair left bare are routed (on the
spare layout 113 nets for 930 swapped registers). Every round counts the nets without
wires after its detailed route, and the last check fails on any. The count was 0 after
every round of every run below.

Failures on new placements
--------------------------

.. list-table::
   :header-rows: 1

   * - Failure
     - Seen on
     - Cause
     - Mend in version 2
   * - ``invalid command name "NULL"`` in the undo step
     - "Tree trace" (80 um bound), the spare layout and the first 1.3 layout with the first
       fix
     - a path under the guard starts or ends at a port, whose point has no instance
     - such points are passed over and counted (1 to 160 in an undo step below)
   * - hold down to -33 ps in SHIFT and -16.5 ps at FF in the last check
     - "Tree trace", three builds
     - the registers alone changed, nothing was routed, and the last extraction read the
       nets without wires
     - wires kept on swapped cells, bare nets routed (previous section)
   * - hold 0.1 to 0.3 ps under the 12 ps margin in the last check
     - "Tree trace", one build, and the spare layout
     - a second extraction of the same wires reads some ends lower than the extraction just
       after the detailed route
     - every check round extracts the wires again before its hold repair
   * - overlap in the placement check after detailed placement
     - the stitch layout and the 1.3 layout, once the sizing was kept
     - the repair moves cells (48 and 65 on the 60 um and 1.3 layouts), the stage locked
       them again, and a cell that took back its larger master then overlapped one
     - cells that moved are released for detailed placement and routed again

The spare layout shows the extraction. A scratch copy of the stage that also printed the
slacks after that second extraction read hold at FF at +12.0 ps after the first check
round's route, and +11.8 ps at another end when the next round extracted the same
database, with nothing changed in between:

.. code-block:: text

   recover: check 1 FULL_fast   hold      12.0 ps at g_lane[15].u_fifo.record_wgray[2]$_SDFFE_PP0P_/SI
   recover: start 2 FULL_fast   hold      11.8 ps at u_bus_out.g_slot[0].g_entry[1].stored[25]$_DFF_P_/SI

Without the second extraction the stage ended there at +11.8 ps and stopped on its own
check, as the lane buffer build of "Tree trace" did at 12.0 ps. The fillers are not the
cause: on that database the reading moved by 0.005 ps with and without them. The check
rounds were also raised from three to six, so that a round that routes anything is followed
by one that times its routes.

Guard per path
--------------

The repair takes itself back whole when an end finishes lower than both its margin and the
slack that it started with. With one margin for the whole design this happened in three
ways:

* The worst end already lies under the guard, as in the 20 ps trial of "Paths 1" (+7.3 ps).
* An end under the guard is held, yet the repair reads it a few tenths of a ps lower at its
  end than at its start (18.93 to 18.77 ps on the 60 um layout, 16.0 to 15.65 ps on the
  stitch layout).
* A few of the thousands of ends that it brings down to the margin finish just under it on
  its own estimate of the new wires (3 ends at 17.9 ps with a 20 ps margin on the 1.3
  layout, 19.6 ps on the stitch layout).

In version 2 the stage proceeds as follows:

#. Every cell with an output under the margin in any scene is held, and so is every other
   load of its nets, since their pin capacitance sets the path's delays.
#. The repair runs with the ends under the margin timed. If it takes itself back, it runs
   again with those ends set false for setup in every mode, and they are given back after
   it. In the first try a held end stays the worst end, so ends brought just under the
   margin do not count. The second try hides the held ends, whose reading drifts.
#. If both take themselves back, the margin is raised by 5 ps and then by 10 ps, with the
   cells and ends under the new margin held.
#. Every change on a path under the floor of its scene is taken back, in rounds, as before.
#. A resized cell on a path within 10 ps of its scene's floor, or on a net of such a path,
   takes its old master back before anything is routed. Its nets would be routed again,
   and on the 60 um layout the new routes took a path that the repair had left at the guard
   to -0.6 ps with none of its own cells changed. With this step the same path read
   +16.9 ps after the route.

The floor is the guard at both corners of FULL, the mode that the earlier stages close, and
at every fast corner. At the slow corner of HALF and SHIFT it is the worst setup that the
mode had before the stage, where that lies above the guard. The first fix took HALF from
+65.3 to +27.0 ps on the 60 um layout with only registers changed, and version 2 without
floors took it from +70.2 to +28.3 ps on the spare layout.

Placements
----------

Each run took the layout's ``5_4_eco.odb`` and ran ``flow/recover.tcl`` of 12a7ebb at 3
threads in a scratch clone. The
1.3 layout is the lead's first build (``5_4_eco.odb`` of 07:34). The 60 um, spare and stitch
layouts are release 1.1 scratch builds of "Tree trace" and "Spare cells". Setup is at SS,
hold is the worst of every mode at FF, both in the stage's reading.

.. list-table::
   :header-rows: 1

   * - Layout
     - First fix
     - Version 2
     - Setup, FULL
     - Setup, HALF
     - Hold at FF
     - Sizing kept
     - Registers to RVT
     - Cells changed
   * - 1.3
     - stopped in the undo step
     - passed
     - +29.6 to +20.4
     - +79.4 to +73.3
     - +11.9 to +12.1
     - at 25 ps
     - 993 of 1,355
     - 7,254
   * - 60 um bound
     - passed, HALF to +27.0
     - passed
     - +18.9 to +16.9
     - +65.3 to +65.0
     - +12.1 to +12.1
     - at 20 ps, ends set false
     - 823 of 1,111
     - 5,261
   * - Spare cells
     - stopped in the undo step
     - passed
     - +10.0 to +9.3
     - +70.2 to +70.1
     - +12.1 to +12.1
     - no
     - 947 of 993
     - 930
   * - Stitch
     - not run
     - passed
     - +16.0 to +13.1
     - +60.7 to +49.7
     - +12.1 to +12.1
     - at 20 ps, ends set false
     - 959 of 1,319
     - 4,913

The stage took 3 to 4 minutes between its first and last timing. The hold repair of its
rounds added 7 buffers on the 1.3 layout, 42 on the 60 um layout, 10 on the spare layout
and 3 on the stitch layout.

Hold at SS was 18.0 ps or more in every mode after the stage (SHIFT at SS on 1.3: 25.2 ps
before, 25.0 ps after).

On the spare layout the repair took itself back at 20, 25 and 30 ps in both ways, so only
the registers changed there. On the stitch layout it kept its sizing at the second try, but
the new routes took HALF from +60.7 to +49.7 ps and an end that was already under the guard
in FULL from +16.0 to +13.1 ps, with no changed cell on either path for the undo step to
take back. Earlier runs that tried the ends set false first had the repair take itself
back at every margin there, so whether the sizing is kept depends on the order of the tries.

Power
~~~~~

Power is ``make power_estimate`` on the 1.3 layout's database before and after the stage,
the workload at TT. It is the flow's estimate, not sign-off's, which read release 1.1 0.8 mW
lower ("Power 2").

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (Sign-off 7)
     - 1.3, before the stage
     - 1.3, after the stage
   * - Workload power
     - 164.8 mW
     - 165.50 mW
     - 164.43 mW
   * - Cells and clock tree
     - 56.0 mW
     - 56.67 mW
     - 55.61 mW
   * - Flops
     -
     - 23.35 mW
     - 23.16 mW
   * - Timing repair buffers
     -
     - 6.64 mW
     - 5.93 mW
   * - Other logic
     -
     - 9.20 mW
     - 9.08 mW

The stage saves 1.07 mW, most of it in the repair buffers (0.71 mW), and the block is
within both targets (180 mW and 58.0 mW) before it as well. The power of the scratch
layouts was not estimated, since they carry release 1.1's RTL, which the release 1.2 bench
does not run.

Sign-off, quick
~~~~~~~~~~~~~~~

The final stage was run on the 1.3 layout's recovered database in the scratch build, and
sign-off ran with ``--only slack,electrical`` on its final DEF, without the frozen table.
Both checks passed (slack 72 of 72, electrical 19 of 19).

.. list-table::
   :header-rows: 1

   * - Sign-off
     - Release 1.2 (Sign-off 7)
     - 1.3 trial
   * - Setup at SS, FULL
     - +2.9 ps
     - +22.2 ps
   * - Setup at SS, HALF
     - +43.7 ps
     - +84.6 ps
   * - Hold at FF, FULL / HALF / SHIFT
     - +9.5 ps
     - +9.3 / +9.3 / +9.8 ps
   * - Hold at SS, every mode
     -
     - +24.2 ps

FULL's worst end in sign-off is a path from the ``bus_ready`` port to slot 14's held word,
which the stage held. The flow read its worst end at +20.4 ps on ``slot_word_n[2]`` of
slot 15. HALF's worst path is the commit buffer crossing into ``awake_lanes[9]``, at +73.3 ps
in the flow's reading after the stage.

Release 1.1
-----------

With ``FLOW_RECOVER_VERSION=1`` and ``FLOW_RECOVER_GUARD=5`` the stage in its new form ran
on release 1.1's ``5_4_eco.odb`` from the clean build of release 1.2, at 3 threads. The DEF
written from its ``5_route.odb`` equals the DEF written from that build's ``5_route.odb``
byte for byte, and its log reads as "Paths 1" gives it (FULL setup +7.3 ps before and
+4.9 ps after, 613 of 807 registers taken to RVT). ``make release_1_1`` was not run.

Review findings
---------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Answer from these runs
   * - L8, guard for the whole design and nets without wires
     - The guard is per path. On the 1.3 layout the repair changed 6,488 cells, 993 of
       1,355 LVT and SLVT registers took RVT, 3,650 nets of new, moved and resized cells
       and 93 bare nets were routed, and no net was without wires after any round. FULL
       setup at SS went from +29.6 to +20.4 ps in the flow and read +22.2 ps in sign-off.
       Cells and tree fell from 56.67 to 55.61 mW in the estimate (release 1.2: 56.0 mW in
       sign-off), so the guard costs nothing against the 58.0 mW target on this layout.
   * - L9, failures on new placements
     - Each kind was traced and mended (section Failures on new placements). The stage
       passed on the 1.3, 60 um, spare and stitch layouts, with hold at FF at +12.1 ps in
       every mode, and passed over points at ports in the undo step on each of them.
       Hold at SS after the stage was +18.0 ps or more in every mode.
       None of the five builds that "Tree trace" failed on was kept (50 um, 80 um, lane
       buffers, grouped stitch, stitch with 50 um), so the stage could not be run on them
       again. The spare layout, on which the first fix also failed, stands in for them.
   * - L2, SHIFT hold after recovery
     - SHIFT hold on the 1.3 layout after the stage: +25.0 ps at SS and +12.1 ps at FF in
       the flow's reading, +24.2 ps and +9.8 ps in sign-off's.

Commands
--------

.. code-block:: sh

   make FLOW_WORK=build/NAME PNR_THREADS=3 -o build/NAME/results/asap7/furling_lwc/base/5_4_eco.odb recover
   make power_estimate POWER_DATABASE=build/NAME/results/asap7/furling_lwc/base/5_route.odb
   signoff run -j 3 build/NAME/furling_lwc.toml --only slack,electrical --out build/NAME/so

On the Sign-off 8 layout
------------------------

The released layout (commit 2dafbb6, "Sign-off 8") runs version 2 of the stage with the
scan enable tree's buffers held, and with the setup repairs after the tree, on global
routes and on the routed wires aiming at 20 ps. The stage passed. Sign-off read FULL
setup at SS +24.6 ps, HALF +79.3 ps, hold at FF +9.2 ps in FULL and HALF and +10.6 ps in
SHIFT, 166.3 mW of workload power and 57.6 mW in cells and tree.

Not done or not checked
-----------------------

* The repair kept its sizing on three of the four layouts. On the spare layout it took
  itself back at every margin and in both ways, and only registers changed (930 cells). A
  repair that keeps its changes path by path was not tried.
* HALF is not fully held. It lost 6.1 ps on the 1.3 layout (+79.4 to +73.3 ps) and 11.0 ps on
  the stitch layout (+60.7 to +49.7 ps) in the flow's reading. The loss comes from the pin
  capacitance of changed loads and from new routes of the path's nets, which the undo step
  does not reach, since it takes back cells on the path alone. Sign-off read HALF on the
  1.3 layout at +84.6 ps, against +43.7 ps in release 1.2.
* Ends under the guard are held, but the new routes of nearby nets still moved them by up to
  2.9 ps (stitch layout, +16.0 to +13.1 ps; 60 um layout, +18.9 to +16.9 ps).
* On the 1.3 layout the repair kept its result only at 25 ps, so ends between 20 and 25 ps
  were not sized there.
* ``make release_1_1`` and ``make release_1_2`` were not run. Release 1.1 was checked at this
  stage alone, through the DEF of its routed database.
* Sign-off ran on the 1.3 layout alone, with ``--only slack,electrical`` and without the
  frozen table. The scratch layouts were timed by the stage alone. The first fix was not run
  again on the 1.3 database of 07:34; its failure is from the lead's run on the same build
  before the routed hold repair changed.
* Power is the flow's estimate, on the 1.3 layout alone. Sign-off's power and the drop were
  not run.
* The stage peaked at about 10 GB at 3 threads, above the 8 GB asked of a run, and took up to
  four minutes between its first and last timing, of which each try of the repair that it
  takes back costs about 30 s.
* The spare layout's ``start 2`` line comes from a scratch copy of the stage that printed the
  slacks after each round's extraction. The committed stage prints none. Why a second
  extraction of the same wires reads lower was not traced.
* The runs table (``runs/runs.csv``) was not updated.
