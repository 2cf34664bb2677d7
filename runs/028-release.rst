028 Release 1.4: one clean run from commit 3b99782
==================================================

A fresh clone of commit 3b99782, with its build folder empty, ran
``make signoff`` once, in 60 minutes: synthesis, the layout flow to GDS, the
whole sign-off command in both modes at all three corners with ``--record``,
and then the project's own checks. Against release 1.3 (run 026) only the
clock network changed, as trial T5 of run 027: two-stage camera arms with
the second inverter beyond the inner tap, 0.6 um of met3 spacing on the
trunk nets, and region pads taken out and redone at global routing without
passing the target. The sign-off's check lines are in
``028-signoff-report.txt`` and its figures in ``signoff.csv``. It ended:

.. code-block:: text

   SIGNOFF PASS godetia_cgp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   OWN CHECKS FAIL: clock-table

The flow repeated trial T5 exactly (same padding targets and ECO figures,
same own clock table), as it should with the thread count pinned. The clock
table fails on the ``clk_core`` insertion alone.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - run 026
     - run 028
   * - setup, functional, ss / tt / ff
     - +0.49 / +3.59 / +4.54 ns
     - +0.53 / +3.65 / +4.63 ns
   * - hold, functional, ss / tt / ff
     - +0.43 / +0.22 / +0.11 ns
     - +0.42 / +0.21 / +0.11 ns
   * - setup at ss and hold at ff, shift
     - +7.25 ns, +0.11 ns
     - +6.94 ns, +0.11 ns
   * - port registers in shift mode, from the mean arrival at ss
     - 0.16 ns
     - 0.18 ns (at most 1.2)
   * - clock-pin slew at tt
     - 130.2 ps
     - 131.4 ps (at most 150)
   * - static IR drop, worst rail
     - 0.65% (10.5 mV)
     - 0.65% (10.4 mV)
   * - logic cells, cell area
     - 51,018, 0.744 mm2
     - 51,018, 0.744 mm2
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
     - run 026
     - run 028
     - result
   * - clk_core insertion
     - 4.693 ns
     - 4.419 ns (at most 3.6)
     - missed
   * - clk_core skew with OCV
     - 0.549 ns
     - 0.520 ns (at most 0.6), nominal spread 0.244 ns
     - met
   * - clk_cam insertion
     - 3.279 ns
     - 2.981 ns (at most 3.0)
     - met
   * - clk_cam skew with OCV
     - 0.469 ns
     - 0.406 ns (at most 0.5)
     - met
   * - regional enables, propagated clocks
     - setup at least 7.27 ns at ss, hold at least 0.98 ns at ff
     - setup at least 7.42 ns at ss, hold at least 0.92 ns at ff
     - met
   * - idle to full standard-cell power at ss
     - 3.59 / 28.60 mW = 12.6%
     - 3.51 / 28.20 mW = 12.5% (at most 15%)
     - met
   * - four-state, RTL and netlist
     - no unknown output
     - no unknown rec_valid, reg_ack or scan_out in 177,835 cycles
     - met
   * - scan shift, eight chains
     - every chain shifts
     - every chain shifts its pattern
     - met
   * - write-side gates in the stop run
     - 46 closes and 45 wakes
     - every gate closes 46 times and wakes 45 times, last edge 1 to 7 cycles after the last pixel
     - met
   * - utilization
     - 47.6%, 48.1%, 49.2%
     - 47.6% at the floorplan, 48.1% placed, 49.1% routed
     - met

Latest sinks, before and after
------------------------------

Segments of the latest sink's path from the own clock table (sign-off
extraction, ss, 5% OCV, late arrival gained, ns):

.. list-table::
   :header-rows: 1

   * - clock, run
     - selection
     - trunk
     - tap cell
     - regional gate
     - padding
     - distribution
     - leaf
     - insertion
   * - ``clk_core``, run 026 (channel 0)
     - 0.505
     - 1.972
     - 0
     - 0.389
     - 0.431
     - 1.039
     - 0.357
     - 4.693
   * - ``clk_core``, run 028 (channel 2)
     - 0.504
     - 1.625
     - 0.165
     - 0.300
     - 0.275
     - 1.068
     - 0.482
     - 4.419
   * - ``clk_core``, run 028, channel 0
     - 0.504
     - 1.837
     - 0
     - 0.385
     - 0.382
     - 1.077
     - 0.222
     - 4.408
   * - ``clk_core``, run 028, channel 3
     - 0.504
     - 1.900
     - 0
     - 0.383
     - 0.263
     - 1.102
     - 0.257
     - 4.410
   * - ``clk_cam``, run 026 (channel 3)
     - 0.598
     - 1.184
     - 0
     - 0.481
     - 0.253
     - 0.378
     - 0.385
     - 3.279
   * - ``clk_cam``, run 028 (channel 0)
     - 0.598
     - 0.928
     - 0
     - 0.523
     - 0.234
     - 0.370
     - 0.327
     - 2.981

The camera arms took 0.26 ns off ``clk_cam``; its gate gained 0.04 ns from
the slower edge at the end of the longer last stage. On ``clk_core`` the far
channels lost 0.04 to 0.14 ns of trunk to the met3 spacing and 0.05 to
0.21 ns of padding; every region now lies within 4.378 to 4.419 ns, and the
trunk to the far taps (1.84 to 1.90 ns for 4.9 mm) and the three
distribution levels below each gate (1.07 to 1.10 ns) set the figure.

Padding took 1,438 cells (1,383 in run 026).

``make handoff`` on the same database wrote the hand-off views and passed its
read-back checks, each corner's timing view in a session of its own. Its
arrivals at ss: ``clk_core`` mean 4.024 ns (port registers 4.042),
``clk_cam`` 2.695 ns (2.722), ``scan_clk`` in shift 5.268 ns (5.276), each
0.25 to 0.28 ns earlier than in run 026.

Not run: the release bars of the sign-off command (``--release``), which fail
on any open item, and this run has one.

``signoff lock`` passes against the locked testbench, cases and limits: no
locked file is missing or changed, and the one pending row is on the locked
list. CI (``.ci/run``, which calls ``make ci``) passed on a fresh clone of
commit 6728826 with an empty HOME, in 8.9 minutes: lock, design, bench,
coverage and mutants, synthesis, the flow through placement, equivalence,
the early sign-off, and the floorplan and scan check.
