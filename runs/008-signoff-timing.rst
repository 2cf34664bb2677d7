008 Partial sign-off of the balanced layout
===========================================

We ran sign-off's layout and timing checks on the layout of run 007
(build/flow/base, 03:00) and, after the fixes below, on build/flow/c3. The
layout checks passed on the first: placement, macros, grid, antenna and
routing (no marker of the router's checker, no open or short).

.. list-table:: Timing checks
   :header-rows: 1

   * - check
     - run 007 layout
     - cause
     - build/flow/c3
   * - parasitics
     - 26 clock nets with no or partial parasitics (``clk_region_chan1``,
       ``clk_trunk_cam_east_2_1`` and more)
     - each of these nets had the name of a cell
     - passed
   * - clocks, slew at tt
     - 302.48 ps at ``u_output.g_row[13].row_q[19]``, 5722 of 14678 pins
       over 150 ps
     - leaves built for 0.25 ns at ss by the estimate, 0.51 ns extracted;
       leaf drivers resized down by the ECO
     - 168.04 ps, 481 pins over
   * - electrical, slew
     - 52 pins over 1.5 ns, clock gates' SCE at 1.77 ns
     - every copy of a leaf gate loaded ``scan_en``
     - 420 pins over, ``scan_en_buffer_leaf7_0/A`` at 3.25 ns
   * - electrical, port buffers
     - ``scan_in[1]`` to ``scan_in[5]`` drive flops directly
     - no port buffer on these inputs
     - ``reg_wdata[12]``, ``reg_wdata[14]``
   * - slack, hold in shift
     - -0.479 ns at ss, ``scan_in[4]`` to ``u_output.g_row[9].row_q[24]/SCD``
     - the flow's SDC held ``scan_en`` at 0, so shift paths got no repair
     - passed; setup +0.248 ns, hold +0.107 ns

Fixes for c3: trunk, tap and pad cells take names that no net has; the tree
is built for 0.15 ns at ss with 24 sinks in 100 um; leaf gates are copied for
every 16 flops and a driver may not be resized below 0.25 ns of slew; the
copies of one gate share a buf_4 on the scan enable; each ``scan_in`` gets a
buf_2; the ECO makes a second round under the shift SDC (123 cells, 204
nets). Setup at ss fell from +0.895 to +0.051 ns by our extraction, on
``rec_ready`` into ``u_output.rec_data_q``, whose capture clock is 0.6 ns
earlier than the port's reference.

Still failing on c3, and the next changes:

- The scan enable tree of chain 7 runs 5.4 mm from one buf_8, which no repair
  saw because the functional SDC holds ``scan_en`` constant. The slew of the
  tree is now repaired after placement, and in the ECO, with that case
  analysis lifted. We also tried ``constraints/flow.sdc``, which leaves
  ``scan_en`` free: the timer then carried only ``scan_clk`` through the FIFO
  rows' leaf gates, and the padding stopped on trees without ``clk_cam``.
- Two register-port inputs drive logic directly: the placer's port buffering
  never put a cell there. ``port_buffers.tcl`` now gives every input that
  does not drive exactly one buffer a buf_2 at its pin.
- 481 clock pins are still between 150 and 168 ps at tt: the tree is now
  built for 0.13 ns and resized leaf drivers are held to 0.2 ns at ss.

Not run: drc, lvs, power, ir and every check that reads the final netlist;
they ran in the whole sign-off of run 010.
