019 Release 1.1: one clean run from commit 9a59e88
==================================================

A fresh clone of commit 9a59e88, with its build folder empty, ran
``make signoff`` once, in 61 minutes: synthesis, the layout flow to GDS, the
whole sign-off command in both modes at all three corners with ``--record``,
and then the project's own checks. Synthesis and placement came out
identical to run 017's (same checksums of the netlist and of
``3_place.odb``); the clock stage and everything after it follow the
distribution of run 018. The sign-off's check lines are in
``019-signoff-report.txt`` and its figures in ``signoff.csv``. It ended:

.. code-block:: text

   SIGNOFF PASS godetia_cgp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - run 017
     - run 019
   * - setup, functional, ss / tt / ff
     - +0.60 / +3.40 / +4.47 ns
     - +0.55 / +3.32 / +4.42 ns
   * - hold, functional, ss / tt / ff
     - +0.42 / +0.20 / +0.10 ns
     - +0.37 / +0.18 / +0.11 ns
   * - setup at ss and hold at ff, shift
     - +6.31 ns, +0.10 ns
     - +6.80 ns, +0.11 ns
   * - clock-pin slew at tt
     - 131.9 ps
     - 132.8 ps (at most 150)
   * - static IR drop, worst rail
     - 0.67% (10.8 mV)
     - 0.67% (10.8 mV)
   * - logic cells, routed utilization
     - 51,178, 49.1%
     - 51,178, 49.1%
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - mutants, all and control
     - 86.7%, 90%
     - 86.7%, 90%
   * - coverage, lines and branches
     - 99.4%, 98.8%
     - 99.4%, 98.8%

.. list-table:: Own checks
   :header-rows: 1

   * - check
     - run 017
     - run 019
     - result
   * - clk_core insertion
     - 5.115 ns
     - 4.584 ns (at most 3.6)
     - missed
   * - clk_core skew with OCV
     - 0.712 ns
     - 0.544 ns (at most 0.6), nominal spread 0.252 ns
     - met
   * - clk_cam insertion and skew
     - 2.926, 0.407 ns
     - 2.925 ns (at most 3.0), 0.403 ns (at most 0.5)
     - met
   * - regional enables, propagated clocks
     - setup at least 7.19 ns at ss, hold at least 1.00 ns at ff
     - setup at least 7.55 ns at ss, hold at least 0.88 ns at ff
     - met
   * - idle to full standard-cell power at ss
     - 5.99 / 31.20 mW = 19.2%
     - 6.07 / 31.30 mW = 19.4% (at most 15%)
     - missed
   * - four-state, RTL and netlist
     - no unknown output
     - no unknown rec_valid, reg_ack or scan_out in 177,835 cycles
     - met
   * - scan shift, eight chains
     - every chain shifts
     - every chain shifts its pattern, 14,678 flops on chains
     - met
   * - utilization
     - 49.1% routed
     - 47.6% at the floorplan, 48.0% placed, 49.1% routed
     - met, on the first call

Utilization is measured two ways. The floorplan check, which CI runs,
counts the cells before scan and the macros and gives 45.02% at the
floorplan, as the outline was sized. The own utilization check counts the
scan flops and the taps too and gives 47.6% at the floorplan, 48.0% placed
and 49.1% routed; run 017's floorplan DEF gives the same 47.6%. Release
1.0's documents gave only the first figure. (The message of commit b8756ec
called the 45.0% a sizing target and not a measurement; that was wrong.)

The per-region table is in the clock plan. Per region the latest sinks take
4.541 to 4.584 ns, of which 0.47 to 1.11 ns is padding; the outer channels'
latest sinks spend 1.79 to 1.84 ns in the trunk (run 018 gives the cause).
Power by group at ss (own power ratio, sign-off extraction; internal plus
switching plus leakage, in mW; the trunk's switching is that of its wire and
the pins on it):

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - idle
     - full load
   * - root selects
     - 8
     - 0.05
     - 0.05
   * - trunk
     - 23
     - 0.69
     - 0.69
   * - padding
     - 2,065
     - 0.65
     - 4.17
   * - regional gates
     - 6
     - 0.01
     - 0.03
   * - always-on distribution
     - 164
     - 2.25
     - 2.24
   * - gated distribution
     - 1,447
     - 0.02
     - 7.46
   * - leaf gates
     - 743
     - 0.27
     - 1.06
   * - registers
     - 14,678
     - 1.68
     - 13.24
   * - other logic
     - 499,335
     - 0.44
     - 2.38
   * - standard cells
     - 518,469
     - 6.07
     - 31.3

Leakage is 0.42 mW of the idle figure.

``make handoff`` on the same database wrote the hand-off views and passed
its read-back checks; the integration notes give its measured latencies.

Not run: the release bars of the sign-off command (``--release``), which
fail on any open item, and this run has two.

CI (``.ci/run``, which calls ``make ci``) passed on a fresh clone of commit
b8756ec with an empty HOME, in 8.9 minutes; that clone had no lock folder
beside it, so the lock step showed N/A.
