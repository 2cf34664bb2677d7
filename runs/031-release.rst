031 Release 1.5: one clean run from commit 69b9bc3
===================================================

A fresh clone of commit 69b9bc3, with its build folder empty, ran
``make signoff`` once: synthesis of the frozen RTL and the layout flow to
GDS (release 1.4), the patched copy's synthesis and the ECO on release 1.4's
routed database, release 1.4's whole sign-off with ``--record`` and its own
checks, then the ECO's whole sign-off with ``--record``, the own checks on
the ECO's database and the new-logic mutants. It took 116 minutes on eight threads, with a CI run of the same commit
beside it for 15 of them. The check
lines of both sign-offs are in ``031-signoff-report.txt`` and their figures
in ``signoff.csv``. It ended:

.. code-block:: text

   SIGNOFF PASS godetia_cgp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   OWN CHECKS FAIL: clock-table
   SIGNOFF OPEN godetia_cgp-eco1 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
   OWN CHECKS FAIL: clock-table
   new-logic mutants: 39 of 39 killed, 0 survived, 0 not built

Release 1.4 came out bit for bit as in runs 028 and 030 (the same final
DEF, the same figures in ``signoff.csv``), and the ECO's final DEF had the
checksum of trial T7 of run 029. ``make handoff`` then wrote the hand-off
views from the ECO's database, each timing view in a session of its own.

The ECO's sign-off passed every check but one goal, the number of rerouted
nets (1128 against 860), which is listed in ``signoff/pending`` with its
cause (run 029). Both own-check runs fail on the ``clk_core`` insertion
alone. ``make`` returned 1 for the own checks, as the open items require.

.. list-table:: Sign-off figures, release 1.4 and release 1.5
   :header-rows: 1

   * - figure
     - release 1.4 (this run, as run 028)
     - release 1.5, the ECO
   * - setup, functional, ss / tt / ff
     - +0.53 / +3.65 / +4.63 ns
     - +0.53 / +3.65 / +4.57 ns
   * - hold, functional, ss / tt / ff
     - +0.42 / +0.21 / +0.11 ns
     - +0.42 / +0.21 / +0.11 ns
   * - setup at ss and hold at ff, shift
     - +6.94 ns, +0.11 ns
     - +6.93 ns, +0.11 ns
   * - port registers in shift mode, from the mean arrival at ss
     - 0.18 ns
     - 0.18 ns (at most 1.2)
   * - clock-pin slew at tt
     - 131.4 ps
     - 131.4 ps (at most 150)
   * - static IR drop, worst rail
     - 0.65% (10.4 mV)
     - 0.65% (10.4 mV)
   * - cells of the synthesis, logic cells
     - 51,215, 51,018
     - 51,109, 50,920 (patched RTL)
   * - cell area, wire length
     - 0.744 mm2, 4.200 m
     - 0.744 mm2, 4.216 m
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - mutants, all and control
     - 86.7%, 90%
     - 86.7%, 90%; and 39 of 39 in the new lines
   * - coverage, lines and branches
     - 99.4%, 98.8%
     - 99.4%, 98.8%
   * - equivalence with the synthesis
     - proved
     - proved, with the patched synthesis
   * - frozen: ports, pins, pin order, outline, clock tree, placement
     - 
     - unchanged; 277 removed cells listed
   * - cells added, removed, resized, moved
     - 
     - 407, 277, 0, 0 (goals 627, 457, -, 0)
   * - nets rerouted
     - 
     - 1128 (goal 860, open)

.. list-table:: Own checks, release 1.4 and release 1.5
   :header-rows: 1

   * - check
     - release 1.4
     - release 1.5
     - result
   * - clk_core insertion
     - 4.419 ns
     - 4.422 ns (at most 3.6)
     - missed
   * - clk_core skew with OCV, nominal spread
     - 0.520, 0.244 ns
     - 0.521, 0.244 ns (at most 0.6)
     - met
   * - clk_cam insertion
     - 2.981 ns
     - 2.981 ns (at most 3.0)
     - met
   * - clk_cam skew with OCV
     - 0.406 ns
     - 0.406 ns (at most 0.5)
     - met
   * - regional gate enables, setup at ss and hold at ff
     - >= 7.42, >= 0.92 ns
     - >= 7.42, >= 0.92 ns
     - met
   * - idle standard-cell power, cameras stopped
     - 12.5% (3.51 of 28.20 mW)
     - 12.5% (3.52 of 28.20 mW), measured again with the new logic
     - met
   * - four-state, scan shift, write-side gates, utilization
     - pass; 49.1% routed
     - pass, on the patched bench; 49.2% routed
     - met

The ECO moved the ``clk_core`` arrivals by at most 3 ps and left those of
``clk_cam`` as they were: its wires stay by the register block, clear of the
camera clock's trunk. The hand-off SDC's arrivals moved by the same few ps
(``doc/integration.rst``).

What was not run: ``signoff --release``, which fails on any open item. The
netlist view of the hand-off was not simulated beyond the sign-off's
gatesim on the patched bench. The sign-off noted that the patched bench's
runs took 43 s together (44 s in run 030), against the 40 s it asks for, so
gatesim and mutants run slowly. Both passed. The unpatched bench stayed
under 40 s.

CI (``.ci/run`` with an empty HOME) passed on fresh clones of commit 69b9bc3
(14.7 minutes, beside this run) and of the commit that records it
(15.0 minutes), with the ECO configuration's lock, design, bench,
coverage and mutants on the patched copy.
