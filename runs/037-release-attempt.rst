037 Release 2.1 attempt: shift hold cells break functional setup
================================================================

A fresh clone of commit b714b3a (layout revision 4: the matcher's wait for an
idle tracker, the read acknowledge one cycle after ``reg_rdata``, the 8 ns
bound on ``reg_rdata``, ``ID`` 0x43475034), with an empty build folder and the
locked limits copied in, ran ``make signoff`` once. The layout flow and every
check ran to the end. The sign-off failed on two items, which share one
cause.

::

    SIGNOFF FAIL godetia_cgp (not signed off): 27 passed; failed: slack, clocks
    fail setup/func/ss_100C_1v60: -1.4949 ns (at least 0), u_chan0.u_input.rd_bin_q[2]$_DFF_PP0_/Q
        to u_chan0.u_edge.pix_value_q[2]$_DFF_P_/D; 20 of 30536 endpoints miss, by 14.39 ns in all
    fail port_skew/shift/ss_100C_1v60/scan_clk: 1.5493 ns (at most 1.2),
        u_chan1.u_input.u_rd_sync.later_q[2]$_DFF_PP0_/CLK at 4.939, mean 6.488; 130 of 2024 port registers over
    OWN CHECKS FAIL: clock-table
    counter clear mutants: 39 of 39 killed, 0 survived, 0 not built
    threshold and ID mutants: 117 of 117 killed, 0 survived, 0 not built

Cause
-----

The 20 failing endpoints are the pixel registers of the edge extractors of
channels 0 and 2, fed from the FIFO rows through the read mux. Each D pin
carried three dlygate4sd3 and one clkdlybuf4s50 from the ECO, 4.5 ns at ss.
The sign-off's functional hold at ff on ``pix_value_q[2]`` has 2.3 ns to spare
without them, so the functional mode never asked for them. The shift round of
the ECO did: in shift mode the FIFO rows are clocked through the scan trunk
and the camera root select, and the edge registers through the core root
select, whose test input sat behind a string that the placement repair had
built behind the port buffer::

    scan_clk -> load_slew5004 (buf_4) -> input235 (buf_2) -> rebuffer4073 (buf_2)
             -> load_slew5014 (buf_6) -> u_clk_core_mux.u_test

At ff the edge register's clock came 0.76 ns after the FIFO row's, so the
shift round padded those D pins, and it cannot see functional setup. The
same string put the core registers' mean arrival in shift 1.55 ns after the
earliest write-side registers, which the port skew check refused. Release
2.0 had two inverters there (0.94 ns late) and passed both checks by a
small margin.

The tree step removed such strings only in front of the camera select. The
procedure now runs for both selects and joins each to the port buffer's
output (commit 9f82224). Run 038 is the release from that commit.

Other figures
-------------

Every other sign-off item passed, with the known six mutant survivors of
the testbench notes (Mutants that no port shows) and none in the new lines.

.. list-table::
   :header-rows: 1

   * - figure
     - run 037
     - release 2.0 (run 036)
   * - synthesized cells
     - 51,403
     - 51,077
   * - hold, worst corner
     - +0.105 ns
     - +0.105 ns
   * - ``clk_core`` insertion / skew (own clock table)
     - 4.271 / 0.532 ns
     - 4.364 / 0.580 ns
   * - ``clk_cam`` insertion / skew
     - 2.939 / 0.438 ns
     - 2.938 / 0.440 ns
   * - power (sign-off)
     - 73.25 mW
     - 73.01 mW
   * - scan flops, chain 7
     - 14,683, 706
     - 14,682, 706

The final DEF's sha256 starts 176ee4a6da511fe1. Not run on this layout:
``make handoff`` and the pictures.
