022 Second release attempt, from commit 28c107e
===============================================

A fresh clone of commit 28c107e, which ends every scan chain in a buffer
of its own (run 021), ran ``make signoff`` with its build folder empty.
``port_buffers`` passed this time, and two other items failed:

.. code-block:: text

   FAIL  slack        47 of 48 items passed, 252 s
           fail setup/func/ss_100C_1v60: -0.64582 ns (at least 0), cam3_valid to u_chan3.u_input.in_line_start_q$_DFF_PP0_/D; 2 of 30538 endpoints miss, by 0.8735 ns in all
   FAIL  clocks       12 of 13 items passed, 409 s
           fail port_skew/shift/ss_100C_1v60/scan_clk: 1.3134 ns (at most 1.2), u_chan3.u_input.in_pixel_q[4]$_DFF_P_/CLK at 7.537, mean 6.223; 80 of 2024 port registers over

The own checks were stopped before they ended, once the cause was found.

Cause
-----

Both failures have one cause. In shift mode ``scan_clk`` replaces
``clk_cam`` at the camera root select in the middle of the south edge,
2.9 mm from the ``scan_clk`` pin at the west edge. The flow builds no tree
for that net, and the placer's repair had strung weak cells along it:

.. code-block:: text

   scan_clk -> buf_2 -> clkbuf_1 -> inv_2 -> inv_6 -> inv_6 -> inv_2 -> inv_2 -> inv_4 -> u_clk_cam_mux.u_test/A

With the write-side gates the camera network itself is 0.3 ns longer than
in run 019, and the camera registers on port paths now came 1.31 ns after
the mean of all port registers of ``scan_clk``, where the sign-off allows
3% of the 40 ns period. The shift constraints time the camera inputs from
that mean, so their hold at ff in shift mode was short by about as much,
and the ECO's hold repair put six dlygate4sd3_1 cells (1.2 ns each at ss)
on ``cam3_valid``:

.. code-block:: text

   10.5792 v cam3_valid (in)
   11.8489 v hold13249/X (sky130_fd_sc_hd__dlygate4sd3_1)
   13.0285 v hold13250/X (sky130_fd_sc_hd__dlygate4sd3_1)
   14.2196 v hold13251/X (sky130_fd_sc_hd__dlygate4sd3_1)
   14.4917 v input189/X (sky130_fd_sc_hd__clkbuf_2)
   14.8518 v _073875_/X (sky130_fd_sc_hd__and2_1)
   16.0228 v hold13276/X (sky130_fd_sc_hd__dlygate4sd3_1)
   17.2006 v hold13277/X (sky130_fd_sc_hd__dlygate4sd3_1)
   18.3879 v hold13278/X (sky130_fd_sc_hd__dlygate4sd3_1)
   18.3879   data arrival time, required 17.7421

Run 021's layout, with the same structure, had passed both items, so the
margin had been small before the gates.

Fix
---

The trunk step now removes that string and gives ``scan_clk`` four
clkinv_16 of its own, spaced evenly below the ``clk_core`` trunk from the
west pins to the middle of the strip, behind the port's own buffer
(commit b37d03c). Release 1.2 (run 023) is the run after the fix.
