Recover 1
=========

This run adds a power recovery stage on the routed database of the 1.0.1 candidate
layout. With every mode loaded at both corners, cells that have setup slack to spare take
a smaller drive or a slower threshold voltage, and LVT and SLVT registers take RVT where
every path through them allows it. Hold delay cells, the clock network up to its sources,
clock gates, the SRAMs and cells marked dont_touch keep their masters. The repair may not
choose a larger cell or a leakier threshold voltage, so every change fits in its old
sites. The nets of resized cells are routed again, while a cell that changed threshold
voltage alone keeps its wires, since the flavours have the same pins.

Setup is kept 5 ps above the flow's margin of 0 ps. Recovery leaves thousands of paths at
its target, and routing the nets of resized cells again moved the worst path by up to
10 ps in trials (8.4 ps before routing, -1.1 ps after). The stage therefore times the new
routes, takes changes back on every path under the guard, repairs ends under the 12 ps
hold margin, and routes again until a round changes nothing. It stops with an error if
any scene ends under the guarded setup margin or the hold margin, unless its slack before
the stage was already lower.

The step itself is ``flow/recover_cells.tcl``. The stage ``flow/recover.tcl`` loads the
design as the ``eco`` stage does, sources the step and runs the routing rounds.

Figures
-------

Power is the workload estimate at TT (``make power_estimate``) on the routed databases.
Slack is the stage's own routed timing on extracted wires. Area counts standard cells
without fill and taps, and the SLVT share is from ``scripts/slvt_share.sh`` on the
estimate's netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Workload power, TT
     - 201.15 mW
     - 199.91 mW
   * - Cells and clock tree
     - 66.38 mW
     - 65.15 mW
   * - Flops
     - 28.54 mW
     - 28.38 mW
   * - Clock tree buffers
     - 16.91 mW
     - 16.92 mW
   * - Timing repair buffers
     - 6.63 mW
     - 5.85 mW
   * - Other logic
     - 10.21 mW
     - 9.94 mW
   * - Leakage, all cells and SRAMs
     - 2.20 mW
     - 2.16 mW
   * - Cells
     - 77,658
     - 77,677
   * - Hold buffers
     - 2,664
     - 2,683
   * - Cell area
     - 12,265 um2
     - 12,128 um2
   * - SLVT cells
     - 7.9%
     - 5.0%
   * - Setup at SS, FULL / HALF
     - +20.9 / +45.2 ps
     - +5.3 / +8.7 ps
   * - Hold at FF, FULL / HALF / SHIFT
     - +11.9 / +11.9 / +12.1 ps
     - +12.1 / +12.1 / +12.1 ps

The stage took 138 s at 4 threads, of which 103 s lie between its first and last timing,
in up to 7.7 GB.

Of 5,750 cells changed, 3,732 kept their size and took a slower threshold voltage (1,889
LVT to RVT, 936 SLVT to LVT, 907 SLVT to RVT), 1,387 took a smaller drive, and 631 took
both a smaller drive and another threshold voltage (5 of them a smaller SLVT cell in
place of an LVT one). 671 of the 873 LVT and SLVT registers took RVT. The checks on the new routes took 7
changes back and added 18 hold buffers, after one hold buffer from the recovery itself.
The routed timing before the checks read FULL setup at +2.5 ps.

Sign-off was run with ``--only slack,electrical`` on the final DEF of each layout, the
recovered one built by the final stage from the new routed database.

.. list-table::
   :header-rows: 1

   * - Sign-off, quick
     - Candidate 1.0.1
     - Recovered
   * - Setup at SS, FULL / HALF
     - +27.1 / +56.0 ps
     - +6.3 / +19.3 ps
   * - Hold at FF, FULL / HALF / SHIFT
     - +10.2 / +10.2 / +10.2 ps
     - +10.3 / +10.3 / +10.5 ps
   * - slack
     - pass, 72 of 72
     - pass, 72 of 72
   * - electrical
     - fail, 16 of 19
     - fail, 16 of 19

Both layouts fail electrical on one pin, the slew at ``u_pclk_test_mux.u_mux/A1`` at SS
(328.8 ps on the candidate, 323.5 ps after recovery, against 320 ps). That net runs from
the ``test_mode`` port buffer to the three test muxes and their select inverters, all of
which the stage holds, so the miss comes with the candidate and is not mended here. The
flow reads 234 ps there.

The saving is 1.2 mW, most of it in the timing repair buffers (0.78 mW). The clock tree
buffers and the flops' clock pins, which hold most of the cells' power, are not levers of
this stage, so the targets of 180 mW and 58.0 mW are not reached by it.

Stage or step
-------------

The step was also tried inside the ``eco`` stage, sourced from a copy of
``flow/eco.tcl``, so that one detailed route serves both. Without checks on the new
routes, the ECO stage leaves setup and hold where the first route puts them.

.. list-table::
   :header-rows: 1

   * - Place of the step
     - Setup at SS, FULL
     - Hold at FF
     - Cells and clock tree
     - Result
   * - In ``eco``, before the hold repair
     - -8.6 ps
     - +11.1 ps
     - (not estimated)
     - the stage fails
   * - In ``eco``, after the hold repair
     - +1.4 ps
     - +11.1 ps
     - 65.08 mW
     - passes the stage's own check, under the guard and the hold margin
   * - In ``eco``, after the hold repair, 12 ps guard
     - +24.2 ps
     - +11.7 ps
     - (no change)
     - the repair took all its changes back
   * - Stage after ``eco``
     - +5.3 ps
     - +12.1 ps
     - 65.15 mW
     - passes

Before the hold repair the step meets ends that still miss hold by up to 141 ps, and the
router then repairs hold itself after recovery, so that 103 buffers came ahead of the
``eco`` stage's own hold repair. With a 12 ps guard two ends finished 0.5 ps under the
target, and the repair was taken back whole. A stage of its own costs one more load and
extraction and two to three incremental routes, about two minutes, and keeps both margins
on the routes that are written. It should therefore follow the ``eco`` stage.

Integration
-----------

The ``eco`` stage would write ``5_4_eco.odb`` (and ``5_4_eco-failed.odb``) in place of
``5_route.odb``, and the new stage writes ``5_route.odb``, which the final stage reads.
In the Makefile, the eco rule's target becomes ``$(FLOW_RESULTS)/5_4_eco.odb``, with
``eco: $(FLOW_RESULTS)/5_4_eco.odb`` and these lines after it:

.. code-block:: make

   RECOVER_INPUTS = flow/recover.tcl flow/recover_cells.tcl $(wildcard constraints/*.sdc)

   $(FLOW_STAMPS)/recover: FORCE
   	$(call content_stamp,$(RECOVER_INPUTS),$(FLOW_HOLD_REPAIR_ARGS) $(FLOW_RECOVER_ARGS))

   $(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_STAMPS)/recover
   	FLOW_RECOVER_FROM=5_4_eco.odb FLOW_RECOVER_TO=5_route.odb \
   	  FLOW_ECO_SDC="$(foreach mode,$(ECO_MODES),$(mode) $(abspath constraints/furling_lwc_$(mode).sdc))" \
   	  $(ORFS_RUN) RUN_SCRIPT=$(abspath flow/recover.tcl) RUN_LOG_NAME_STEM=5_5_recover

   recover: $(FLOW_RESULTS)/5_route.odb

``recover`` joins the phony targets and ``flow: route eco recover final flow_checks``.
``FLOW_RECOVER_ARGS`` is empty, and the step passes it to the repair.

Not tried or not checked
------------------------

Guards other than 5 and 12 ps were not tried. Registers were not sized (SDFHx4 to x3
would save about a third of the clock pin power of 124 registers), and no recovery was
tried at the earlier stages, where nothing has to be routed again. The workload
estimate simulates every flavour with the RVT models, which changes no activity, and
the estimate is the project's own, not sign-off's.

Integration
-----------

The stage went into the flow at commit 2f5c73d as written here, after the
``eco`` stage, with one change: its last check asks each scene for the flow's
setup margin (0 ps) rather than the 5 ps guard, since on the gated layout of
release 1.1 the new routes left +4.9 ps against the guard and the stage stopped.
Its effect on release 1.1 is in "Power 2".
