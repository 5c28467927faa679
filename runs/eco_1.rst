ECO 1
=====

The routed layout of "Route 1" met setup and hold in FULL at every corner, and sign-off
found three groups of misses in HALF and SHIFT. Two were closed in the SHIFT
constraints and the rest by a hold repair on the routed database, which ``make flow``
now runs as the ``eco`` stage between routing and the final database. The stage takes
about 80 seconds on 4 threads, detailed routing included.

Misses and causes
-----------------

In HALF the divider is clocked at the ``core_pll`` pin, ahead of the tree, and its
output reaches the ``sts_core_edge`` flop as data. That flop sits at the end of about
270 ps of ``core_pll`` tree, so the divider's edge arrives before the flop's clock and
hold missed by 143 ps at SS and 92 ps at FF.

In SHIFT the ``bus_valid`` output is gated by the ``core_rst_n`` pin, so that it falls
at the assertion. The SHIFT constraints bounded the reset's assertion at 666 ps, and
that bound also covered the reset-to-``bus_valid`` path, whose output budget is 2 ns.
Setup missed by 1.52 ns.

In SHIFT ``scan_clk`` drives every root through the test muxes, and the trees' insertions
differ by up to 140 ps. Hold missed at 960 to 1,729 endpoints. Most were functional D
pins of scan flops, which do not capture D while ``scan_en`` is high, and the first
stages of the synchronizers, which are off the chains. The rest were true shift paths:
31 scan inputs (SI) at the heads of chains, and 19 output ports (``ring_out``,
``ring_out_valid`` and two ``scan_out`` bits) launched from the ring tree. (This record
first gave chains that cross from one tree to another as the cause of the 31. No chain
crosses a tree: they are the first flops of chains, fed from the ``scan_in`` ports,
whose budget counts from the mean ``scan_clk`` arrival over all three trees. "Hold 1"
gives the check.)

Fixes
-----

The SHIFT constraints now hold the three resets at their inactive level, because they
do not change during shift. Their assertion and release stay timed in FULL and HALF,
where the ports are free, and the reset bound that covered ``bus_valid`` is gone from
SHIFT.

The scan flop's Liberty view has an unconditional setup and hold check on D beside the
checks that depend on SE, so the timer kept checking D with ``scan_en`` held high.
SHIFT disables the CLK-to-D check arcs of the scan flop cells in use (SDFH).

Hold to the D pins of the synchronizers' first stages is not checked in SHIFT. These
flops are found by the names of the synchronizer wrappers (``*_sync.stage1``) and take
data from another functional domain. What they capture in shift is never read, and the
scan shift simulation (``make scan_sim``), which flushes all 48 chains with the
functional clocks stopped and with them running, shows that the chains do not depend
on it.

The ``eco`` stage reads the routed database, loads FULL, HALF and SHIFT together, each
at the slow and the fast corner, and extracts the routed wires. Delay cells
(HB4xp67) are added on the divided-clock input of the gate in front of the
``sts_core_edge`` flop until HALF hold there has the 10 ps margin. A first trial with
hold repair alone padded the flop's D net, which the rate mux's enable path shares,
and left HALF setup at +4.8 ps there. The other input keeps its setup slack with the
cells on the divided-clock input alone. Hold repair then runs with the 10 ps margin in
every scene, so that no fix in HALF or SHIFT costs FULL setup. The cells that were
there before stay locked through legalization, the wires of the 3,555 changed nets are
routed again, and the rows are filled. The stage fails if any scene misses after
routing.

.. code-block:: text

   eco: 3 delay cells ahead of _075483_/A2
   [INFO RSZ-0046] Found 208 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1966 hold buffers.
   eco: 85694 cells before, 1969 added, 1969 new, moved or resized, 3555 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

Hold repair met every margin after 720 buffers, then kept adding buffers at endpoints
that already met it, which is where most of the 1,966 come from. "Hold 1" found the
cause and removed them. The cell area grew by
0.8%.

Results
-------

Slack from the stage's own timing, one session with all scenes, before and after:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - FULL, slow
     - +10.1 ps
     - +9.9 ps
     - +27.3 ps
     - +31.5 ps
   * - FULL, fast
     - +165.6 ps
     - +165.3 ps
     - +10.0 ps
     - +12.3 ps
   * - HALF, slow
     - +43.0 ps
     - +42.7 ps
     - -140.6 ps
     - +31.5 ps
   * - HALF, fast
     - +250.8 ps
     - +250.9 ps
     - -90.6 ps
     - +12.3 ps
   * - SHIFT, slow
     - +7404.4 ps
     - +7169.4 ps
     - -168.4 ps
     - +16.8 ps
   * - SHIFT, fast
     - +7659.0 ps
     - +7645.2 ps
     - -117.8 ps
     - +12.3 ps

The SHIFT "before" figures are with the new constraints. ``make flow_checks`` on the
repaired database passes in every mode.

Sign-off
--------

Sign-off on the layout before this stage, with the old SHIFT constraints and then with
the new ones, gave these slack items (worst of each kind, in ps):

.. list-table::
   :header-rows: 1

   * - Item
     - Old constraints
     - New constraints
   * - setup and output setup, SHIFT, SS
     - -1523.7 (``core_rst_n`` to ``bus_valid``)
     - met
   * - hold, SHIFT, SS / TT / FF
     - -224.4 / -170.6 / -146.4 (960 ends at SS)
     - -87.4 / -67.6 / -57.2 (31, 50 and 149 SI ends)
   * - output hold, SHIFT, SS / TT / FF
     - -97.8 / -84.4 / -79.4 (19 ports)
     - -97.8 / -84.4 / -79.4 (19 ports)
   * - hold, HALF, SS / TT / FF
     - -143.3 / -108.3 / -92.5
     - -143.3 / -108.3 / -92.5
   * - setup and hold, FULL, every corner
     - met
     - met

Not checked
-----------

Sign-off has not yet judged the repaired layout. The flow was run with the stage in a
separate work folder (``FLOW_WORK``), where it reproduced the routed design of "Route
1" and repaired it with the figures above. The scan shift simulation was not run again
on the repaired netlist: the stage adds only buffers and delay cells, none on a chain's
own order, and the last run (48 of 48 chains intact with the clocks stopped and
running) is from the netlist before it.
