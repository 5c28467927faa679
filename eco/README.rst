Engineering change orders
=========================

Each change here was made on the routed database of the release before it,
and its RTL change stands here as a patch. Release 1.2 added cells in a
functional ECO, and release 1.4 is metal-only, on spare cells. Releases 1.6
and 1.7 were laid out afresh, and their changes stand here as patches all the
same. Release 1.8 repairs the RTL and constraints and is laid out afresh, so
none of these patches, the ECO stages (``flow/eco_functional.mk``,
``flow/release_1_4.mk``) or the sign-off configurations of releases 1.4 and
1.6 (``signoff/furling_lwc_eco.toml``, ``signoff/furling_lwc_1_6.toml``) is
part of the build or of CI any more. They run at commit d30c8c9, where
``make signoff`` takes each patch back out of a copy of the sources and
rebuilds releases 1.1 to 1.6 byte for byte beside release 1.7.

At that commit, ``rtl/`` holds release 1.2's change, and make takes every
``eco/*.patch`` back out of a copy of ``rtl/`` to rebuild release 1.1's
layout, on which the functional ECO stage carries the change. Release 1.3's
sources come from a copy with ``eco/release_1_4/`` taken out (``patch -R
-p1``), and the metal-only stage of release 1.4 carries the change onto
release 1.3's final database from spare cells.

.. list-table::
   :header-rows: 1

   * - Patch
     - Release
     - Base
     - Request
   * - ``marker_err.patch``
     - 1.2
     - 1.1
     - A marker record that a lane drops because its queue is full is
       reported per lane in a new snapshot register, 0x17 MARKER_ERR, so that
       software can tell it from a deskew overflow. Nothing else that a user
       can see changes. The rules are in "Furling-LWC interface", section
       "Marker drops".
   * - ``release_1_4/rtl.patch``
     - 1.4
     - 1.3
     - A commit with a non-zero RETRAIN mask takes the link down in every
       state: ``sts_link_up`` is low from the third core cycle after the
       commit is taken, also when no masked lane is awake or when the commit
       meets a rate or map change. The rules are in "Furling-LWC interface",
       section "Retraining", and the gates in "Furling-LWC specification",
       section "Release 1.4 change".
   * - ``release_1_4/model.patch``
     - 1.4
     - 1.3
     - The model of that rule, which the bench's retrain tests use: the cycle
       by which ``sts_link_up`` is low, the words that may still leave after
       it falls, and the words that a retrain commit loses.
   * - ``release_1_4/tb.patch``
     - 1.4
     - 1.3
     - The tests of the fix: retrain commits in traffic at FULL and HALF in
       each case of the rule, checked with the model's retrain check.

Release 1.6 changes release 1.5's RTL, bench and model for the programmable
tick (TICK_LEN), and release 1.7 changes release 1.6's constraints and design
description for the 1.6 GHz grade (``eco/release_1_7/``).

.. list-table::
   :header-rows: 1

   * - Patch
     - Release
     - Base
     - Request
   * - ``release_1_6/rtl.patch``
     - 1.6
     - 1.5
     - The ring register TICK_LEN (0x0E) sets the length of the 10 ns tick in
       ``core_pll`` cycles, with 8 fraction bits, so that the timers keep their
       time at any ``core_pll`` frequency. The rules are in "Furling-LWC
       interface", section "Tick".
   * - ``release_1_6/tb.patch``, ``release_1_6/model.patch``
     - 1.6
     - 1.5
     - The bench programs TICK_LEN for its period and judges the tick and the
       timers from the programmed length, with runs at 1.55 and 1.6 GHz, and
       the model follows the register ("Tick 1").

Release 1.4's sign-off configuration reads release 1.5's copy of the design
description at commit d30c8c9, and release 1.6's reads its own copy.
