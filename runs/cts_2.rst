CTS 2
=====

The routed tree of release 1.0 held two copies of the core test mux
(``u_clock_reset.u_core_test_mux.u_mux`` and
``clone_1_u_clock_reset_u_core_test_mux_u_mux``) and 21 of the ring test mux.
They first appear in the clock tree stage's database. The tree builder made
them while it built the trees (its log: "Made 21 copies of gates in the clock
network"), and each copy drove a part of its tree from the same inputs. The
worst FULL setup path at SS of "Sign-off 4", from
``u_deskew_ctrl.cur_width[1]`` to ``u_lane_xbar.g_slot[12].slot_select[9]``,
launched through one copy of the core mux and captured through the other, so
its common clock path ended at the rate mux's merge gate.

The copies served no purpose that the layout needs. The tree builder now makes
no copies of gates in the clock network (its option is set with the router's
make include in ``tools/``), and each test mux stays one cell. The
specification's clock section says so.

Tree stage
----------

Both runs start from the same placement. Figures are from the tree stage's log
and its timing after repair, in the flow's own estimate.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Release 1.0 (4828fa5)
     - Muxes whole (a979227)
   * - Copies of clock gates
     - 21 (core mux 2, ring mux 21 cells)
     - 0
   * - Core tree: latency, skew, leaf buffers
     - 247.0 to 282.4 ps, 35.5 ps, 598
     - 243.4 to 276.3 ps, 32.9 ps, 598
   * - ``pclk`` tree: latency, skew, leaf buffers
     - 218.5 to 250.5 ps, 32.1 ps, 310
     - 251.7 to 277.6 ps, 25.9 ps, 375
   * - Ring tree: latency, skew, leaf buffers
     - 155.7 to 157.5 ps, 1.8 ps, 25
     - 163.5 to 165.1 ps, 1.5 ps, 24
   * - Core registers after repair: mean, spread
     - 303.6 ps, 17.9 ps
     - 297.5 ps, 12.8 ps
   * - Hold buffers after the tree
     - 2,590
     - 2,261
   * - Setup after repair, SS, core / ``pclk``
     - +21.6 / +98.9 ps
     - +23.7 / +77.6 ps

The ``pclk`` tree came out about 32 ps later, with 65 more leaf buffers. It is
not behind a test mux copy, and the cause was not traced; it stays within the
380 ps insertion limit.

The path named above, timed in the open timer on each final database at SS in
FULL:

.. code-block:: text

   release 1.0   launch  u_clock_reset.u_core_test_mux.u_mux        capture  clone_1_u_clock_reset_u_core_test_mux_u_mux
                 clock reconvergence pessimism 12.2 ps              slack 13.0 ps
   muxes whole   launch and capture through u_clock_reset.u_core_test_mux.u_mux
                 clock reconvergence pessimism 18.3 ps              slack 86.3 ps

Its logic was sized anew by the later repairs too, so not all of the 73 ps
comes from the common clock path.

Two sign-off misses
-------------------

The first whole sign-off of the new layout (at 0a0a5b8) failed only
``electrical``: the ``test_mode`` select pin of the ``pclk`` test mux read
0.329 ns of slew at SS against 0.32 ns. One ``BUFx4`` port buffer on the west
edge drives ``test_mode`` to all three test muxes, about 155 um to the ``pclk``
mux, where the flow's own estimate read 0.234 ns. After the tree that buffer
is now a ``BUFx12f``.

That change moved the placement a little, and the routed ECO then ended with
hold at -6.7 ps at FF in HALF on ``u_clock_reset.u_rate_mux.select0_stage1``.
Its launch register is clocked straight from the divider and the capture at
the end of the core tree. The hold repair had passed the end at the 12 ps
margin, and the routed timing read it at -6.7 ps on the same session's
extraction. The ECO now repairs slew before hold, and after routing it gives
any end under the margin delay cells at its pin and routes the changed nets
again (one cell here). A quick sign-off (slack and electrical) of that layout
passed.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Sign-off
     - "Sign-off 4" (release 1.0)
     - "Sign-off 5" (release 1.0.1)
   * - Setup, FULL / HALF, SS
     - +14.1 / +74.9 ps
     - +31.0 / +59.7 ps
   * - Hold at FF, FULL / HALF / SHIFT
     - +9.9 / +8.6 / +8.8 ps
     - +10.2 / +10.2 / +10.2 ps
   * - Core insertion, FULL / HALF, SS; ``pclk``
     - 313.1 / 393.2 ps; 270.3 ps
     - 297.8 / 376.6 ps; 299.4 ps
   * - Skew, core / ``pclk``
     - 42.8 / 47.4 ps
     - 39.3 / 39.8 ps
   * - Hold buffers in the routed design
     - 3,055
     - 2,617

Insertion and skew are from the project's clock report on each layout. The
worst FULL setup path at SS of "Sign-off 5" no longer passes two copies of a
mux.
