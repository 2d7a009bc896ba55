Sizing runs: PTT_ENTRIES and the outline
========================================

The first synthesis of the full RTL ran at the planned ``PTT_ENTRIES`` of 32 and gave 56,208 standard cells (10,344 flops, 127 clock gates) and 10,810 um2 of area with the twelve macros. That is 12% above the 50,000 placed cells of the plan, so the parameter had to come down. These runs were made on the working tree before the RTL was first committed, and their logs were not kept. The figures below are the ones noted from the Yosys ``stat`` report and the placed database at the time.

.. list-table::
   :header-rows: 1

   * - RTL state
     - ``PTT_ENTRIES``
     - synthesized cells
     - flops
     - placed cells, taps excluded
   * - first synthesis
     - 32
     - 56,208
     - 10,344
     - not placed
   * - second RTL state
     - 24
     - 52,159
     - 8,949
     - 53,248
   * - second RTL state
     - 20
     - 51,035
     - 8,589
     - not counted
   * - RTL of commit 9e797b5
     - 16
     - 50,063
     - 8,426
     - 51,248
   * - RTL of commit 90214d6
     - 16
     - 49,695
     - 8,426
     - 50,855

One PTT entry costs about 280 cells (90 flops), and placement adds about 2.5% to the synthesized count. Reaching 50,000 placed cells would need about 12 entries fewer than 24, which is below the allowed range, so ``PTT_ENTRIES`` is 16, the legal value nearest the plan's size. The workload still gives one lookup a cycle at 16 entries (see the README).

The outline is recomputed by ``flow/scripts/floorplan.tcl`` on every run from the synthesized netlist: cell area, the scan swap of every flop to ``SDFHx1``, taps and the macro area, over the core at 52%, at 4:1. The core height is rounded up to a multiple of 2.16 um (eight rows), so that the macro row flush with the core top keeps its M4 pins on the M4 tracks. That step is too coarse to hold 52% and 4:1 together, so the core keeps 52% and the die is widened to exactly 4:1.

.. list-table::
   :header-rows: 1

   * - term
     - um2
   * - synthesized standard cells
     - 6,504.8
   * - scan swap, 8,426 flops
     - 614.3
   * - taps and end caps (estimate)
     - 120.4
   * - macros, 12 x 8.36 x 33.6 um
     - 3,370.8
   * - sum, over 52%: core area
     - 20,404

These terms are those of commit 9e797b5, where the core is 286.416 x 71.28 um. At commit 90214d6 the cells, ties and taps come to 7,206.5 um2 after the swap, the core is 285.984 x 71.28 um (20,384.9 um2) and the die stays 302.4 x 75.6 um. The plan's first estimate was 282 x 70.5 um.
