Integration notes
=================

Godetia-CGP is handed to the SoC's top level as one hard block: a strip of
5748.40 x 1149.68 um between the processor subsystem (north) and the camera
receiver (south), with its own clock trees below the two clock pins. These
notes give what the top level needs to place, feed, clock and time it. The
ports and registers are in the interface notes, the function and the
budgets in the specification.

Views
-----

``make handoff`` writes the views into ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``godetia_cgp.gds`` (pin shapes on datatypes 16 and 20)
   * - abstract
     - ``godetia_cgp.lef``
   * - timing, per corner
     - ``godetia_cgp_ss_100C_1v60.lib``, ``godetia_cgp_tt_025C_1v80.lib``,
       ``godetia_cgp_ff_n40C_1v95.lib``
   * - netlist
     - ``godetia_cgp.v`` (routed, with scan; no fill, tap, decap or diode cells and no supply pins, so it serves timing and simulation, not LVS)
   * - parasitics, per corner
     - ``godetia_cgp_CORNER.spef``
   * - constraints
     - ``func.sdc``, ``shift.sdc``

The Liberty views are written one corner per session, from an SDC without the
driving cells of the slow library, so the fast view keeps its own
clock-to-output times. They already carry the block's 5% derates (10% on the
SRAMs), so the top level must not derate this cell again. They model the
functional mode only. Figures that involve the SRAMs rest on their
typical-only timing views and are estimates.

The constraints take their port budgets from the mean clock arrival through
the sign-off command's ``sdc.tcl`` helper (``at_mean_arrival``), which the
top level needs to read them as they are.

Supplies
--------

The block's supply pins are its met5 straps, ``VDD`` and ``VSS``, 14.8 um
wide at a pitch of 180 um per net (VSS at y = 84.36 + 180 n um, VDD at
y = 174.36 + 180 n um, n = 0 to 5), running the whole width of the die. They
are meant to be the chip's own met5 straps over this block. The chip must
feed every strap at both ends, beyond the west and east edges: the static
drop of 2% per rail was sized and analysed for that feed. The SRAMs' own
supplies (``vccd1``, ``vssd1``) are joined to the straps inside the block.
The block's share of the IR budget adds to the chip's own drop.

Signals use met1 to met4 only. met5 inside the outline carries nothing but
the straps, so the chip may route met5 over the block between them.

Clocks and modes
----------------

``clk_core`` (83.33 MHz) enters at the west edge and ``clk_cam`` (62.5 MHz)
at the south centre; ``scan_clk`` (25 MHz) at the west edge replaces both
when ``test_mode`` is 1. ``test_mode`` must change only with the clocks
stopped. The two functional clocks are asynchronous to each other; every
crossing inside the block is synchronized, and the block's constraints bound
each one by one core period. The chip's clock source sees a single pin load
per clock, since the trees are inside the block. The clock plan gives the
insertion delays that the chip must balance the block's ports against.

Timing at the ports
-------------------

The port budgets count from the mean clock arrival at the block's port
registers, as the specification's timing section states.

.. list-table::
   :header-rows: 1

   * - ports
     - budget inside the block
   * - ``camK_*``
     - input delay 7.2 ns of 16.0 ns against ``clk_cam``
   * - ``rec_valid``, ``rec_data``
     - output delay 5.4 ns of 12.0 ns against ``clk_core``
   * - ``rec_ready``
     - input delay 5.4 ns against ``clk_core``
   * - ``reg_*``, both resets
     - asynchronous; bounded to one core period to their first register
   * - every port in shift mode
     - 16.0 ns of 40.0 ns against ``scan_clk``

Each input is timed with a sky130_fd_sc_hd__buf_2 driving it and each output
with 20 fF of load.

Test
----

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]`` on the north
edge; the chain lengths are in ``scan_chains.txt`` beside the layout.
``scan_en`` must be 0 in functional mode and 1 while shifting. In functional
mode ``scan_out`` shows the last flop of each chain and carries no data.
