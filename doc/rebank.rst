Rebank to 128x64 macros
=======================

The directory holds 256 sets of 6 ways of 64-bit entries. It was planned on six 256x64 macros, one for each way. The memory release withdrew the 256x64 macro, so each way is now split into two banks of 128 words, and the directory uses twelve ``fakeregfile_128x64`` macros with one read and one write port, both on ``clk_core``. Set index bit 13 of the line address selects the bank and bits [12:6] address the word. Only the selected bank of each way is read, so a lookup still reads six words and writes at most one.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - 256x64 plan
     - 128x64 rebank
   * - macros
     - 6
     - 12
   * - macro size (kit view)
     - 16.72 x 42.0 um
     - 8.36 x 33.6 um
   * - macro area
     - 4,213 um\ :sup:`2`
     - 3,371 um\ :sup:`2`
   * - total macro width in the row
     - 100.3 um
     - 100.3 um
   * - pin fields on the left edge, M4
     - 6
     - 12, 212 signal pins each
   * - TC stage
     - read, syndrome, tag compare
     - read, bank select, SEC-DED correction, tag compare
   * - first flit after an accepted request
     - cycle 6 of 8
     - cycle 7 of 8

The 256x64 figures are those of the installed kit's ``fakeram_256x64`` view.

Area and floorplan
~~~~~~~~~~~~~~~~~~

The macro area falls by 842 um\ :sup:`2`, but the block now has twice the macros, each with its halo and a pin field along one edge, in a narrow strip. The two banks of a way face each other across a 15.02 um channel with the way's comparator between them, bank 0 mirrored and bank 1 in R0, so that both pin fields open onto the channel. Neighbouring ways stand back to back, abutted within one site. With six channels and a 20.04 um central gap the row is 210.48 um wide and sits centred in the 285.984 x 71.28 um core, with about 38 um left at each end. The die is 302.4 x 75.6 um. The derivation is in the plan, section Floorplan. The macros are also lower (33.6 um against 42.0 um), which leaves a band of 37.68 um under the row for the logic.

Timing
~~~~~~

The bank select is a 64-bit 2:1 multiplexer in each channel, driven by the registered bit 13, between the macro outputs and the syndrome. It lies in TC together with the correction. The banks of a way must stay close to their comparator to keep TC within one cycle. ``way_compare`` is not fenced, and part of the compare logic of ways 0 and 1 is placed outside its channel. Placement at SS still meets setup with a worst slack of +14.1 ps, and neither of the two worst paths is in TC.

The first invalidate or response flit is valid in cycle 7 of the 8 allowed. The cycle added since the 256x64 plan comes from the ingress input register and not from the rebank.

Power
~~~~~

IR analysis uses the abstract model of 2.5 mW for each accessed 128x64 macro, six read and one written a lookup, which is 17.5 mW at one lookup a cycle. The run-time copy of the macro Liberty carries this model as 3.125 pJ on each enabled rising clock edge. Every power and IR figure that depends on it is an estimate.

Flow guard
~~~~~~~~~~

The view script copies the SRAM views of the installed platform into the build folder and fails if it is asked for a 256x64 view or finds one there. Synthesis and the floorplan both stop with an error if any instance has a master whose name contains ``256x64``. The kit's simulation model of ``fakeregfile_128x64`` does not match its pins, so the project uses its own two-port model (design review, row DR-4).
