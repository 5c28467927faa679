Engineering change orders
=========================

Each change here is made on the routed database of the release before it, and
its RTL change stands here as a patch. Release 1.2 added cells in a functional
ECO, and release 1.4 is metal-only, on spare cells. Both patches are now
folded into the sources, and make takes them back out of copies to rebuild the
older releases.

Release 1.2 changed release 1.1's RTL, and ``rtl/`` holds the patched RTL,
which synthesis, the bench and sign-off read. The make flow takes every
``eco/*.patch`` back out of a copy of ``rtl/`` to rebuild release 1.1's layout,
and the functional ECO stage carries the change onto that release's routed
database.

Release 1.4 changes release 1.3. From release 1.5 on, ``rtl/``, ``tb/`` and
``model/`` hold release 1.4's RTL, bench and model (the bench and model as
locked in the specification), and release 1.5 lays out that RTL afresh. The
patches in ``eco/release_1_4/`` stay as the record of the change. To rebuild
release 1.3's layout, make takes each of them back out (``patch -R -p1``) of a
copy of the folder it names in ``build/release_1_3/``, and release 1.3 is
synthesized and laid out from the copies (``make release_1_3``). Release 1.1's
RTL comes from a copy of release 1.3's with ``eco/*.patch`` taken out as well.
The metal-only stage of release 1.4 carries the change onto release 1.3's
final database from spare cells (``make release_1_4``). The patches in
``eco/release_1_4/`` are outside ``eco/*.patch``, so the rebuild of release 1.1
takes them out only once, through release 1.3's copy.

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
tick (TICK_LEN) and is laid out afresh in release 1.5's outline, so it is not an
ECO. Its change stands in ``eco/release_1_6/`` as patches all the same, because
``rtl/``, ``tb/`` and ``model/`` now hold release 1.6's sources: make takes the
patches back out of copies in ``build/release_1_5/`` to synthesize and lay out
release 1.5 (``make release_1_5``), and release 1.3's copies are made from
release 1.5's with ``eco/release_1_4/`` taken out in turn.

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

Release 1.4's sign-off configuration (``signoff/furling_lwc_eco.toml``) reads
the project's ``design.json``, which from release 1.6 names release 1.6's
sources, so it no longer judges release 1.4 as it stands. It is kept as the
record of release 1.4's sign-off ("Sign-off 9").
