033 ECO 2: reset value and ID in metal, on the spare cells
==========================================================

ECO 2 makes ``EDGE_THRESHOLD`` reset to 48 and ``ID`` read 0x43475032
(``doc/interface.rst``, Register map, Scan unload of EDGE_THRESHOLD), in
metal and vias only, on the spare stage's database of run 032. The RTL,
model, cases and bench change only through ``eco/0004`` to ``eco/0006``,
applied after ECO 1's patches to a copy under ``build/eco2/src``. The layout
change is ``eco/eco2_layout.tcl``, then the same routing session, splice and
finishing steps as the spare stage (``make eco2-layout``). This run mapped
the change, routed it once and signed it off whole once (``make
eco2-signoff``, without ``--record``), from commit 91f8946 with the patches
of the working tree, which were committed later unchanged in function.

Mapping
-------

The patched RTL stores bits 6 to 4 of ``EDGE_THRESHOLD`` inverted, so
synthesis of the copy keeps every flop of release 1.5 with its name, type and
reset level (sdfrtp for bits 5 and 4, sdfstp for bit 6 in the layout). The
difference to release 1.5 is then three functions for each of these bits and
one for each of read-data bits 0 and 1:

- the bank's hold mux (an a22o for bits 5 and 4, an o22a for bit 6) takes
  the write data inverted;
- every reader of the stored bit takes its complement: the four channels'
  threshold flops through their buffer trees and the read mux;
- the hold input of that mux and the next scan flop stay on the stored bit;
- ``reg_rdata`` bit 0 loads 0 and bit 1 loads 1 on a read of ``ID``.

A read of ``ID`` needs a decode of a read access at address 0. Random
simulation of the spare stage's netlist (``scripts/net_functions.py``, with
the address bits biased to 0.12 and the ray requests to 0.1 so that the term
is true in 125 of 4,096 vectors) found that net ``_002025_`` already carries
it, and ``_002024_`` its complement. Each read-data bit therefore needs one
mux2, whose select is that net and whose other input is the tie cell's LO or
HI.

The script finds each object by query. The flops are found by name, the hold
mux as the driver of the D pin, its data and hold inputs by tracing each
input's net back through buffers and inverters to ``reg_wdata[bit]`` or to
the flop's Q, and the readers as every load of Q but the hold input and the
scan path. Each function takes the nearest free spare of its type:

.. list-table::
   :header-rows: 1

   * - function
     - spare
     - distance to its logic (um)
     - nets
   * - ``reg_wdata[4]`` inverted into the hold mux (``_040325_`` B2)
     - ``spare_matcher_10_inv3``
     - 58
     - ``net226``, ``eco2_wdata_n4``
   * - bit 4 readers from the stored complement
     - ``spare_matcher_10_inv0``
     - 109
     - ``u_regs.edge_threshold_q[4]``, ``eco2_edge_threshold_4``, ``net2086``
       (the hold input moved back to Q)
   * - ``reg_wdata[5]`` inverted into the hold mux (``_040326_`` B2)
     - ``spare_matcher_10_inv2``
     - 29
     - ``net5302``, ``eco2_wdata_n5``
   * - bit 5 readers from the stored complement
     - ``spare_matcher_10_inv1``
     - 59
     - ``u_regs.edge_threshold_q[5]``, ``eco2_edge_threshold_5``
   * - ``reg_wdata[6]`` inverted into the hold mux (``_074775_`` B1)
     - ``spare_matcher_12_inv2``
     - 104
     - ``net4392``, ``eco2_wdata_n6``
   * - bit 6 readers from the stored complement
     - ``spare_centre_03_inv3``
     - 105
     - ``u_regs.edge_threshold_q[6]``, ``eco2_edge_threshold_6``, ``net2101``
       (the hold input moved back to Q)
   * - ``reg_rdata[0]`` loads 0 on a read of ``ID``
     - ``spare_matcher_12_mux20``
     - 61
     - ``_001659_``, ``_002025_``, ``eco2_rdata_0``
   * - ``reg_rdata[1]`` loads 1 on a read of ``ID``
     - ``spare_centre_03_mux20``
     - 146
     - ``_001693_``, ``eco2_rdata_1``, ``spare_centre_03_tie_hi``

The six inverters came from three clusters, since the nearest holds four.
The spares' inputs left the tie nets of ``spare_matcher_10``,
``spare_matcher_12`` and ``spare_centre_03``, which are routed again. That
makes 23 nets, 9 of them new, against the goal of 28 set from the mapping's
rules (14 for the three bits, 6 for the read data and a tie-high net, and up
to one tie net for each of the eight spares). The goal was written after
this first routing of the ECO and before its first sign-off; its derivation
does not use the routed result.

The routing session held 63,522 nets, routed the 23 in under a minute with
no violation on a routed net and no antenna violation, and a comparison of
the NETS sections of both DEFs found 9 nets added, 14 changed and every other
entry unchanged.

Timing of the changed paths at ss with 5% OCV on the sign-off's extraction
(OpenROAD, ``report_checks -format end``):

::

    u_regs.rdata_q[0]$_DFFE_PP0P_/D   setup 2.34 ns (clk_core), 1.82 ns (reg_ max delay), hold 2.25 ns
    u_regs.rdata_q[1]$_DFFE_PP0P_/D   setup 3.01 ns (clk_core), 1.40 ns (reg_ max delay), hold 2.27 ns
    u_regs.edge_threshold_q[4..6]/D   setup 5.10 to 5.20 ns, 4.93 to 5.04 ns (max delay), hold 1.18 to 1.44 ns
    through the new reader nets       setup 4.13 to 6.37 ns

Sign-off
--------

``signoff run signoff/godetia_cgp_eco2.toml`` (35 minutes in all):

::

    PASS  equiv        6 of 6 items passed, 183 s
    PASS  frozen       8 of 8 items passed, 384 s
    PASS  drc          3 of 3 items passed, 2081 s
    PASS  goals        7 of 7 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL godetia_cgp-eco2 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every check passed but ``record``, for the same reason as in run 032. The
``[frozen]`` table kept ports, pins, pin order, outline, the clock tree, the
base layers (every cell and fill cell in place) and met5 with via4.

The first own checks failed the four-state run and the write-side gate
monitor as well as the clock table: both runs read the frozen cases, whose
``resets`` and ``stop`` folders lack the files that the patched bench reads
(``ERROR case folder tests/cases/resets/ is missing or incomplete``). ECO 2's
own checks now give those runs the copy's cases, as its power runs had, and
the second pass gave ``FOURSTATE PASS`` (177,945 cycles, no unknown control
output) and ``WAKE PASS``.

.. list-table::
   :header-rows: 1

   * - figure
     - spare stage (run 032)
     - ECO 2
   * - setup slack ss / tt / ff (ns)
     - +0.524 / +3.65 / +4.57
     - +0.523 / +3.65 / +4.57
   * - hold slack ss / tt / ff (ns)
     - +0.42 / +0.21 / +0.107
     - +0.42 / +0.21 / +0.107
   * - shift setup ss (ns)
     - +6.93
     - +6.93
   * - clock-pin slew (ps)
     - 131.4
     - 131.4
   * - IR drop
     - 0.65% (10.4 mV)
     - 0.65% (10.4 mV)
   * - cell area (um2), utilization
     - 748,798, 49.2%
     - 748,798, 49.2%
   * - idle ratio (own)
     - 12.5%
     - 12.5%
   * - clk_core insertion, skew (ns)
     - 4.422, 0.521
     - 4.422, 0.520
   * - clk_cam insertion, skew (ns)
     - 2.981, 0.406
     - 2.981, 0.406
   * - enable setup ss, hold ff (ns)
     - at least 7.42, 0.92
     - at least 7.42, 0.92
   * - mutants all / control, coverage lines / branches
     - 86.7% / 90%, 99.4% / 98.8%
     - 86.7% / 90%, 99.4% / 98.8%

In the final DEF each stored net drives the hold mux, the readers' inverter
and the scan path, which is the hold buffer ``hold13755`` to
``u_matcher.u_ratio_3.high_q[27]`` for bit 4 and the scan inputs of
``u_regs.slope_tol_q[0]`` and ``u_regs.edge_threshold_q[1]`` for bits 5 and
6. No run unloads the chains after a reset, so the stored pattern in a scan
unload rests on that connection and on the unit bench's check of the RTL.

The regions' insertion moved by 1 ps at most (channel 1 4.395 to 4.396 ns,
tracker 4.380 to 4.381 ns), through the coupling of the new wires in the
extraction; no clock net was rerouted. Scan shift passed through every
chain, with the chains of release 1.4.

Not run in this pass: ECO 2's new-logic mutants inside ``make eco2-signoff``
(the target did not call them yet); they were run on their own, 100 of 100
killed.
