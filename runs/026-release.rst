026 Release 1.3: one clean run from commit 2d1077c
==================================================

A fresh clone of commit 2d1077c, with its build folder empty, ran
``make signoff`` once, in 61 minutes: synthesis, the layout flow to GDS, the
whole sign-off command in both modes at all three corners with ``--record``,
and then the project's own checks. Against release 1.2 (run 023) it carries
the line limit of design review G3 (a group still incomplete one line period
after it opened is dropped), the stop run's new tails and timed drop check,
and the whole gates moved to within 250 um of their taps (run 025). The
sign-off's check lines are in ``026-signoff-report.txt`` and its figures in
``signoff.csv``. It ended:

.. code-block:: text

   SIGNOFF PASS godetia_cgp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   OWN CHECKS FAIL: clock-table

The flow repeated the layout of the working-tree trial of the same commit
exactly (same padding targets and ECO figures), as it should with the thread
count pinned.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - run 023
     - run 026
   * - setup, functional, ss / tt / ff
     - +0.93 / +3.62 / +4.59 ns
     - +0.49 / +3.59 / +4.54 ns
   * - hold, functional, ss / tt / ff
     - +0.41 / +0.21 / +0.10 ns
     - +0.43 / +0.22 / +0.11 ns
   * - setup at ss and hold at ff, shift
     - +5.67 ns, +0.10 ns
     - +7.25 ns, +0.11 ns
   * - port registers in shift mode, from the mean arrival at ss
     - 0.90 ns
     - 0.16 ns (at most 1.2)
   * - clock-pin slew at tt
     - 130.5 ps
     - 130.2 ps (at most 150)
   * - static IR drop, worst rail
     - 0.66% (10.6 mV)
     - 0.65% (10.5 mV)
   * - logic cells, routed utilization
     - 50,933, 49.2%
     - 51,018, 49.2%
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - mutants, all and control
     - 86.7%, 90%
     - 86.7%, 90% (the six survivors of ``tb/README.rst``)
   * - coverage, lines and branches
     - 99.4%, 98.8%
     - 99.4%, 98.8%

.. list-table:: Own checks
   :header-rows: 1

   * - check
     - run 023
     - run 026
     - result
   * - clk_core insertion
     - 4.537 ns
     - 4.693 ns (at most 3.6)
     - missed
   * - clk_core skew with OCV
     - 0.571 ns
     - 0.549 ns (at most 0.6), nominal spread 0.250 ns
     - met
   * - clk_cam insertion
     - 3.286 ns
     - 3.279 ns (at most 3.0)
     - missed
   * - clk_cam skew with OCV
     - 0.469 ns
     - 0.469 ns (at most 0.5)
     - met
   * - regional enables, propagated clocks
     - setup at least 7.31 ns at ss, hold at least 0.85 ns at ff
     - setup at least 7.27 ns at ss, hold at least 0.98 ns at ff
     - met
   * - idle to full standard-cell power at ss
     - 3.90 / 30.00 mW = 13.0%
     - 3.59 / 28.60 mW = 12.6% (at most 15%)
     - met
   * - four-state, RTL and netlist
     - no unknown output
     - no unknown rec_valid, reg_ack or scan_out in 177,835 cycles
     - met
   * - scan shift, eight chains
     - every chain shifts
     - every chain shifts its pattern, 14,682 flops on chains
     - met
   * - write-side gates in the stop run
     - 38 closes and 37 wakes
     - every gate closes 46 times and wakes 45 times, last edge 1 to 7 cycles after the last pixel
     - met
   * - utilization
     - 47.6%, 48.0%, 49.2%
     - 47.6% at the floorplan, 48.1% placed, 49.2% routed
     - met

``clk_core`` insertion is 0.16 ns later than in run 023. The latest sink,
in channel 0, takes 0.505 ns to the select, 1.972 ns of trunk (1.902 in
run 023), 0.389 ns of regional gate, 0.431 ns of padding, 1.039 ns of
distribution and 0.357 ns of leaf. The new netlist placed differently, and
with the whole gates at the centre tap every region was padded up to a
later target: the ECO's leaf target was 4.277 ns nominal against 4.134 in
run 023, and the region padding at global routing 4.751 against 4.531.
Run 025, on the same netlist without the move, had 4.634 ns of insertion
and 0.644 ns of skew, so the move cost 0.06 ns of insertion for the skew
target. The latest ``clk_cam`` sink, a storage row of channel 3, takes
0.60 ns to the select, 1.18 ns of trunk, 0.48 ns of write-side gate,
0.25 ns of padding, 0.38 ns of drive and 0.39 ns of row gate.

The stop case now ends 98 us later, so the idle window of the power ratio
moved to 1,417.0 to 1,515.3 us. Padding took 1,383 cells (1,831 in run 023).

``make handoff`` on the same database wrote the hand-off views and passed its
read-back checks. Its arrivals at ss: ``clk_core`` mean 4.285 ns (port
registers 4.295), ``clk_cam`` 2.977 ns (2.982), ``scan_clk`` in shift 5.521 ns
(5.520).

Not run: the release bars of the sign-off command (``--release``), which fail
on any open item, and this run has two.

CI (``.ci/run``, which calls ``make ci``) passed on a fresh clone of commit
eb63607 with an empty HOME, in 9.0 minutes: lock, design, bench, coverage
and mutants, synthesis, the flow through placement, equivalence, the early
sign-off, and the floorplan and scan check.
