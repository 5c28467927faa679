Engineering change orders
=========================

Each change here is made on the routed database of the release before it, and
its RTL change stands here as a patch. Release 1.2 added cells in a functional
ECO, and release 1.4 is metal-only, on spare cells. The two keep their patches
in opposite directions.

Release 1.2 changed release 1.1's RTL, and ``rtl/`` holds the patched RTL,
which synthesis, the bench and sign-off read. The make flow takes every
``eco/*.patch`` back out of a copy of ``rtl/`` to rebuild release 1.1's layout,
and the functional ECO stage carries the change onto that release's routed
database.

Release 1.4 changes release 1.3, and ``rtl/``, ``tb/`` and ``model/`` keep
release 1.3's RTL, bench and model, so that the make flow still rebuilds
release 1.3's layout. Its patches stand in ``eco/release_1_4/``. Make applies
each of them forward (``patch -p1`` from the repository root) to a copy of the
folder it names, and the synthesis of release 1.4, its bench and its sign-off
read the copies. The metal-only stage carries the change onto release 1.3's
final database from spare cells. These patches are outside ``eco/*.patch``, so
the rebuild of release 1.1 leaves them alone.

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

``release_1_4/design.json`` is the design file of release 1.4's sign-off
configuration, which names the patched copies.
