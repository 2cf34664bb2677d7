023 Release 1.2: one clean run from commit b37d03c
==================================================

A fresh clone of commit b37d03c, with its build folder empty, ran
``make signoff`` once, in 51 minutes: synthesis, the layout flow to GDS, the
whole sign-off command in both modes at all three corners with ``--record``,
and then the project's own checks. The layout carries the write-side gates
and event-register gates of run 020 (trial D), the scan-out buffers of
run 021 and the scan clock trunk of run 022. The sign-off's check lines
are in ``023-signoff-report.txt`` and its figures in ``signoff.csv``. It
ended:

.. code-block:: text

   SIGNOFF PASS godetia_cgp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - run 019
     - run 023
   * - setup, functional, ss / tt / ff
     - +0.55 / +3.32 / +4.42 ns
     - +0.93 / +3.62 / +4.59 ns
   * - hold, functional, ss / tt / ff
     - +0.37 / +0.18 / +0.11 ns
     - +0.41 / +0.21 / +0.10 ns
   * - setup at ss and hold at ff, shift
     - +6.80 ns, +0.11 ns
     - +5.67 ns, +0.10 ns
   * - port registers in shift mode, from the mean arrival at ss
     - not read
     - 0.90 ns (at most 1.2; 1.31 ns in run 022)
   * - clock-pin slew at tt
     - 132.8 ps
     - 130.5 ps (at most 150)
   * - static IR drop, worst rail
     - 0.67% (10.8 mV)
     - 0.66% (10.6 mV, VSS)
   * - logic cells, routed utilization
     - 51,178, 49.1%
     - 50,933, 49.2%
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
     - run 019
     - run 023
     - result
   * - clk_core insertion
     - 4.584 ns
     - 4.537 ns (at most 3.6)
     - missed
   * - clk_core skew with OCV
     - 0.544 ns
     - 0.571 ns (at most 0.6), nominal spread 0.287 ns
     - met
   * - clk_cam insertion
     - 2.925 ns
     - 3.286 ns (at most 3.0)
     - missed
   * - clk_cam skew with OCV
     - 0.403 ns
     - 0.469 ns (at most 0.5)
     - met
   * - regional enables, propagated clocks
     - setup at least 7.55 ns at ss, hold at least 0.88 ns at ff
     - setup at least 7.31 ns at ss, hold at least 0.85 ns at ff
     - met
   * - idle to full standard-cell power at ss
     - 6.07 / 31.30 mW = 19.4%
     - 3.90 / 30.00 mW = 13.0% (at most 15%)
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
     - not a check then
     - every gate closes 38 times and wakes 37 times, last edge 1 to 7 cycles after the last pixel
     - met
   * - utilization
     - 47.6% at the floorplan, 48.0% placed, 49.1% routed
     - 47.6% at the floorplan, 48.0% placed, 49.2% routed
     - met

The per-region table is in the clock plan. The latest ``clk_core`` sinks,
in channel 0, take 0.505 ns to the select, 1.90 ns of trunk, 0.44 ns of
regional gate, 0.48 ns of padding, 0.93 ns of distribution and 0.28 ns of
leaf. The latest ``clk_cam`` sink, a storage row of channel 0, takes
0.59 ns to the select, 1.12 ns of trunk, 0.48 ns of write-side gate,
0.43 ns of padding, 0.36 ns of drive and 0.32 ns of row gate; run 020
explains the padding above the unpadded floor.

Power by group at ss (own power ratio, sign-off extraction; internal plus
switching plus leakage, in mW). The write-side gates and the other leaf
gates are counted under leaf gates:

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
   * - trunk, with the scan clock's
     - 26
     - 0.70
     - 0.70
   * - padding
     - 1,831
     - 0.46
     - 3.68
   * - regional gates
     - 6
     - 0.01
     - 0.03
   * - always-on distribution
     - 132
     - 1.50
     - 1.80
   * - gated distribution
     - 1,430
     - 0.02
     - 7.65
   * - leaf gates
     - 766
     - 0.13
     - 1.11
   * - registers
     - 14,682
     - 0.71
     - 12.61
   * - other logic
     - 499,420
     - 0.33
     - 2.38
   * - standard cells
     - 518,301
     - 3.91
     - 30.00

Leakage is 0.43 mW of the idle figure.

``make handoff`` on the same database wrote the hand-off views and passed
its read-back checks; the integration notes give its measured latencies.

Not run: the release bars of the sign-off command (``--release``), which
fail on any open item, and this run has two.

CI (``.ci/run``, which calls ``make ci``) passed on a fresh clone of commit
d12b199 with an empty HOME, in 7.3 minutes: lock, design, bench, coverage
and mutants, synthesis, the flow through placement, equivalence, the early
sign-off, and the floorplan and scan check.
