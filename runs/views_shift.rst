SHIFT read-back
===============

The hand-off views of release 1.2 were built and read back in the open timer before and
after the change of the views' SHIFT reading, on release 1.2's final database and GDS
from the "Sign-off 7" build (final DEF ``8a97cfa3...``). Both runs used the same command
from a clone of main, with the views' folder empty:

.. code-block:: text

   make views views_load views_load_fails PNR_THREADS=4 \
     RELEASE_RESULTS=build/rel12/results RELEASE_FINAL=build/rel12/final

``build/rel12`` holds links to release 1.2's ``6_final.odb`` and final GDS. Before the
change the flow was that of commit 25890ec, whose read-back gave the figures of "Views 6"
exactly, and ``views_load_fails`` did not exist. From an empty views folder the run
after the change took about 14 minutes at 4 threads.

Clock gates in SHIFT
--------------------

The kit's clock gates (``ICG*`` in the sequential libraries) have three arcs from ``CLK``
to ``GCLK``: a fall arc with the condition ``(ENA) + (!ENA * SE)``, a fall arc with
``(!ENA * !SE)`` and an unconditional arc that carries both edges. SHIFT holds
``scan_en`` at 1, which makes the first condition true. The open timer then keeps that
fall arc alone and drops the unconditional one, so no rising edge leaves a gate, and
13,152 registers and 16 SRAM clock pins (13,168 in all) were left without a clock edge
that they act on.
The router's timer times the same gates with both edges (15,538 registers on
``scan_clk`` at SS), so only the open-timer sessions were affected.

``flow/views_gate_liberty.py`` now writes a copy of a kit's sequential Liberty file with
the ``when`` line of that one arc removed in every clock gate, and fails unless it finds
exactly one such arc in each of the file's clock gates (10 in each of the 9 files). The
copies are written to build/flow/views/liberty/ and equal sign-off's own copies line for
line, blank lines aside. The read-back's SHIFT sessions and the SHIFT SDC step read the
copies in place of the kit's files. FULL and HALF keep the kit's libraries, and their
read-back gave the same figures with either.

A session now fails when the clock reaches a register without a rising edge.
``make views_load_fails`` reads SHIFT at SS with the kit's library and requires that
failure:

.. code-block:: text

   registers clocked without a rising edge: 13168
   FAIL shift ss: 13168 registers clocked without a rising edge
     g_lane[0].u_fifo.g_record[0].record_mem[0]$_DFF_P_/CLK
     ...
   shift_ss       9143.0       34.8

One corner a session
--------------------

The read-back loaded all three corners in one session and read the three modes as scenes
of it. It now runs one session for each mode and corner, as sign-off does. Three faults
came to light on the way, and each is fixed.

The views' SDCs named the slow corner's libraries. The router's SDC writer puts the
library of the first corner into every ``set_driving_cell`` and ``get_lib_cells``, so the
SDCs could be read only with the SS libraries loaded. In a session of TT or FF alone the
first ``set_driving_cell`` stopped the read, and the case analysis and derates after it
were lost. The SHIFT SDC also lost its ``set_disable_timing`` on the scan flops' ``D``
pins. The SDC step now writes library cells by name alone, and the files differ from the
earlier ones only in those names (1,207 lines in FULL and HALF, 1,219 in SHIFT).

This was the worst hold of -110 ps that "Paths 1" read at FF and did not trust. Read
alone at TT or FF, the earlier SHIFT SDC left ``scan_en`` free, which opens the timing of
the functional paths into ``D``, and the worst hold ran to a functional ``D`` pin:

.. code-block:: text

   sdc: Error: furling_lwc_shift.sdc, 6096 STA-0115
   shift_tt hold -108.6 u_reg_ring.commit_cfg[12]$_DFFE_PP_/QN -> u_link_ctrl.lp_enable$_SDFFE_PP0P_/D
   shift_ff hold  -93.1 u_reg_ring.commit_cfg[12]$_DFFE_PP_/QN -> u_link_ctrl.lp_enable$_SDFFE_PP0P_/D

HALF read at TT or FF alone lost its case analysis (the rate mux, ``scan_en`` and
``test_mode``) in the same way and showed -37.4 and -29.8 ps of hold. None of these is a miss of the layout. Sign-off reads the committed
SDCs, which name no library.

The modes as scenes lost the output loads. With the three modes defined as scenes of one
session, the 4 fF of ``set_load`` was not applied to the outputs (``scan_out[16]`` read
0.11 fF instead of 4.11 fF), which made SHIFT's worst path 38 ps shorter.
Each session now reads the mode's SDC alone and the corner's SPEF after it.

Loading the timing model moved the flat timing. The model's cell has the name of the
layout netlist's top, and once its Liberty was read into the session, ``sts_core_edge``
arrived 26 ps earlier in HALF at TT. That made HALF's read-back 25.2 ps and 17.3 ps
above sign-off at TT and FF in "Views 6". The model is now read after the timing.

The SDC step reads three corners in one session to pick each budget's register, the one
nearest the mean arrival at every corner. It was kept so. In the router's timer, every
clock's mean arrival at each corner in that session, the divided ``core_div2`` of HALF
included, equals that of a session of the corner alone to 0.01 ps. The register picked
lies at most 0.98 ps from a corner's mean (SHIFT at FF). The SPEF and Liberty steps
already ran one corner a session.

Worst slack against sign-off
----------------------------

Worst setup and hold in ps, from the read-back before and after the change, and from
"Sign-off 7":

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup before
     - Setup after
     - Setup, sign-off
     - Hold before
     - Hold after
     - Hold, sign-off
   * - FULL, SS
     - 4.1
     - 4.1
     - 2.9
     - 34.8
     - 34.8
     - 33.7
   * - FULL, TT
     - 119.2
     - 119.2
     - 120.2
     - 19.5
     - 19.5
     - 18.5
   * - FULL, FF
     - 160.2
     - 160.2
     - 161.6
     - 11.4
     - 11.4
     - 9.5
   * - HALF, SS
     - 29.6
     - 29.6
     - 43.7
     - 34.8
     - 34.8
     - 33.7
   * - HALF, TT
     - 227.8
     - 202.1
     - 202.6
     - 19.5
     - 19.5
     - 18.5
   * - HALF, FF
     - 263.8
     - 246.2
     - 246.5
     - 11.4
     - 11.4
     - 9.5
   * - SHIFT, SS
     - 9,143.0
     - 7,281.6
     - 7,298.8
     - 34.8
     - 24.0
     - 26.9
   * - SHIFT, TT
     - 9,389.3
     - 7,516.7
     - 7,526.6
     - 21.0
     - 20.1
     - 19.7
   * - SHIFT, FF
     - 9,526.8
     - 7,651.2
     - 7,656.8
     - 12.3
     - 11.8
     - 9.5

After the change the read-back differs from sign-off by -14.1 to +1.2 ps in setup and
+1.0 to +1.9 ps in hold in FULL and HALF, and by -17.2 to -5.6 ps in setup and -2.9 to
+2.3 ps in hold in SHIFT. SHIFT's worst setup is now sign-off's path
(``g_lane[13].u_fifo.write_gray[6]`` to ``scan_out[16]``). The remaining differences
come from the views' SPEF, which the router extracts with the platform's RC rules. The
same sessions with sign-off's SPEF of each corner in place of the views' gave sign-off's
figures within 1.6 ps in setup and 0.7 ps in hold in all nine modes and corners (SHIFT at
SS: +7,298.4 and +26.2 ps).

Views delivered
---------------

Against the run before the change, the GDS, LEF, netlist, the three SPEF files, the six
timing models and the model comparison's table of the first run after it are the same
files, byte for byte, and the final run gave the same LEF, netlist, models and table. The
three SDCs differ only in the library names above. The model comparison passed with the
same largest differences as in "Views 6".

Not done
--------

* SHIFT's setup at SS reads 17.2 ps under sign-off, 3.1 ps more than HALF's 14.1 ps at
  SS, and its hold at FF 2.3 ps over, 0.4 ps more than FULL's 1.9 ps. Both come from the
  views' extraction, which was not changed.
* The views of release 1.3 were not built or read. This record answers finding L11 of
  "Furling-LWC design review", section "Release 1.3 layout change review", on release
  1.2's views only.
* A top that reads the views still needs the copies of the clock gates' library, which
  are build outputs and not among the delivered views.
* Every read-back session still prints twelve warnings ``STA-0101 object 'NULL' not
  found`` while the SPEF is read, as the three-corner session did three times over. They
  were not traced. The annotation check finds no loaded driver without parasitics.
