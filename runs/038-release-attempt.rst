038 Release 2.1 attempt: signed off, clk_core skew over its target
===================================================================

A fresh clone of commit 9f82224, the sources of run 037 with the repair
string in front of the core root select removed, ran ``make signoff`` once
with an empty build folder and the locked limits copied in. ``make handoff``
and ``make pictures`` followed in the same clone.

::

    SIGNOFF PASS godetia_cgp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    CLOCK TABLE FAIL (chan0, chan1, chan2, chan3, matcher, tracker, centre, clk_core, all sinks)
    OWN CHECKS FAIL: clock-table
    /bin/sh: 5: Syntax error: Unterminated quoted string
    make[1]: *** [tb/unit/unit.mk:85: unit-mutants] Error 2

Both sign-off failures of run 037 are gone. In shift mode ``scan_clk`` now
reaches the core and the write sides together, and the ECO's shift round no
longer pads the camera-to-core D paths.

.. list-table::
   :header-rows: 1

   * - figure
     - run 037
     - run 038
   * - setup, functional ss / tt / ff (ns)
     - -1.495 / n/a / n/a
     - +0.760 / +3.688 / +4.576
   * - hold, functional ss / tt / ff (ns)
     - n/a / n/a / +0.105
     - +0.418 / +0.208 / +0.106
   * - shift port skew at ss, limit 1.2 ns
     - 1.549 ns
     - 0.232 ns
   * - ``scan_clk`` mean arrival at ss (hand-off)
     - n/a
     - 4.301 ns (6.17 ns in release 2.0)
   * - shift setup at ss / hold at ff
     - n/a
     - +5.898 / +0.106 ns
   * - hold cells in the final netlist
     - 1,187
     - 1,066
   * - ``clk_core`` insertion / skew (own clock table)
     - 4.271 / 0.532 ns
     - 4.385 / 0.627 ns
   * - ``clk_cam`` insertion / skew
     - 2.939 / 0.438 ns
     - 2.927 / 0.409 ns

The own clock table now misses the ``clk_core`` skew target too (0.627
against 0.6 ns), on top of the insertion delay. The latest sinks are the
register bank's flops behind ``u_regs.u_gate_bank``, at 4.385 ns. Three
region pads chosen at global routing put the centre's whole gates 0.18 ns
later than in run 037, where two sufficed, and the far channels, which the
skew is measured against, end at 4.25 to 4.32 ns. The routed ECO already
chooses the region pads of ``clk_cam`` again on the extracted layout, and
commit 475b2df extends that to ``clk_core`` (run 039).

Every other own check passed: idle ratio 11.4%, four-state, scan shift on
all eight chains (14,683 flops, chain 7 706), scan unload after reset
(``EDGE_THRESHOLD`` 0x030), write-side gates, utilization (47.6%, 48.1%,
49.2%) and spare access (1,833 of 1,833 pins). The sign-off's mutant
survivors are the six that the testbench notes explain.

The unit mutants did not run. The recipe of ``make unit-mutants`` had
ended in an unterminated string since the rate mutants were added, and the
shell stopped it at once (mended in commit b127401). The final DEF's
sha256 starts 246def66e56f0b0b.
