004 First whole sign-off on a routed layout
===========================================

The first routed layout (12 edges, 58,296 placed cells, our own trunk and
regional trees) went through one whole sign-off run in both modes at the three
corners. It is the baseline that the next runs are judged against.

.. list-table:: Passed
   :header-rows: 1

   * - check
     - figure
   * - setup, functional mode
     - +0.892 ns at ss, +3.949 at tt, +4.517 at ff
   * - hold, functional mode
     - +0.398 ns at ss, +0.093 at ff
   * - router DRC, antennas, KLayout DRC, LVS
     - 0 markers, 0 violations, clean, clean
   * - placement, macros, grid, sdc, constrained, exceptions
     - utilization 48.5%, die 5748.40 x 1149.68 um
   * - bench, coverage, mutants
     - lines 98.7%, branches 97.6%, mutants 26 of 30 and 18 of 20

.. list-table:: Failed or could not run
   :header-rows: 1

   * - check
     - report line
     - cause
   * - gatesim, equiv, rtl, structure, crossings, power, ir
     - ``Cannot add cell \clk_region_chan0 because a signal with the same name
       was already created``
     - the clock scripts gave new cells the names of their nets, which a
       Verilog netlist does not allow, so every check that reads the final
       netlist stopped
   * - parasitics
     - 135 of 59,758 loaded nets have no or partial parasitics:
       ``clk_region_chan2``, ``clk_trunk_cam_east_2_1`` and more
     - the trunk and tap nets are not fully extracted
   * - slack, shift mode
     - -0.589 ns at ss, ``scan_in[4]`` to ``u_output.g_row[9].row_q[24]/SCD``,
       3 to 11 endpoints
     - the flow's SDC holds ``scan_en`` at 0, so the shift paths from the
       scan inputs got no hold repair
   * - clocks
     - 179.9 ps (at most 150) at tt, 2,186 of 14,678 clock pins over
     - leaf gates driving whole register banks directly
   * - electrical
     - 8 ports meet logic with no buffer (``cam3_valid``,
       ``reg_wdata[0]``, ``scan_in[1]`` to ``scan_in[3]`` and more)
     - input buffering skipped those ports
   * - record
     - runs/signoff.csv has no row
     - no recorded run yet

Our own clock table on the same layout gave clk_core insertion up to
4.36 ns and skew up to 1.00 ns with OCV, against 3.6 and 0.6 ns, and the
idle-to-full standard-cell power ratio 18.6% against 15%.

Not run: power and IR drop, because they read the final netlist.
