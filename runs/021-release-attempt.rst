021 Release attempt from commit e7a904f
=======================================

A fresh clone of commit e7a904f, with its build folder empty, ran
``make signoff`` once, in 53 minutes. The layout is trial D of run 020,
rebuilt from the committed files. The sign-off failed one item:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 226 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[6]
   SIGNOFF FAIL godetia_cgp (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, the DRC and LVS decks included.

Cause and fix
-------------

The new flops changed the scan chains, and chain 6 now ends at
``u_regs.rdata_q[29]``, whose output is also the port ``reg_rdata[29]``.
The stitcher had connected ``scan_out[6]`` to the last flop's net, and the
placer's port buffering gave that net a single buffer, for
``reg_rdata[29]``. In the final netlist ``scan_out[6]`` was assigned the
flop's net ``net323`` directly. The stitcher now ends every chain in a
buf_2 of its own at its ``scan_out`` pin, as it begins every chain with one
at ``scan_in`` (commit 28c107e). Release 1.2 (run 022) is the run after the
fix.

Figures of this layout
----------------------

On the sign-off extraction at ss with 5% OCV, from the own checks of this
run:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - result
   * - idle to full standard-cell power
     - 3.86 / 29.90 mW = 12.9%
     - met
   * - ``clk_core`` insertion, skew with OCV
     - 4.531 ns, 0.537 ns
     - insertion missed
   * - ``clk_cam`` insertion, skew with OCV
     - 3.233 ns, 0.464 ns
     - insertion missed
   * - four-state, scan shift, write-side gates, utilization
     - pass
     - met

The flow's own extraction had given 4.481 ns and 3.195 ns for the same
layout (run 020, trial D), so the sign-off extraction reads the clock
networks about 0.04 to 0.05 ns slower.
