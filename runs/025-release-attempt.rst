025 Release attempt: the register bank's gate lost the clk_core skew
=====================================================================

A fresh clone of commit 79cd794 (the line limit of design review G3), with
its build folder empty, ran ``make signoff`` once, in 55 minutes. The
sign-off command passed, and the own clock table failed ``clk_core`` skew,
which run 023 had met.

.. code-block:: text

   SIGNOFF PASS godetia_cgp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   centre               1667            4.634      0.316           0.644      miss: insertion, skew
   clk_core, all sinks  13976 + 9 SRAM  4.634      0.353           0.644      miss: insertion, skew
   OWN CHECKS FAIL: clock-table

The other own checks passed: power ratio 12.3% (3.72 of 30.20 mW), four-state,
scan shift, write-side gates and utilization.

Cause
-----

The RTL change moved the placement, and the placer put the register bank
(301 flops behind one whole leaf gate, ``u_regs.u_gate_bank``) 720 um east
of the centre tap, against 350 um in run 023. Its latest sink, at 4.634 ns
late, took the clock over a long wire into a slow gate:

.. code-block:: text

   clk_tap_centre/Y                          1.640
   clk_pad_centre_aon_whole_4, _5/X          2.236    region padding
   clk_drive_centre_aon_whole_5/X            2.874    +0.638 into 640 um to the gate
   u_regs.u_gate_bank.u_cell/GCLK            3.627    +0.752, slow edge at CLK
   clk_drive_leaf16_1/X                      4.186    +0.560
   clk_cluster_leaf16_11/X                   4.632    +0.446

Every other region ended at 4.49 to 4.55 ns, so this one distribution set
the worst pair, 0.644 ns against 0.6. The ECO pads early leaves and cannot
make a late one earlier.

Fix
---

The clock trunk step moves each whole gate that stands further than
``CLOCK_WHOLE_GATE_REACH`` from its tap towards the tap, and its drives
follow it; see run 026.

Sign-off figures of this layout: setup +0.45 / +3.50 / +4.59 ns at
ss / tt / ff, hold +0.37 / +0.19 / +0.11 ns, shift setup +7.17 ns, clock-pin
slew 131.1 ps, IR drop 0.66%, 51,018 logic cells, mutants 86.7% and 90%,
coverage 99.4% and 98.8%, line cycles 1379.
