002 Region assignment of unnamed cells
======================================

The first placed run on the real netlist (16 edges) missed clk_core by
11.4 ns. The worst path ran from ``u_chan3.u_input.start_seen`` to
``u_phase.joined_q`` through 48 buffers.

The region script gave every cell without a unit name the unit of the
nearest register. That split ``u_phase`` across the strip: part of its input
logic was pulled into channel 3's column, 2.4 mm from the rest.

The script now gives each such cell the unit of the registers it feeds, and
leaves a cell that feeds two units free. The same netlist then placed with
-0.002 ns of worst slack, and with the later constraints +0.29 ns.

.. list-table::
   :header-rows: 1

   * - run
     - clk_core WNS at ss
     - worst path
   * - nearest register
     - -11.4 ns
     - channel 3 start detector to the phase controller
   * - registers fed
     - -0.002 ns
     - matcher point output

A centre column of 40% of the core in place of 28% was also tried on an
earlier netlist. Routes were 14% longer and no slack was gained, so the
centre stays at 28%.
