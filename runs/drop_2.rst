Drop 2
======

``make drop_view_power DROP_WORK=build/drop11`` ran the analysis of "Drop 1" again on
the layout of release 1.1 (the working tree's ``make flow`` at 2f5c73d, whose final DEF
"Sign-off 6" signed off). The workload ran on the final netlist and gave activity to
all 312,941 pins. The SRAM clocks are gated there, so each macro draws less from its
view than on release 1.0.1. The grid is the same.

.. code-block:: text

   drop view VDD: 16.01 mV (2.287%) at (160.618, 59.280), over g_lane\[11\].u_fifo.u_sram.u_macro
   drop view VSS: 15.48 mV (2.211%) at (160.618, 59.280), over g_lane\[11\].u_fifo.u_sram.u_macro
   drop calibration VDD: 8.98 mV (1.283%) at (111.672, 47.790), 1.8 um from g_lane\[7\].u_fifo.u_sram.u_macro
   drop calibration VSS: 9.06 mV (1.295%) at (111.294, 47.520), 1.4 um from g_lane\[7\].u_fifo.u_sram.u_macro

.. list-table::
   :header-rows: 1

   * - Case
     - 1.0.1 candidate ("Drop 1")
     - Release 1.1
   * - Each SRAM at its view's workload power plus 1.5 mW
     - 2.59% VDD, 2.50% VSS
     - 2.29% VDD, 2.21% VSS
   * - Each SRAM at 1.5 mW (calibration)
     - 1.43%
     - 1.28%
   * - Sign-off's drop, 1.5 mW per SRAM
     - 1.49% ("Sign-off 4")
     - 1.33% ("Sign-off 6")

The drop at the view's power is still over 2% on both rails. The M7 strap pitch
that "Drop 1" proposes was not tried on this layout.
