017 Release 1.0: one clean run from commit 3d0cac4
==================================================

A fresh clone of commit 3d0cac4, with its build folder empty, ran
``make signoff`` once: synthesis, the layout flow to GDS, the whole sign-off
command in both modes at all three corners with ``--record``, and then the
project's own checks. The sign-off's check lines are in
``017-signoff-report.txt`` and its figures in ``signoff.csv``. It ended:

.. code-block:: text

   SIGNOFF PASS godetia_cgp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - value
   * - setup, functional, ss / tt / ff
     - +0.60 / +3.40 / +4.47 ns
   * - hold, functional, ss / tt / ff
     - +0.42 / +0.20 / +0.10 ns
   * - setup at ss and hold at ff, shift
     - +6.31 ns, +0.10 ns
   * - clock-pin slew at tt
     - 131.9 ps (at most 150)
   * - static IR drop, worst rail
     - 0.67% (10.8 mV)
   * - logic cells, routed utilization
     - 51,178, 49.1%
   * - DRC markers, LVS
     - 0, clean
   * - mutants, all and control
     - 86.7%, 90%
   * - coverage, lines and branches
     - 99.4%, 98.8%

.. list-table:: Own checks
   :header-rows: 1

   * - check
     - figure
     - result
   * - clk_core insertion
     - 5.115 ns (at most 3.6)
     - missed
   * - clk_core skew with OCV
     - 0.712 ns (at most 0.6), nominal spread 0.374 ns
     - missed
   * - clk_cam insertion and skew
     - 2.926 ns (at most 3.0), 0.407 ns (at most 0.5)
     - met
   * - regional enables, propagated clocks
     - setup at least 7.19 ns at ss, hold at least 1.00 ns at ff
     - met
   * - idle to full standard-cell power at ss
     - 5.99 / 31.20 mW = 19.2% (at most 15%)
     - missed
   * - four-state, RTL and netlist
     - no unknown rec_valid, reg_ack or scan_out in 177,835 cycles
     - met
   * - scan shift, eight chains
     - every chain shifts its pattern
     - met
   * - utilization
     - 45.0% at the floorplan, 49.1% routed (+4.1 points)
     - met, on a second call (below)

The leaves' resizing for the clock-pin slew (run 016) put four more stages'
worth of cells under the clock's padding and spread the centre's always-on
part by 0.30 ns nominal, so ``clk_core`` skew, met in run 015 at 0.586 ns,
is over its limit here. The per-region table is in the clock plan.
``make handoff`` on the same database wrote the hand-off views and passed
its read-back checks; the integration notes give its measured latencies.

``make own`` first reported the utilization check as failed: it reads the
floorplan's DEF, which the flow writes only on request, and a fresh build
folder had none. ``make signoff`` now builds that DEF and the placement's
before the checks (commit after 3d0cac4). In the release clone the DEF was
then written from the release's own floorplan database and
``make own-utilization`` passed; nothing else was rebuilt.

Not run: the release bars of the sign-off command (``--release``), which
fail on any open item, and this run has three.

CI (``.ci/run``, which calls ``make ci``) passed on a fresh clone of the
release commit's successor 9d482d4 with an empty HOME, in 10.4 minutes; that
clone had no lock folder beside it, so the lock step showed N/A.
