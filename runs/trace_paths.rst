Paths 1
=======

Release 1.1's layout, the one that "Sign-off 6" signed off, was timed again mode by
mode to list its worst setup and hold paths, to find what the clock gating and the power
recovery stage each took from them, and to trace why the views' SHIFT setup reads 1.9 ns
above sign-off. The released layout, the flow, the constraints and the views are
unchanged.

Method
------

Each mode and corner was timed in an open-timer session of its own, set up as sign-off's
timing session is (``signoff help timing``, and its script and log for each mode and
corner in the sign-off build under ``timing/MODE/CORNER``). The session reads the
Liberty files that sign-off lists, its own copies of the sequential libraries among them,
the layout database that sign-off exported and sign-off's SPEF of the corner. It then
runs these steps:

.. code-block:: text

   read_spef SPEF
   source /opt/signoff/sdc.tcl ; set ::clock_tree_built 1
   set SIGNOFF_MODE, SIGNOFF_CORNER, SIGNOFF_ROLE ; source constraints/furling_lwc_MODE.sdc
   set_propagated_clock on every clock with a source
   sta::set_analysis_type_cmd on_chip_variation
   sta::set_recovery_removal_checks_enabled 1 ; sta::set_gated_clk_checks_enabled 1
   read_spef SPEF
   find_timing_paths -path_delay max|min -group_path_count 40 -endpoint_path_count 1 -sort_by_slack

Three other layouts were timed in the same way: the routed ECO database
(``5_4_eco.odb``, before the recovery stage), the recovered database (``5_route.odb``)
and release 1.0.1. The router wrote each as DEF, and the open timer extracted it with
sign-off's settings (its via resistances, one process corner and the platform's RC
rules). Release 1.0.1 was rebuilt from commit a979227 with ``make synth`` and
``make final PNR_THREADS=4``, since no tag ``release-1.0.1`` exists in the repository.
The flow's own reading of the two routed databases was taken in the router's timer with
the flow's extraction, as the recovery stage times them. Each session took about two
minutes at 4 threads and 1.8 GB.

.. list-table::
   :header-rows: 1

   * - Figures
     - Layout
     - Parasitics
     - Timer
   * - Release 1.1
     - sign-off's database of the final DEF
     - sign-off's SPEF of the corner
     - open timer
   * - Before recovery
     - ``5_4_eco.odb`` as DEF
     - sign-off's settings
     - open timer
   * - After recovery
     - ``5_route.odb`` as DEF
     - sign-off's settings
     - open timer
   * - Release 1.0.1
     - final DEF of a979227, rebuilt
     - sign-off's settings
     - open timer
   * - The flow's reading
     - ``5_4_eco.odb``, ``5_route.odb``
     - the flow's extraction
     - the router's timer, FULL at SS
   * - The views' SHIFT setup
     - the views' netlist of "Views 5"
     - the views' SPEF at SS
     - open timer

The slack of every end was compared with sign-off's own list of ends
(``timing/MODE/CORNER/sta.tsv``). Every end agrees within 0.05 ps, which is the rounding
of this record's lists, so the figures below are sign-off's. The recovered database
extracted again agrees with sign-off in the same way at SS and FF in FULL, which checks
the extraction used for the other layouts. The rebuilt release 1.0.1 gives the figures
of "Sign-off 5" exactly: setup +31.0 and +59.7 ps in FULL and HALF at SS, hold +10.2 ps
at FF and SHIFT setup +7,573.4 ps at FF.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Ends compared, setup and hold
     - Largest difference
     - Worst setup
     - Worst hold
   * - FULL, SS
     - 33,785 and 33,447
     - 0.05 ps
     - +3.9 ps
     - +33.7 ps
   * - FULL, FF
     - 33,785 and 33,447
     - 0.05 ps
     - +160.3 ps
     - +9.1 ps
   * - HALF, SS
     - 33,789 and 33,449
     - 0.05 ps
     - +44.0 ps
     - +33.7 ps
   * - HALF, FF
     - 33,789 and 33,449
     - 0.05 ps
     - +246.5 ps
     - +9.1 ps
   * - SHIFT, SS
     - 18,751 and 18,519
     - 0.05 ps
     - +7,306.9 ps
     - +26.4 ps
   * - SHIFT, FF
     - 18,751 and 18,519
     - 0.05 ps
     - +7,660.7 ps
     - +9.1 ps

In the tables, the launch clock is the arrival at the launching register's clock pin
(late for setup, early for hold), or the external delay and reference arrival of a port.
The capture clock is the arrival at the capturing pin (early for setup, late for hold),
edges taken off. The clock term is what the path loses to the tree, which is launch less
capture less the reconvergence credit (CRPR) for setup, and capture less launch less that
credit for hold. Data runs from the launching clock pin to the end and includes clock to output.
Cells counts the cells between the two registers, and logic those that are not buffers or
inverters. A gated branch is a clock pin reached through a clock gate. All figures are in
ps.

Setup at SS
-----------

FULL:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack
     - Launch clock
     - Capture clock
     - Clock term
     - Data
     - Cells (logic)
     - Gated branch
   * - ``u_lane_xbar.g_slot[0].slot_select[11]$_DFF_P_/QN``
     - ``u_lane_xbar.g_slot[0].slot_word_n[61]$_DFF_P_/D``
     - 3.9
     - 295.6
     - 248.4
     - 11.6
     - 578.0
     - 7 (4)
     - launch and capture
   * - ``g_lane[12].u_fifo.read_data[59]$_DFF_P_/QN``
     - ``u_lane_xbar.g_slot[0].slot_word_n[59]$_DFF_P_/D``
     - 10.4
     - 296.4
     - 248.6
     - 27.4
     - 582.6
     - 7 (4)
     - launch and capture
   * - ``u_link_ctrl.util_select_n[3]$_SDFFE_PP1P_/QN``
     - ``u_link_ctrl.util_estimate[12]$_SDFF_PP0_/D``
     - 10.8
     - 285.2
     - 242.2
     - 13.2
     - 586.3
     - 14 (11)
     - neither
   * - ``u_link_ctrl.util_select_n[2]$_SDFFE_PP1P_/QN``
     - ``u_link_ctrl.util_estimate[13]$_SDFF_PP0_/D``
     - 12.5
     - 285.4
     - 242.0
     - 13.6
     - 583.3
     - 14 (11)
     - neither
   * - ``g_lane[4].u_fifo.head_switch$_DFFE_PP_/QN``
     - ``g_lane[4].u_fifo.read_ptr[4]$_SDFF_PP0_/D``
     - 14.5
     - 290.1
     - 246.7
     - 18.7
     - 577.8
     - 14 (9)
     - launch
   * - ``g_lane[11].u_front.write_data_n[18]$_DFFE_PP_/QN``
     - ``g_lane[11].u_front.idle_count[9]$_SDFF_PP0_/D``
     - 14.9
     - 283.9
     - 242.1
     - 9.1
     - 923.2
     - 25 (18)
     - launch and capture
   * - ``u_deskew_ctrl.needed[13]$_SDFF_PP0_/QN``
     - ``u_deskew_ctrl.settle_count[1]$_SDFFE_PP0P_/D``
     - 15.0
     - 298.2
     - 244.8
     - 33.0
     - 563.4
     - 11 (10)
     - neither
   * - ``u_link_ctrl.util_estimate[14]$_SDFF_PP0_/QN``
     - ``u_link_ctrl.util_estimate[15]$_SDFF_PP0_/D``
     - 15.0
     - 285.8
     - 241.9
     - 9.3
     - 597.8
     - 14 (10)
     - neither
   * - ``u_link_ctrl.lane_map[28]$_SDFF_PP1_/QN``
     - ``u_link_ctrl.awake_lanes[7]$_SDFFE_PP1P_/D``
     - 15.7
     - 287.8
     - 244.2
     - 19.0
     - 583.9
     - 14 (11)
     - launch
   * - ``g_lane[3].u_fifo.read_ptr[0]$_SDFF_PP0_/QN``
     - ``g_lane[3].u_fifo.overflow$_SDFF_PP0_/D``
     - 15.7
     - 289.5
     - 247.0
     - 0.5
     - 591.7
     - 10 (8)
     - neither

The two worst paths end at the slot word register of slot 0 in the crossbar, behind its
slot gate, and start at a slot select and at a read register, each behind a gate of its
own. Their data passes the slot select broadcast, whose buffers drive 25 to 32 fF of
wire. The next eight are control paths in ``link_ctrl``, ``deskew_ctrl`` and a FIFO's
read pointer, of 10 to 14 cells, and a lane front end's idle counter, the one ``pclk``
path, of 25 cells. The nine core paths carry 560 to 600 ps of data in a 666.67 ps cycle and
up to 33 ps of clock term. The ``pclk`` path carries 923 ps in 1,000 ps.

HALF:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack
     - Launch clock
     - Capture clock
     - Data
     - Cells (logic)
   * - ``u_reg_ring.commit_cfg[99]$_DFFE_PP_/QN``
     - ``u_link_ctrl.awake_lanes[7]$_SDFFE_PP1P_/D``
     - 44.0
     - 170.4
     - 306.5
     - 579.3
     - 13 (10)
   * - ``u_reg_ring.commit_cfg[135]$_DFFE_PP_/QN``
     - ``u_link_ctrl.awake_lanes[5]$_SDFFE_PP1P_/D``
     - 46.2
     - 171.8
     - 307.1
     - 586.1
     - 13 (10)
   * - ``u_reg_ring.commit_cfg[135]$_DFFE_PP_/QN``
     - ``u_link_ctrl.awake_lanes[11]$_SDFFE_PP1P_/D``
     - 46.7
     - 171.8
     - 306.2
     - 595.7
     - 14 (10)
   * - ``u_reg_ring.commit_cfg[135]$_DFFE_PP_/QN``
     - ``u_link_ctrl.awake_lanes[14]$_SDFFE_PP1P_/D``
     - 48.1
     - 171.8
     - 306.2
     - 597.8
     - 13 (11)
   * - ``u_reg_ring.commit_cfg[135]$_DFFE_PP_/QN``
     - ``u_link_ctrl.awake_lanes[2]$_SDFFE_PP1P_/D``
     - 53.3
     - 171.8
     - 306.5
     - 578.9
     - 14 (11)
   * - ``u_reg_ring.commit_cfg[99]$_DFFE_PP_/QN``
     - ``u_link_ctrl.awake_lanes[4]$_SDFFE_PP1P_/D``
     - 55.1
     - 170.4
     - 306.4
     - 583.5
     - 11 (10)
   * - ``u_reg_ring.commit_cfg[135]$_DFFE_PP_/QN``
     - ``u_link_ctrl.awake_lanes[8]$_SDFFE_PP1P_/D``
     - 59.1
     - 171.8
     - 306.4
     - 583.1
     - 14 (10)
   * - ``u_reg_ring.commit_cfg[135]$_DFFE_PP_/QN``
     - ``u_link_ctrl.awake_lanes[3]$_SDFFE_PP1P_/D``
     - 59.4
     - 171.8
     - 306.4
     - 580.2
     - 12 (10)
   * - ``u_reg_ring.commit_cfg[135]$_DFFE_PP_/QN``
     - ``u_link_ctrl.awake_lanes[10]$_SDFFE_PP1P_/D``
     - 59.6
     - 171.8
     - 306.9
     - 569.8
     - 11 (10)
   * - ``u_reg_ring.commit_cfg[135]$_DFFE_PP_/QN``
     - ``u_link_ctrl.awake_lanes[0]$_SDFFE_PP1P_/D``
     - 61.6
     - 171.8
     - 309.0
     - 582.9
     - 11 (10)

All ten are crossings from the configuration ring's commit buffer to ``awake_lanes`` in
``link_ctrl``, held by the 666 ps bound between ``ring_clk`` and the core clocks that the
SDC sets with ``-ignore_clock_latency``. The clock arrivals are listed but do not count
on them, and data is counted from the launching clock pin. The same paths read the same
slack in FULL, below its ten core paths.

SHIFT has no setup path of note. The ten worst are ``scan_out`` ports at 7,306.9 to
7,532.5 ps, and the first input path, ``scan_in[24]`` to a slot word register's scan
input, reads 7,536.0 ps.

Hold at FF
----------

FULL:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack
     - Launch clock
     - Capture clock
     - Clock term
     - Data
     - Cells (logic)
     - Gated branch
   * - ``g_lane[5].u_fifo.write_ptr[1]$_SDFF_PP0_/QN``
     - ``g_lane[5].u_fifo.u_sram.u_macro/waddr_in[1]``
     - 9.1
     - 160.5
     - 176.1
     - 3.8
     - 75.9
     - 1 (0)
     - launch and capture
   * - ``g_lane[14].u_fifo.g_record[1].record_mem[8]$_DFF_P_/QN``
     - ``g_lane[14].u_fifo.record_wgray[2]$_SDFFE_PP0P_/SI``
     - 9.7
     - 154.8
     - 194.0
     - 26.2
     - 51.2
     - 1 (0)
     - launch and capture
   * - ``g_lane[14].u_fifo.g_record[2].record_mem[6]$_DFF_P_/QN``
     - ``g_lane[14].u_front.scrambler[22]$_SDFFE_PP0P_/SI``
     - 9.7
     - 154.9
     - 193.8
     - 25.9
     - 50.8
     - 1 (0)
     - launch and capture
   * - ``u_pclk_snapshot.g_lane[14].err_held[3]$_SDFF_PP0_/QN``
     - ``g_lane[14].u_front.error_count[5]$_SDFF_PP0_/SI``
     - 10.0
     - 157.5
     - 193.0
     - 27.0
     - 51.1
     - 1 (0)
     - launch and capture
   * - ``g_lane[11].u_fifo.write_gray[3]$_SDFF_PP0_/QN``
     - ``g_lane[15].u_front.idle_count[0]$_SDFF_PP0_/SI``
     - 10.1
     - 162.0
     - 195.4
     - 25.0
     - 46.5
     - 0 (0)
     - launch and capture
   * - ``u_pipe_ctrl.pipe_rx_standby[15]$_DFFE_PP_/QN``
     - ``g_lane[14].u_fifo.record_wptr[2]$_SDFFE_PP0P_/SI``
     - 10.1
     - 155.4
     - 191.9
     - 23.5
     - 48.2
     - 1 (0)
     - capture
   * - ``u_pclk_snapshot.g_lane[13].err_held[2]$_SDFF_PP0_/QN``
     - ``g_lane[14].u_front.error_count[9]$_SDFF_PP0_/SI``
     - 10.2
     - 158.7
     - 192.8
     - 25.7
     - 44.3
     - 0 (0)
     - launch and capture
   * - ``g_lane[2].u_front.error_count[14]$_SDFF_PP0_/QN``
     - ``g_lane[15].u_front.idle_count[7]$_SDFF_PP0_/SI``
     - 10.3
     - 161.1
     - 201.8
     - 32.3
     - 55.4
     - 1 (0)
     - launch and capture
   * - ``g_lane[3].u_fifo.readable1$_SDFF_PP0_/QN``
     - ``g_lane[3].u_fifo.read_data[16]$_DFF_P_/SI``
     - 10.5
     - 155.8
     - 183.4
     - 16.2
     - 40.3
     - 0 (0)
     - capture
   * - ``pipe_rx_data[94]``
     - ``g_lane[1].u_front.rx_data[30]$_DFF_P_/D``
     - 10.5
     - 158.8 (port)
     - 173.7
     - 14.8
     - 33.4
     - 2 (0)
     - capture

HALF reads the same ten ends with the same slack. SHIFT reads the first nine with the
same slack and later arrivals through the test muxes, and its tenth is
``u_pipe_ctrl.pipe_rx_standby[14]`` to ``g_lane[14].u_fifo.record_wptr[0]`` (SI) at
10.6 ps. Eight of the ten are scan hops. Six of them leave a register behind one gate
for a register behind another (a record entry, the snapshot or another lane), and two
come from a free register, with 16 to 32 ps of clock term. The worst is lane 5's write
address into its SRAM, whose clock pin is behind the write gate, with the macro's 55 ps
hold (its 10% derate included). The hold repair stops at its 12 ps margin in the flow's
reading, whose worst hold at FF is 12.1 ps (the recovery stage's log), 3 ps above
sign-off's.

Clock gate enables
------------------

The enable checks of the 406 gates are not among the worst paths in any mode. The worst
enable setup, at SS in FULL, is 24.7 ps, from ``u_lane_xbar.beat3[0]`` to
``u_lane_xbar.g_slot[8].g_byte[7].u_byte_gate``. The worst enable hold, at FF, is
36.3 ps into the record entry gates of lane 13 from ``record_wptr[0]``.

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0.1
     - 1.1 before recovery
     - 1.1
   * - Worst enable setup, FULL, SS
     - +81.1
     - +57.6
     - +24.7
   * - Worst enable hold, FULL, FF
     - +87.8
     - +36.0
     - +36.3

What the clock gating changed
-----------------------------

The ten worst ends at SS in FULL were timed on release 1.0.1 and on release 1.1's
database before the recovery stage. The worst path into an end may start at another
register in each layout.

.. list-table::
   :header-rows: 1

   * - End
     - Slack 1.0.1
     - Slack before recovery
     - Slack 1.1
     - Clock term 1.0.1, 1.1
     - Data 1.0.1, before, 1.1
     - Cause in 1.1
   * - ``u_lane_xbar.g_slot[0].slot_word_n[61]``
     - 92.7
     - 70.3
     - 3.9
     - 5.0, 11.6
     - 501.5, 500.1, 578.0
     - launch behind the new select gate, recovery
   * - ``u_lane_xbar.g_slot[0].slot_word_n[59]``
     - 74.9
     - 135.5
     - 10.4
     - 6.5, 27.4
     - 527.7, 457.3, 582.6
     - recovery
   * - ``u_link_ctrl.util_estimate[12]``
     - 85.0
     - 44.8
     - 10.8
     - 0.2, 13.2
     - 541.4, 568.6, 586.3
     - tree, netlist, recovery
   * - ``u_link_ctrl.util_estimate[13]``
     - 74.0
     - 63.4
     - 12.5
     - 4.6, 13.6
     - 543.3, 550.1, 583.3
     - tree, recovery
   * - ``g_lane[4].u_fifo.read_ptr[4]``
     - 96.9
     - 87.6
     - 14.5
     - 1.2, 18.7
     - 521.6, 502.3, 577.8
     - launch behind the new head gate, recovery
   * - ``g_lane[11].u_front.idle_count[9]``
     - 126.0
     - 38.7
     - 14.9
     - 15.0, 9.1
     - 796.8, 888.1, 923.2
     - netlist, recovery
   * - ``u_deskew_ctrl.settle_count[1]``
     - 68.7
     - 33.2
     - 15.0
     - 18.6, 33.0
     - 527.4, 556.9, 563.4
     - tree, netlist, recovery
   * - ``u_link_ctrl.util_estimate[15]``
     - 58.2
     - 28.3
     - 15.0
     - 11.5, 9.3
     - 552.1, 585.1, 597.8
     - netlist, recovery
   * - ``u_link_ctrl.awake_lanes[7]``
     - 68.3
     - 58.4
     - 15.7
     - 22.7, 19.0
     - 535.5, 525.5, 583.9
     - recovery
   * - ``g_lane[3].u_fifo.overflow``
     - 72.9
     - 109.8
     - 15.7
     - 0.8, 0.5
     - 543.6, 509.4, 591.7
     - recovery

Gate enable timing made none of these paths worse. The enables keep 21 ps more than the
worst path after recovery and 41 ps more before it.

Branch latency acts directly on two of the ten. ``slot_select[11]`` now sits behind
slot 0's select gate and launches 6.8 ps later than in 1.0.1 before recovery and 8.5 ps
later in the release. Its path into ``slot_word_n[61]`` read 92.7 ps in 1.0.1 and 89.2 ps
before recovery. ``head_switch`` now sits behind lane 4's head gate, and the clock term of
the worst path into ``read_ptr[4]`` rose from 1.2 to 18.7 ps. The read registers were
behind the lanes' core gates in 1.0.1 as well, and their paths into the slot words had
about 25 ps of clock term then too (25.8 ps from ``g_lane[8].u_fifo.read_data[34]`` into
slot 14). Before recovery, the worst end of the layout was a capture behind a new gate:
``u_lane_xbar.g_slot[13].slot_select[11]`` from ``u_deskew_ctrl.cur_width[2]``, 48.0 ps
in 1.0.1 and 16.8 ps before recovery, with 23.3 ps of clock term. The recovery left it at
33.5 ps.

The tree changed for free registers as well. Each gate is a level of the tree, so the
control registers of ``link_ctrl`` and ``deskew_ctrl`` now share a shorter common path
with their captures. Their reconvergence credit fell by 5 to 15 ps (44.6 to 29.8 ps at
``util_estimate[12]``), and their clock term rose by 9 to 14 ps (``util_estimate[12]``,
``[13]`` and ``settle_count[1]``).

Longer wires explain none of the ten, since the wire delay of each path is within 11 ps
of 1.0.1's. The new netlist accounts for the rest of the loss before recovery. The paths
into ``link_ctrl``'s estimators carry 7 to 33 ps more data, and the worst path into the
lane front end's idle counter starts at another register, with four more buffers and
91 ps more data.

The recovery stage took 13 to 125 ps from each of the ten and brought them from 28 to
136 ps down to 4 to 16 ps. The gating and the new layout together took the worst FULL
end from +31.0 to +16.8 ps, and the recovery from +16.8 to +3.9 ps.

In HALF the ten worst paths are crossings whose bound ignores clock arrivals, so the
gates do not act on them through the tree. Their worst went from +59.7 ps in 1.0.1 to
+48.6 ps before recovery, with up to 30 ps more data, and to +44.0 ps after it, where
``awake_lanes[7]`` took 23 ps more data.

At FF the worst hold went from +10.2 ps to +9.1 ps. The worst ends were scan hops into
gated ``pclk`` branches in 1.0.1 as well, with 24.4 ps of clock term at the worst. With
more gates more hops cross between branches, and the hold buffers rose from 2,617 to
3,622 ("Power 2"). The new worst end, lane 5's write address, read +37.3 ps in 1.0.1. Its
write clock is now behind the write gate, its clock term is 10 ps larger and its data
18 ps shorter.

Recovery stage
--------------

The stage sizes down and swaps threshold voltages on every path whose slack, in the
flow's own reading, lies above its 5 ps guard, routes the changed nets again and takes
changes back on paths that the new routes leave under the guard. Its log
(``5_5_recover.log``) reads FULL setup at SS as +7.3 ps before and +4.9 ps after. Sign-off's
reading of the same two databases:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``5_4_eco.odb``
     - ``5_route.odb``
   * - Setup, FULL, SS, sign-off's reading
     - +16.8
     - +3.9
   * - Setup, FULL, SS, the flow's reading
     - +7.3
     - +4.9
   * - Setup, HALF, SS
     - +48.6
     - +44.0
   * - Hold, FULL, FF
     - +9.0
     - +9.1
   * - Setup ends under 20 ps, FULL, SS
     - 1
     - 45
   * - Setup ends under 50 ps
     - 87
     - 843
   * - Setup ends under 100 ps
     - 2,073
     - 3,636
   * - Worst enable setup, FULL, SS
     - +57.6
     - +24.7

The guard gave away 12.9 ps of sign-off's FULL setup margin while the flow saw 2.4 ps go.
19,173 of 33,311 setup ends lost slack, by 4.4 ps at the median. Every one of the ten
worst ends of the release lost 13 to 125 ps in the stage, as the table of the previous
section shows, and the worst end moved from slot 13's select to slot 0's word.

The worst path shows how. The stage gave three cells of the slot select broadcast
smaller drives or slower threshold voltages, and they drive 8 to 32 fF:

.. list-table::
   :header-rows: 1

   * - Cell
     - Before
     - After
     - Delay before, after
   * - ``rebuffer4286``
     - BUFx4f, SLVT
     - BUFx3, LVT
     - 39.0, 60.2
   * - ``rebuffer12913``
     - BUFx8, LVT
     - BUFx3, LVT
     - 74.1, 101.6
   * - ``_068325_``
     - AND3x1, SLVT
     - AND3x1, LVT
     - 54.1, 70.6

The data from ``slot_select[11]`` to ``slot_word_n[61]`` grew from 497.7 to 578.0 ps,
the slower slew at D raised the setup time from 49.2 to 53.2 ps, and the slack fell
from +89.2 to +3.9 ps. The flow reads this path at +5.1 ps. On the third path, the
register step took ``util_select_n[3]`` from LVT to RVT (clock to output 100.5 to
134.1 ps) and the sizing took one AO332 to RVT (64.0 to 86.1 ps), and the slack fell
from +66.8 to +10.8 ps.

The flow's reading against sign-off's, end by end, in FULL at SS:

.. list-table::
   :header-rows: 1

   * - Ends, by sign-off's slack
     - Count
     - Flow less sign-off, median
     - Range
   * - Under 50 ps, before recovery
     - 87
     - -8.2
     - -15.6 to -0.2
   * - Under 50 ps, after recovery
     - 843
     - -9.5
     - -24.8 to +2.3
   * - Every end, after recovery
     - 33,311
     - -2.6
     - -40.2 to +10.0

The flow reads most near-critical ends 8 to 10 ps below sign-off, so its 5 ps guard is
about 14 ps in sign-off's reading on a typical end. On ends with long wires it reads
higher than sign-off, by up to 2.3 ps on the ends under 50 ps and 10 ps on others, and
the worst end of the release is one of them. The guard is met in the flow's reading
everywhere, but the stage sizes every path down to it, so what sign-off finds left is
the guard less the flow's optimism on the worst-read path (5.1 less 1.2 ps here).

A production block should keep about 20 ps, 3% of the FULL core period, on every path in
the flow's reading:

.. list-table::
   :header-rows: 1

   * - Allowance
     - ps
     - Basis
   * - The flow reads above sign-off
     - 2.3
     - largest on ends under 50 ps after recovery
   * - New routes after the last check
     - 2 to 10
     - 1.8 ps in this run before the checks took 10 changes back, up to 10 ps in the trials of "Recover 1"
   * - Sign-off's derate one point higher (6% in place of 5%)
     - 5.8
     - the worst paths carry 560 to 600 ps of data
   * - Later ECOs on the database
     - 10
     - the spare cells moved HALF setup by 10.2 ps ("Spare cells")
   * - Total
     - about 20
     -

Sign-off times with the SDC's flat 5% derates, as the flow does, so today OCV adds
nothing between the two readings. A production sign-off may derate more, and every path
that the stage leaves at its guard takes the whole of that change. Timing the stage's
checks with sign-off's extraction would remove the first allowance.

A 20 ps guard was tried in a scratch clone of 2f5c73d, on copies of the release build's
databases, with ``make recover PNR_THREADS=4``. The released stage failed the trial. The
sizing step took itself back whole, only registers changed threshold voltage, the stage
routed nothing, and hold read -20.7 ps at FF on nets left without wires. This is the fault
that "Spare cells" found. Seven lines were then added to ``round_close`` in the clone's
``flow/recover.tcl`` to route the signal nets that the incremental session leaves without
wires. The second run passed, its check round added four hold buffers and routed them,
and every net of its DEF carries wires. Power is ``make power_estimate`` on each
``5_route.odb`` (on ``5_4_eco.odb`` before recovery), cells and tree at TT:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before recovery
     - 5 ps guard (release)
     - 20 ps guard (trial)
   * - Setup, FULL, SS, sign-off's reading
     - +16.8
     - +3.9
     - +17.8
   * - Setup, FULL, SS, the flow's reading
     - +7.3
     - +4.9
     - +8.3
   * - Setup, HALF, SS
     - +48.6
     - +44.0
     - +44.9
   * - Hold, FULL, FF
     - +9.0
     - +9.1
     - +9.1
   * - Setup ends under 50 ps, FULL, SS
     - 87
     - 843
     - 216
   * - Registers taken to RVT
     -
     - 613 of 807
     - 715 of 807
   * - Cells changed, registers included
     -
     - 5,459
     - 715
   * - Cells and tree, estimate
     - 57.70 mW
     - 57.01 mW
     - 57.55 mW

The 20 ps guard keeps 13.9 ps more of sign-off's FULL setup and gives up 0.54 mW of the
0.69 mW. Sign-off read the released cells and tree 0.8 mW below this estimate (56.2 mW,
"Power 2"), so the block would still meet its 58.0 mW target. The trial also shows that
the stage asks the repair to reach the guard on every path. Where the worst path of the
layout already lies under the guard, as here in the flow's reading (+7.3 ps), the sizing
step does nothing at all. A production stage should leave the ends under the guard as
they are and size the rest.

The views' SHIFT setup
----------------------

"Views 5" reads SHIFT setup at SS as +9,165.3 ps on the views against sign-off's
+7,306.9 ps, and SHIFT hold at SS as +34.8 ps against +26.4 ps. The read-back
(``flow/views_load.tcl``) times the views' netlist, SPEF and SDC with the kit's Liberty
files. The views' netlist and SPEF were read at SS in sessions of one corner, once with
the kit's sequential library and once with sign-off's copy of it, and with the views'
SHIFT SDC as written:

.. list-table::
   :header-rows: 1

   * - Session
     - Gates' library
     - Worst setup
     - Worst hold
     - ``scan_out[16]`` setup
   * - "Views 5" read-back
     - kit's
     - +9,165.3
     - +34.8
     - not reported
   * - Views, SS alone
     - kit's
     - +9,165.3 (enable of ``g_lane[6].u_fifo.u_write_gate``)
     - +34.8
     - no path
   * - Views, SS alone
     - sign-off's copy
     - +7,289.2 (``scan_out[16]``)
     - +23.9 (from ``scan_in[34]``)
     - +7,289.2
   * - "Sign-off 6"
     - sign-off's copy
     - +7,306.9 (``scan_out[16]``)
     - +26.4 (from ``scan_in[34]``)
     - +7,306.9

The cause is the clock gates' Liberty, not the views' SDC. In the kit's library the
gate's clock arc from CLK to GCLK comes in three timing groups: a falling arc for an open
gate, with the condition (ENA) + (!ENA * SE), a falling arc for a closed gate, and an arc
without a condition. In SHIFT the SDC holds ``scan_en`` at 1, which opens every gate.
``report_disabled_edges`` then lists the arc without a condition and the closed-gate arc
of every gate as disabled by the constant on SE, and only the falling arc is left. No
rising edge of ``scan_clk`` passes a gate, so the 13,136 registers behind gates are
unclocked in the read-back. In FULL and HALF no gate input is constant, and the gates pass the clock.
Sign-off reads its own copies of the sequential libraries, in which the condition on
the gate's clock arc is removed, and times the same gates as open.

The views' SHIFT SDC counts every ``scan_clk`` port budget from one register,
``u_lane_xbar.g_slot[14].slot_select[8]``, which sits behind slot 14's select gate. In
the read-back that register has no clock arrival, so every ``scan_in`` and ``scan_out``
budget loses its clock and its paths. What is left is paths between free registers and
the gates' enable checks, and the worst of those is the write gate enable of lane 6. With
sign-off's library the same SDC gives +7,289.2 ps at ``scan_out[16]``, 17.7 ps from
sign-off. The rest comes from the views' SPEF, which the flow's extraction writes, and
the register that the budgets count from, and was not split further. The views' SDC names
the register nearest the mean arrival at the three corners at once. In sign-off's session
at SS its clock arrives 0.6 ps from that of the register that sign-off names.

Release 1.0.1's views read SHIFT setup 256 ps above sign-off ("Views 4"). The 226 gates
of that release were behind the same library, and its budget register was free, so the
port paths from registers behind gates were lost there too. This was not checked on the
1.0.1 views.

The views' SDC is right, so it was not changed and the views were not built again. The
fix belongs to the read-back and to integration. ``flow/views_load.tcl`` must read the
gates' library as sign-off does. "Furling-LWC integration", in its section on the
hand-off views, should say that a top that times SHIFT with the kit's library and this
SDC loses every register behind a gate and every scan port. Both files are left as they
are.

Not done
--------

* The database before recovery was timed for setup in FULL and HALF at SS and for hold
  in FULL at FF only. The flow's own reading was compared with sign-off's in FULL at SS
  only.
* The views were read again at SS alone. A reading at FF gave a worst hold of -110 ps that
  the read-back does not show, so it is not trusted and not reported. The views were not rebuilt, since their SDC is right, and the 256 ps of
  "Views 4" on release 1.0.1 was not traced on those views.
* The 20 ps guard was tried only with the register step acting. A per-path guard, which
  would let the sizing act above it, was not written or tried.
* The rise of the ``pclk`` skew from 39.8 to 54.1 ps was not analysed here.
* The scripts of these sessions are scratch work and are not in the repository.

For the next layout
-------------------

The specification plans release 1.2's marker drop report, and the run records plan
spare cells, the functional ECO stage and a change to the recovery stage for the next
layout.

Marker drop report. Release 1.2 adds 16 sticky bits on the free ``pclk`` and 16 held bits
behind the snapshot gates, all scan flops. Their chain hops join the class that holds the
worst hold ends today (scan hops between gated ``pclk`` branches, +9.7 to +10.3 ps at FF),
so the hold repair will add delay cells there. They should be stitched inside their own
lane's gate where the location order allows it.

Functional ECO stage. It places the new cells among paths that the recovery left near
zero (45 setup ends under 20 ps and 843 under 50 ps in FULL at SS), with the old cells
locked. A detour on a shared net lands on those paths, so the ten ends listed here should
be read in sign-off's session after the ECO. Taking the ECO on the database before
recovery (+16.8 ps in sign-off's reading) and recovering afterwards would leave more room.

Spare cells. The scratch build with spares read HALF setup 10.2 ps lower than release 1.1
("Spare cells"). HALF's worst paths are the crossings from the commit buffer, which carry
about 580 ps of data in a 666 ps bound, and whether the spares moved them was not checked.
Spare groups near ``link_ctrl`` should keep out of that fanout, or those crossings need
sizing of their own.

Recovery stage. The next layout needs the stage's routing change from "Spare cells" and a
guard of about 20 ps in the flow's reading, applied per path so that the sizing still acts
above it. At 5 ps the stage leaves the worst end where the flow's extraction reads highest
against sign-off, so sign-off's figure follows the extraction difference rather than the
guard. The 20 ps trial kept +17.8 ps of FULL setup for 0.54 mW.
