001 First synthesis and the edge-list length
============================================

The first synthesis of the whole RTL at ss_100C_1v60, with registers kept
under their RTL names, was repeated for four values of ``EDGES_PER_LINE``. The
cell count is the sign-off command's ``logic_cells`` (size check, buffers and
ties aside).

.. list-table::
   :header-rows: 1

   * - EDGES_PER_LINE
     - logic cells
     - all cells
   * - 12
     - 50,910
     - 51,125
   * - 16
     - 59,243
     - 59,495
   * - 20
     - 68,248
     - 68,608
   * - 24
     - 76,004
     - 76,540

Every step of four edges costs about 8,500 cells: each extractor's list,
the link, the matcher's lists and comparators and the tracker's point
comparators all grow with it. The tracker alone was about 11,300 cells at 12
and 13,500 at 16 in its own trial synthesis.

The plan sets the parameter to the legal value whose count is nearest the
planned 38,000 cells, so we set it to 12. That is still 34% above the plan.
The rest of the size is the design's own: four full extractors with their
subpixel dividers, the matcher's confirmation comparators and the tracker's
parallel search. Nothing was removed to reach a size.

At 16 the synthesis estimate met 12.0 ns with 0.28 ns to spare at ss. The
workload at 12 edges still has room for its six wires (twelve edges per
camera line), and every test case was regenerated for 12.

Not checked here: timing of the 12-edge netlist after placement (the next
placed run).
