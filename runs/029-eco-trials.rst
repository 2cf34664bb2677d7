029 ECO 1: the counter clear on release 1.4's layout, trials
============================================================

Release 1.5 adds one function to the frozen design: a register write to a
status counter (0x21 to 0x27) clears it, and an update in the cycle of the
clear counts after it (``doc/interface.rst``, Register map and Where
requests meet). The RTL, model, bench and cases change only through the
patches of ``eco/``. The layout change is made on release 1.4's routed
database by ``eco/eco_layout.tcl``. This run developed that script in seven
trials on the database of run 028, each judged by a partial sign-off of the
ECO's configuration (frozen, equiv, slack, clocks, electrical, routing,
antenna and goals). Trial T7 went to the release (runs 030 and 031).

Patch and synthesized difference
--------------------------------

``eco/0001-counter-clear-rtl.patch`` adds 33 lines and changes 6 in ``cgp_regs``,
``cgp_phase`` and the top: a decode of the clearing write, the clear branch
of each counter, one more term in the counters' clock gate enable, and a
strobe to ``cgp_phase`` that clears the maximum. The patched RTL was
synthesized with the frozen design's script. The frozen RTL, synthesized
again, gave the committed netlist bit for bit. ``scripts/eco_cones.py``
then compared the two netlists at the changed end points:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - changed end points
     - 114: D of ``u_regs.count_q`` (96) and ``u_phase.max_line_cycles_q``
       (16), GATE of ``u_regs.u_gate_counters`` and ``u_phase.u_maximum_gate``
   * - cone cells of the patched netlist
     - 418
   * - cone cells of the frozen netlist, read by no unchanged end point
     - 305
   * - start points that the new cones read
     - 155 (register outputs and ports)
   * - logic cells of the whole netlist, frozen and patched
     - 51,224 and 51,118

Synthesis restructured logic far from the change: the structure of almost
every register's cone differs between the two netlists, so the changed end
points are named in ``eco/eco.mk`` and the sign-off's equivalence check
proves every other register unchanged. The ECO's goals were set from this
table before the first trial: cells added at most 627 and removed at most
457 (1.5 times 418 and 305), no cell moved, and at most 860 nets rerouted
(1.5 times the 573 nets of the cones' outputs and start points).

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - trial
     - change
     - result
   * - T1
     - cones built, end points reconnected, dead gates swept; new cells at
       the centre of all their pins
     - equiv fails on ``max_line_cycles_q[0:7]``: the tree builder had
       split the maximum's gate, and its copy ``u_cell_leaf1`` kept the
       old enable. 267 cells removed
   * - T2
     - a gate's leaf copies take the new enable
     - equiv passes, 305 removed. Setup -3.72 ns at ss
       (``tracker_full_q`` to ``count_q[58]``), 88 pins over their slew
       limit (worst 5.43 ns), recovery -0.16 ns: the copied reset select
       hung 74 fF on the core reset synchronizer's output
   * - T3
     - each new input moves to the nearest net of its start point's buffer
       tree; repair of slew and load on the placement (10% margin)
     - recovery met; setup -2.10 ns, 27 pins over; the repair resized six
       frozen cells and moved two
   * - T4
     - cells placed at the centre of their loads, from the end points back;
       frozen cells kept from the repair; 30% margin
     - slack and frozen pass (setup +0.52 ns). 8 pins over on one net, and
       ``reg_addr[1]``, ``reg_addr[3]`` reach logic with no buffer: their
       input buffers are clkbuf cells with a diode on the port net
   * - T5
     - port start points through their buffer tree; a second repair on the
       global routes (10%)
     - electrical passes; one frozen hold buffer moved 1.84 um, by the
       repair's own legalization
   * - T6
     - frozen cells locked during the repair too
     - every judged check passes but goals (nets rerouted 1180); setup
       +0.26 ns, the core reset to a read gate's enable, 0.31 ns worse than
       release 1.4: a repair buffer in front of the frozen reset select
   * - T7
     - cone gates that the layout already has are used: 41 of 418,
       among them the reset select and the old maximum's inverters
     - every judged check passes but goals; setup +0.53 ns, the reset
       paths within 5 ps of release 1.4

The goal on rerouted nets was missed in every trial (1410 in T1, 1128 in
T7). Its derivation counted the cones' own nets and start points, but the
frozen check also counts the nets of removed cells and of repair cells, and
the router moved about 250 neighbouring nets that the ECO did not touch to
make way, 17 of them clock nets (leaf clusters by the register block). The
miss stays as it is and is listed in ``signoff/pending``.

T7 against release 1.4
----------------------

Figures of the partial sign-off of T7 and of run 028, sign-off extraction
for both:

.. list-table::
   :header-rows: 1

   * - figure
     - run 028
     - T7
   * - setup, functional, ss / tt / ff
     - +0.53 / +3.65 / +4.63 ns
     - +0.53 / +3.65 / +4.57 ns
   * - hold, functional, ss / tt / ff
     - +0.42 / +0.21 / +0.11 ns
     - +0.42 / +0.21 / +0.11 ns
   * - setup at ss and hold at ff, shift
     - +6.94 ns, +0.11 ns
     - +6.93 ns, +0.11 ns
   * - clock-pin slew at tt
     - 131.4 ps
     - 131.4 ps
   * - wire length, vias
     - 4.200 m, 582,827
     - 4.216 m, 586,092
   * - cells added, removed, resized, moved
     - 
     - 407 (377 of the cones, 30 of the repair), 277, 0, 0
   * - nets rerouted
     - 
     - 1128 (goal 860)

Own clock table on the sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - run 028
     - T7
   * - clk_core insertion, skew with OCV, nominal spread
     - 4.419, 0.520, 0.244 ns
     - 4.422, 0.521, 0.244 ns
   * - clk_cam insertion, skew with OCV
     - 2.981, 0.406 ns
     - 2.981, 0.406 ns
   * - regional gate enables, setup at ss, hold at ff
     - >= 7.42, >= 0.92 ns
     - >= 7.42, >= 0.92 ns

The other own checks passed on T7: idle power 3.52 of 28.20 mW (12.5%),
four-state, scan shift, write-side gates and utilization. Of the checks
that the trials did not judge, lock, size, structure, crossings, gatesim
and rtl passed on T6 with the patched copy. An LVS run of T6 stopped inside
the sign-off command (a cell of the DEF missing from the GDS) while the T7
layout was being written over its files; repeated on T7 alone, LVS was
clean. DRC, power and IR drop were left to the release run. The ECO
configuration's lock, design, bench, coverage and mutants (``make
eco-bench``) passed on the patched copy: coverage 99.4% of lines and 98.8%
of branches, mutants 26 of 30 and 18 of 20 in control logic, none of them
drawn in the new lines.

Tests of the change
-------------------

The patched bench (twelve runs, about 30 s in Verilator) passes on the
patched RTL. The counter clear unit bench reaches every same-cycle case.
The 39 mutants of the lines that the RTL patch adds were all killed, 38 by
the unit bench and 31 by the patched backpressure run; two more are
equivalent and listed in the script with their reasons. With the release
1.4 bench and no unit bench, 38 of the 39 survive and the script exits 1,
which is the script's failing case. ``eco/README.rst`` lists what each test
covers and its limits.
