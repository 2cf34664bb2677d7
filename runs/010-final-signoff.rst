010 Whole sign-off on the final layout
======================================

The layout of run 009 (commit 6122749) went through one whole sign-off run in
both modes at the three corners, and then through the project's own checks
(``make own``). Every check of the sign-off command passed. The first pass
reported FAIL only because the pending list still held rows for items of run
004 that now pass (``nothing fails under the pending row``). Those rows were
removed and the run was repeated with ``--record``, which wrote
``runs/signoff.csv`` and ended ``SIGNOFF PASS godetia_cgp: 29 passed``. Its
check lines are in ``runs/010-signoff-report.txt``. The block is still not
signed off, because two of the project's own checks below miss their
targets.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - value
   * - setup, functional, ss / tt / ff
     - +0.978 / +3.447 / +4.438 ns
   * - hold, functional, ss / ff
     - +0.386 / +0.103 ns
   * - hold, shift, ss / ff
     - +0.326 / +0.099 ns
   * - clock-pin slew at tt
     - 133.9 ps (at most 150)
   * - port skew
     - 0.149 ns
   * - static IR drop, worst rail
     - 0.65% (10.5 mV)
   * - power of the workload at ss
     - 73.1 mW, macros estimated
   * - router violations, DRC markers, LVS
     - 0, 0, clean
   * - utilization, routed
     - 48.9%, 60,223 placed cells, 0.727 mm2 of cells
   * - mutants, all and control
     - 86.7%, 90%
   * - coverage, lines and branches
     - 98.7%, 97.6%

.. list-table:: Own checks
   :header-rows: 1

   * - check
     - figure
     - result
   * - clk_core insertion, every region
     - 5.49 to 5.53 ns (at most 3.6)
     - missed
   * - clk_core skew with OCV
     - 0.579 ns (at most 0.6), nominal spread 0.273
     - met
   * - clk_cam insertion and skew
     - 3.28 ns (at most 3.0), 0.422 ns (at most 0.5)
     - insertion missed
   * - regional enables, propagated clocks
     - setup at least 7.16 ns at ss, hold at least 0.98 ns at ff
     - met
   * - idle to full standard-cell power at ss
     - 5.38 / 27.80 mW = 19.4% (at most 15%)
     - missed
   * - four-state, RTL and netlist
     - no unknown rec_valid, reg_ack or scan_out in 155,952 cycles
     - met
   * - scan shift, eight chains
     - every chain shifts its pattern
     - met
   * - utilization
     - 45.0% at the floorplan
     - met

The insertion delay is the one target that the clock trials of runs 005 to
009 did not reach. The trunk measures 0.50 ns/mm after extraction against
the plan's 0.22 ns/mm, and each region adds about 2.2 ns below its gate
against the plan's 1.65 ns, before padding brings every region to the
latest. The idle ratio is missed by the same trunk: it runs with the
cameras stopped and, with its padding cells, draws 3.3 mW of the 5.4 mW
idle figure.

The four-state check passes now that every scan chain ends on a flop that
reset clears; on run 004's layout ``scan_out`` was unknown on five chains.

Not run: a layout with a shorter trunk (a centre pin or a second clock entry
would change the plan's pin rule), and the SRAMs at their own corners, which
the kit does not provide.
