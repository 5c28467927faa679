Functional ECO 1
================

Release 1.2 adds the MARKER_ERR register (0x17) as a functional ECO on release
1.1's routed database, not as a new layout. ``make flow`` builds release 1.1
from ``rtl/`` with ``eco/marker_err.patch`` taken back out, synthesizes the
patched RTL (sign-off's ``files.synth``) and runs the ``eco_functional`` stage
(``flow/eco_functional.mk`` and its scripts) on release 1.1's final database.
This record is of the build in "Sign-off 7", from a clean checkout of commit
7d9f695 at eight threads.

Start
-----

The base build synthesized the patched-back RTL to a netlist equal byte for
byte to release 1.1's, and its final DEF is Sign-off 6's, byte for byte::

   dcc18ed3fe2c300a32cc64f78b5397c182284f76a4769040c444b56cf41af445  build/flow/final/furling_lwc.def (Sign-off 7 build)
   dcc18ed3fe2c300a32cc64f78b5397c182284f76a4769040c444b56cf41af445  build/flow/final/furling_lwc.def (Sign-off 6 build)

``make release_1_1`` builds that layout alone from the same checkout.

Steps
-----

1. Changed registers. The equivalence check pairs the registers of release
   1.1's netlist and the new one by name, with a stub flop in the old netlist
   for each new register, and decides every compare point in one sweep. 17
   register inputs differ (``u_reg_ring.ring_out[15:0]`` and
   ``u_reg_ring.frame_read``), 34 registers are new (16 ``marker_err``, 16
   ``marker_held``, the two link-up synchronizer flops), none is gone and no
   point is undecided.
2. Cones. The fan-in cones of those 51 register inputs are copied from the new
   netlist up to registers, ports and macro pins, 1,225 gates in all, since
   synthesis mapped the ring's read multiplexer afresh. 705 nets of the start
   database are taken over where their structure matches the database's own
   netlist. The 542 gates of the old cones left without loads are swept.
3. Placement. Every old cell is locked. 1,459 filler cells are taken out
   under the new cells, the new cells are placed in free sites near their
   loads, and no old cell moves.
4. Scan and clocks. The 32 new scan flops are stitched into the nearest chain
   of their own tree (chains 12, 18 and 19 of the ``pclk`` tree, now 322, 317
   and 311 flops). Each hangs on the nearest existing leaf buffer or snapshot
   gate of its branch, 2.5 to 26.6 um away. The two synchronizer flops stay
   off the chains. No clock cell is added. The chain table goes to
   ``build/flow/eco/scan_chains.txt``, which the scan shift simulation reads.
5. Routing. The wires of the 3,230 touched nets are destroyed and routed
   again incrementally.
6. Repair. Setup and hold are repaired on the changed cones and their
   neighbours only, with old cells locked. 13 old nets got their loads back,
   11 new loads were moved behind a buffer of their own, 16 delay cells mend
   hold, and 98 nets were routed again. The rows are then filled.
7. Finish. The stock finish and GDS steps write the final database of the
   ``eco`` variant, copied to ``build/flow/eco/final``.

The whole stage took about 7 minutes at eight threads. Two builds in
different folders gave the same final DEF, byte for byte.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells_added
     - 3,144 (1,226 logic, 34 flops, 34 delay and buffer cells, 1,850 fillers)
   * - cells_removed
     - 2,050 (542 dead gates, 1,508 fillers)
   * - cells_resized
     - 0
   * - cells_moved
     - 0
   * - nets_rerouted
     - 3,328

Sign-off's frozen check compares ports, pins, pin order, outline, placement
and clock tree with release 1.1's final DEF. Its except list names the 542
swept gates (placement) and the 34 added flops (clock tree). Filler cells are
not compared there.

Before and after
----------------

Sign-off 6 is release 1.1's layout and Sign-off 7 the ECO's, each from
``make signoff`` in a clean checkout. Insertion and skew are from the project's
clock report on sign-off's SS parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 6 (1.1)
     - Sign-off 7 (1.2)
   * - Setup, FULL / HALF, SS
     - +3.9 / +44.0 ps
     - +2.9 / +43.7 ps
   * - Hold at FF, every mode
     - +9.1 ps
     - +9.5 ps
   * - Hold at SS, FULL / HALF / SHIFT
     - +33.7 / +33.7 / +26.4 ps
     - +33.7 / +33.7 / +26.9 ps
   * - Core insertion, FULL / HALF, SS
     - 309.5 / 382.3 ps
     - 309.5 / 382.4 ps
   * - ``pclk`` insertion, SS
     - 307.4 ps
     - 307.9 ps
   * - Skew, core / ``pclk``, SS
     - 47.4 / 54.1 ps
     - 47.0 / 54.1 ps
   * - ``pclk`` sinks in the clock report
     - 5,324
     - 5,358
   * - Cells at synthesis / placed
     - 59,262 / 74,135
     - 60,273 / 74,887
   * - Cell area
     - 11,959 um2
     - 12,042 um2
   * - Workload power, TT (cells and tree)
     - 166.6 mW (56.2 mW)
     - 164.8 mW (56.0 mW)
   * - Static drop, VDD / VSS
     - 1.33% / 1.31%
     - 1.33% / 1.31%

The workload run is longer in release 1.2 (4,545 against 4,463 ns), since every
bench run now ends with a snapshot and a read of 0x17, so the two power figures
average over different runs.

The worst FULL setup path after the ECO runs from ``slot_select[11]`` to
``slot_word_n[61]`` of slot 0 (+2.9 ps), the register that ended the worst path
of release 1.1 (+3.9 ps). The ECO did not route that path's own nets again.
Its loss is coupling from new wires of the touched nets beside it, and with the
old cells locked nothing was left to recover the last picosecond.
The power recovery stage was not run on the new cones, since it would size
them down to its 5 ps guard.

The frozen check found no change to the clock tree's cells, places and sinks
beyond the 34 added flops. The router moved clock wires beside the touched
nets, which the check does not compare. On the flow's own extraction the core
insertion read about 5 ps higher and the ``pclk`` skew 58.1 ps, while the
project's clock report on sign-off's parasitics reads the figures in the table.
Thirteen ``marker_err`` flops share one leaf buffer, and spreading them over
leaves was not tried.

A short list of changed points
------------------------------

A run of ``.ci/run`` on commit 4d7db4b, beside the release run, built an ECO layout
that differed from Sign-off 7's (``15aea306...`` against ``8a97cfa3...``). Its proof
sweep had counted 53 differing points but listed 48, so ``u_reg_ring.ring_out[0]``,
``[1]``, ``[4]``, ``[14]`` and ``frame_read`` kept release 1.1's cones. The stage
then checked only that no point was undecided, and the layout step passed. The CI's
equivalence step failed on that layout (no answer, exit 2), so the fault was caught
before any sign-off of it. The tool draws its list by threads against a time budget:
the same sweep listed 48 points at one thread every time and 53 at eight threads.
Sign-off 7's own sweep had listed all 53, with none undecided.

Since commit d8d5241 the stage repeats the sweep, up to six times, until the union
of the listed points holds as many as the verdict counts, and fails otherwise. Each
listed point comes with its own counterexample, so the union holds only points that
differ. The points are written in the order of a complete sweep (their registers'
order in the golden netlist), and the rebuilt stage gives Sign-off 7's final DEF,
byte for byte. A single sweep at one thread, given to the new step as its only
report, fails it ("48 of 53 differing points listed").

Not done
--------

- The marker drop logic is not in any mutant draw of sign-off. Hand mutations
  stand in (``doc/verification.rst``).
- The stage stops with an error on a change that touches a clock gate, a
  macro input, an output port or a register's clock. None occurs here.
- The GDS files of two builds differ in their time stamps, while the DEFs are
  equal.
