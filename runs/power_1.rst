Power 1
=======

Release 1.1 must bring the workload power at TT from 200.7 mW to at most 180 mW, and the
cells and clock tree (everything but the SRAMs) from 66.0 mW to at most 58.0 mW, with every
other target kept. This run records where the power of the release 1.0 layout goes and adds
an estimate that judges a change at placement or after the tree in under two minutes.

The sign-off power check was run alone on the release 1.0 layout in ``build/flow``
(``signoff run -j 4 --only power --out build/power_p/so signoff/furling_lwc.toml``). It
passed its 5 items in 382 s and gave 200.68 mW, the figure of "Sign-off 4".

.. code-block:: text

   PASS  power        5 of 5 items passed, 382 s
           note: activity comes from a run without cell delays, so glitch power is left out
   figures: power_mw=200.68

How the figures were made
-------------------------

Every figure in the tables on classes and units is a sum over the check's instance table,
``build/power_p/so/power/instances.tsv`` (156,501 rows, 176.68 mW). The SRAMs get
1.5 mW each on top of that table from the configuration's macro power, which brings the
total to 200.68 mW. The classes and units come from the estimate's own table of the same
database (``make power_estimate``, below), and ``flow/power_table.py`` sums the check's
figures under them:

.. code-block:: text

   python3 flow/power_table.py build/power_p/final/instances.tsv build/power_p/so/power/instances.tsv

A cell's class follows from its cell and its name: flops and latches by cell, clock gates
(ICG), tree buffers (``clkbuf_*``), timing repair buffers (``rebuffer*``), hold buffers
(``hold*``), slew repair buffers (``load_slew*``), port buffers, the ``scan_en`` buffer tree,
the clock network's test muxes and rate mux (found by a walk from the clock ports), and
other logic. A cell keeps the unit of its hierarchical name. A cell that synthesis or the
router added has no such name, and takes the unit of the first named cell that it drives, so
a tree buffer counts in the unit of its sinks. The flop classes, the tree levels and the
clock gates are from the estimate's report on the final database
(``build/power_p/final/report.txt``), whose flops, tree buffers and gates are 0.6%, 1.3% and
1.8% above the check's.

The check's files hold its activity as a script of pin densities, with no VCD or SAIF, so the
estimate makes its own from the same bench run. Both give the same SRAM enable shares to
three places.

By class
--------

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - Flops
     - 15,496
     - 24.58
     - 4.43
     - 0.04
     - 29.04
   * - Clock tree buffers
     - 1,132
     - 7.77
     - 7.42
     - 0.04
     - 15.23
   * - Clock gates
     - 226
     - 0.63
     - 0.63
     - 0.01
     - 1.27
   * - Test muxes, rate mux
     - 27
     - 0.02
     - 0.01
     - 0.00
     - 0.03
   * - Timing repair buffers
     - 5,224
     - 1.42
     - 5.53
     - 0.03
     - 6.98
   * - Hold buffers
     - 3,055
     - 0.24
     - 0.72
     - 0.00
     - 0.96
   * - Slew repair buffers
     - 336
     - 0.08
     - 0.39
     - 0.00
     - 0.48
   * - Port buffers
     - 3,483
     - 0.70
     - 0.94
     - 0.00
     - 1.64
   * - ``scan_en`` tree
     - 694
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - Other logic
     - 48,587
     - 4.22
     - 6.06
     - 0.07
     - 10.35
   * - Cells and tree
     - 78,260
     - 39.65
     - 26.15
     - 0.19
     - 65.98
   * - SRAMs, with 24.0 mW added
     - 16
     - 107.77
     - 0.87
     - 2.06
     - 134.70

Internal power is 60% of the cells and tree. The switching power sits mostly in the tree
(7.4 mW), the timing repair buffers (5.5 mW) and other logic (6.1 mW). Leakage outside the
SRAMs is 0.19 mW.

By unit
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Total (mW)
     - Flops
     - Tree and gates
     - Repair, hold and slew buffers
     - Logic and port buffers
   * - ``g_lane[*].u_fifo``, without the SRAMs
     - 17,807
     - 16.36
     - 7.38
     - 5.40
     - 1.62
     - 1.96
   * - ``g_lane[*].u_front``
     - 19,865
     - 16.34
     - 7.57
     - 3.17
     - 0.45
     - 5.14
   * - ``u_lane_xbar``
     - 16,222
     - 16.17
     - 5.50
     - 2.68
     - 5.73
     - 2.27
   * - ``u_bus_out``
     - 10,501
     - 9.35
     - 5.30
     - 2.00
     - 0.53
     - 1.53
   * - ``u_link_ctrl``
     - 6,339
     - 3.94
     - 2.08
     - 1.67
     - 0.01
     - 0.18
   * - ``u_pclk_snapshot``
     - 1,608
     - 1.08
     - 0.65
     - 0.43
     - 0.00
     - 0.00
   * - ``u_clock_reset``
     - 193
     - 0.79
     - 0.03
     - 0.73
     - 0.00
     - 0.02
   * - ``u_deskew_ctrl``
     - 1,405
     - 0.42
     - 0.25
     - 0.14
     - 0.00
     - 0.01
   * - ``u_pipe_ctrl``
     - 543
     - 0.37
     - 0.14
     - 0.22
     - 0.00
     - 0.00
   * - ``u_reg_ring``
     - 2,491
     - 0.23
     - 0.13
     - 0.07
     - 0.00
     - 0.02
   * - Cells that drive only output ports
     - 1,286
     - 0.94
     - 0.00
     - 0.00
     - 0.07
     - 0.86

The lane front ends, the FIFOs' own cells and the crossbar take 49 of the 66 mW. Of the
crossbar's 16.2 mW, 5.3 mW is timing repair buffers that end in its cells, three quarters of
all that the repair put in. The 64-bit read broadcast of stage C2 ends there, but which of its
nets carry them was not traced.

Flops by clock and enable
-------------------------

A flop counts as behind a clock gate when the walk from its clock pin back to the port meets
an ICG. The enable share is the gate's GCLK transitions over its CLK transitions on the
workload. A flop has a held value ("enable" below) when its own output reaches its D pin within
two cells, which is how a load enable maps onto these flops.

.. list-table::
   :header-rows: 1

   * - Clocked by
     - Gates
     - Flops
     - Enable share
     - Flop power (mW)
   * - ``pclk`` lane gates (front end, FIFO write side)
     - 16
     - 4,640
     - 1.000
     - 9.62
   * - Rate mux, FULL side (the rest of the core domain)
     - 1
     - 3,620
     - 1.000
     - 7.94
   * - Core lane gates (read register)
     - 16
     - 1,040
     - 1.000
     - 3.23
   * - Slot gates (C2 slot words)
     - 16
     - 1,024
     - 0.644
     - 2.41
   * - Byte gates (C3 assembly)
     - 128
     - 1,024
     - 0.644
     - 2.57
   * - Skid entry gates
     - 48
     - 3,072
     - 0.215
     - 2.59
   * - No gate (``pclk`` root, ``ring_clk``)
     - 0
     - 1,076
     - 
     - 0.97

The HALF side of the rate mux (its second gate) drives no flop. Each ``pclk`` lane gate
drives 290 flops and the lane's ``wclk``, and each core lane gate 65 flops and the lane's
``rclk``. Every lane gate stays open for the whole workload, so 9,300 flops (20.8 mW) are
clocked in every cycle of their clock. The slot and byte gates open in 64.4% of core cycles.
Skid entry 0 opens in 64.4% of them and entries 1 and 2 almost never, so entry 0's 1,024 flops
take 1.95 of the skid's 2.59 mW although ``bus_ready`` stays high.

.. list-table::
   :header-rows: 1

   * - Unit
     - Held value
     - No enable
     - Synchronizers
   * - ``g_lane[*].u_front``
     - 1,541 (4.20 mW)
     - 1,483 (3.45 mW)
     - 
   * - ``g_lane[*].u_fifo``
     - 2,651 (5.16 mW)
     - 709 (1.50 mW)
     - 416 (0.73 mW)
   * - ``u_lane_xbar``
     - 14 (0.04 mW)
     - 2,311 (5.52 mW)
     - 
   * - ``u_bus_out``
     - 1,006 (2.76 mW)
     - 3,100 (2.56 mW)
     - 
   * - ``u_link_ctrl``
     - 888 (1.69 mW)
     - 152 (0.33 mW)
     - 36 (0.07 mW)
   * - others
     - 1,011 (0.92 mW)
     - 156 (0.24 mW)
     - 22 (0.02 mW)
   * - All
     - 7,111 (14.77 mW)
     - 7,911 (13.60 mW)
     - 474 (0.82 mW)

The flops with a held value are clocked in every cycle and recirculate their value through a
mux when not loaded: 4,192 in the lanes, 1,006 in the bus output register and 888 in the
controller. The crossbar's registers and the skid need no mux, since their gates hold them.
15,015 flops are on the scan chains.

Clock tree
----------

Levels count tree buffers from the port. Ahead of the core clock gates, the rate mux's
included, a chain of ten single buffers ends at six clock pins beside the ``core_pll`` pin.
The rest of the core tree lies behind a gate.

.. list-table::
   :header-rows: 1

   * - Clock, part
     - Buffers
     - Power (mW)
     - By level (buffers, mW)
   * - ``core_pll``, root chain
     - 10
     - 0.08
     - one at each of levels 1 to 10
   * - ``core_pll``, behind the gates
     - 666
     - 9.63
     - 2: 2, 0.09; 3: 5, 0.20; 4: 56, 1.03; 5: 258, 2.80; 6: 259, 3.81; 7: 86, 1.70
   * - ``pclk``, ahead of the lane gates
     - 88
     - 0.85
     - 1 to 6: 28, 0.35; 7: 54, 0.47; 8: 6, 0.03
   * - ``pclk``, behind the lane gates
     - 342
     - 4.78
     - 3: 8, 0.07; 4: 18, 0.24; 5: 48, 0.64; 6: 147, 2.11; 7: 116, 1.66; 8: 5, 0.06
   * - ``ring_clk``
     - 26
     - 0.08
     - 1: 1; 2: 4; 3: 21

.. list-table::
   :header-rows: 1

   * - Leaf buffers
     - Buffers
     - Sinks
     - Sinks per buffer
     - Power (mW)
   * - ``core_pll``, behind the gates
     - 551
     - 8,772
     - 15.9
     - 7.02
   * - ``pclk``, behind the lane gates
     - 241
     - 4,656
     - 19.3
     - 3.42
   * - ``pclk``, ahead of the lane gates
     - 58
     - 668
     - 11.5
     - 0.49
   * - ``ring_clk``
     - 21
     - 399
     - 19.0
     - 0.06

The leaves take 11.0 of the 15.4 mW. A sink here is a flop or SRAM clock pin.
The tree sees 30,831 G clock pin transitions per second below it, 0.50 fJ of tree buffer
energy for each.

SRAMs
-----

The Liberty view charges 1.345 pJ for every edge at ``rclk`` and ``wclk``, whatever the
enables do, and 0.013 pJ for each transition at the other inputs.

.. list-table::
   :header-rows: 1

   * - Part, 16 macros
     - Power (mW)
   * - ``rclk``, 3.0 G transitions per second each
     - 64.56
   * - ``wclk``, 2.0 G transitions per second each
     - 43.04
   * - Other input pins
     - 0.17
   * - Read data nets (switching)
     - 0.87
   * - Leakage
     - 2.06
   * - Added by the configuration, 1.5 mW each
     - 24.00
   * - Total
     - 134.70

On the workload every lane has ``ren_in`` high in 64.4% of the run and ``wen_in`` high in
96.6% of it (the same in sign-off's activity). Both change only at their clock's edges, so a
read is made in 64.4% of core cycles and a write in 96.6% of ``pclk`` cycles. The run includes
reset and the wait for the first markers, so the share in steady streaming is higher (127.14
of 192 bytes per ns is 66.2%). Since the core lane gates never close, ``rclk`` runs in every
core cycle, and 35.6% of its energy (23.0 mW) is spent in cycles with no read. ``wclk`` idles
in 3.4% of its cycles (1.5 mW).

Power estimate
--------------

``make power_estimate POWER_DATABASE=PATH.odb`` writes the netlist of that database, runs the
bench's workload on it in the simulator without delays, dumps every net of the top level and
reads the dump in the router's timer with the TT libraries. A routed database is timed on its
own SPEF when one lies beside it (``6_final.spef``), else it is extracted. A placed database
gets wire estimates from the placement. No clock is defined, so every pin's activity is the
dump's, clock pins and gated clocks included. The report (``build/power/STAGE/report.txt``)
gives the total with the SRAMs' 1.5 mW each, the classes, the units, the flops by clock and
enable, the tree by level and leaf, each clock gate with its flops and enable share, and the
SRAM clocks and enables. ``instances.tsv`` and ``units.tsv`` hold the same per instance and
per unit and class.

A stage without a tree has one clock net from each port or gate to all its pins, whose slew
and load have nothing to do with the built tree. There the clock pins take the mean slew of
release 1.0's built tree at its sinks (15.8 ps at flop clock pins, 20.0 ps at the SRAMs and
21.1 ps at the gates, set as 16 ps), and the tree, gates and clock logic are counted together
at 0.543 fJ per clock pin transition below them. That figure is release 1.0's 16.75 mW for
those cells over its 30,831 G transitions per second. It follows a change in gating, but not
a change in the tree's shape.

Calibration on release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each row is one ``make power_estimate`` on a stage of ``build/flow``, against the sign-off
power check above. No scale factor is applied.

.. list-table::
   :header-rows: 1

   * - Database
     - Parasitics
     - Total (mW)
     - Cells and tree (mW)
     - Against sign-off
     - Run time
   * - ``6_final.odb``
     - the flow's SPEF
     - 201.62
     - 66.87
     - +0.5%, +1.3%
     - 1 min 18 s
   * - ``4_cts.odb``
     - placement estimate
     - 197.81
     - 63.29
     - -1.4%, -4.1%
     - 1 min 31 s
   * - ``3_place.odb``
     - placement estimate, tree counted per transition
     - 197.08
     - 62.55
     - -1.8%, -5.2%
     - 1 min 13 s
   * - sign-off
     - own extraction
     - 200.68
     - 65.98
     - 
     - 6 min 24 s

On the final database each class lies within 3.1% of the check's, and the SRAMs within 0.1%
(timing repair buffers +3.1%, other logic +2.3%, flops +0.6%, tree +1.3%). The flow's SPEF
and the check's own extraction differ a little, and the two simulations count activity
apart. After the tree the switching power is 2.1 mW below the check's. The wire estimates
account for most of it (the same 5,224 timing repair buffers take 5.08 mW there and 6.98 mW
routed), and 465 of the 3,055 hold buffers are still to come. The placed database has 5,779
timing repair buffers (5.05 mW) and no hold buffers. A change should therefore be judged against release 1.0's
database of the same stage (197.8 mW after the tree, 197.1 mW placed), not against 200.7 mW.
About a minute of each run is the simulation, whose dump (507 MB) is removed at the end.

Not checked and weak
--------------------

- The activity comes from runs without cell delays, in the estimate as in sign-off, so
  glitches are not counted.
- The estimate's activity is from the simulator's run of the netlist, sign-off's from its own
  run. They were compared in totals, by class and on the SRAM enables, not pin by pin.
- The SRAM figures are the Liberty view's and the configuration's alone, and there is no
  model of a real macro behind them.
- Before the tree, the clock network is a fixed energy per clock pin transition, so a change
  that moves gates within the tree or changes its depth shows only after the tree is built.
- Units of added cells follow the first named cell that they drive, which puts a buffer that
  serves two units wholly into one.
- A held value is found structurally within two cells of D. A deeper enable would count as
  no enable.
- Only the workload run in FULL is estimated. HALF, the widths below x16 and the idle link
  were not.
- The estimate keeps to OpenROAD's commands but runs in the router's session. The open timer
  cannot read the router's databases, and on the final DEF its ``read_vcd`` stopped because
  no clock was defined and has no ``-nets``, with which a dump of nets reaches the pins.
  Defining clocks there was not tried, since it may put clock activity in place of the
  dump's on gated clocks.
