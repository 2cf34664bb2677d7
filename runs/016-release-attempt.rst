016 First release run: clock-pin slew
=====================================

The first release run cloned commit 0fe1477 into an empty build folder and
ran ``make signoff`` end to end: synthesis, the layout flow to GDS with the
structure of run 015, and the whole sign-off. Every check that finished
passed but one:

.. code-block:: text

   FAIL  clocks       11 of 13 items passed, 571 s
           fail slew/func/tt_025C_1v80: 199.49 ps (at most 150), u_chan2.u_input.g_row[0].value_q[8]$_DFF_P_/CLK; 170 of 14678 pins over
           fail slew/shift/tt_025C_1v80: 199.49 ps (at most 150), u_chan2.u_input.g_row[0].value_q[8]$_DFF_P_/CLK; 170 of 14678 pins over

The checks lock, design, size, structure, bench, crossings, antenna, equiv,
coverage, placement, parasitics, electrical, corners, slack, grid,
exceptions, constrained, sdc, power, rtl, routing, macros, gatesim and ir
passed. DRC and LVS were still running when the run was stopped, since it
could not end in SIGNOFF PASS.

On the sign-off's own extraction at tt, 150 of the 170 pins sat behind
sdlclkp_4 leaf gates that drove their flops directly: 15 FIFO row gates of
channel 2 and one of channel 3 (9 flops each) and three leaf-gate copies of
up to 12 flops, whose flops lay far apart; the other 20 behind one cluster
buffer of 20 flops. Run 015's clusters were sized by count alone for the
gates and by a span of 120 um for the buffers. The leaves are now split
until a leaf gate has at most 8 flops within 80 um and a cluster buffer at
most 16 within 100 um. At the placement estimate the worst clock-pin slew at
ss falls from 0.274 to 0.182 ns (310 pins over 0.23 ns before, none after),
and the insertion delays move by less than 0.02 ns. The second release run
(run 017) builds that layout.
