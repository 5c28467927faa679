Engineering change orders
=========================

Each patch here changes the RTL of the release before it. ``rtl/`` holds the
patched RTL, which synthesis, the bench and sign-off read. The make flow takes
the patches back out of a copy of ``rtl/`` to rebuild the base release's
layout, and the functional ECO stage carries the change onto that release's
routed database.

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
