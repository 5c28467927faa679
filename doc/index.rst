Furling-LWC documentation
=========================

Furling-LWC is the receive lane de-striping and link-width controller of a
PCIe 6.0 x16 root port, built in ASAP7 as the single level ``furling_lwc``.

.. list-table::
   :header-rows: 1

   * - Document
     - Content
   * - `Furling-LWC specification <specification.html>`_
     - units, read pipeline, lockstep read, width changes, clocks, floorplan,
       scan and power grid, with the derived sizes and budgets
   * - `Furling-LWC interface <interface.html>`_
     - ports, formats, registers, resets and sequences, as seen from outside
   * - `Furling-LWC integration <integration.html>`_
     - pin order, bus budgets, sampling in HALF, reset and change sequences,
       hand-off views
   * - `Verification <verification.html>`_
     - testbench, its runs and what they check
   * - `Models <models.html>`_
     - the model-checked width change and read pipeline
   * - `Furling-LWC design review <design_review.html>`_
     - review findings with their fixes and the runs that cover them

The layout runs are recorded in runs/ at the top of the repository, as a
table of every run and a record of each run that decided something.
