Placed timing: the ack count in write-back
==========================================

The first placement at ``PTT_ENTRIES`` = 16 (working tree before the first commit, ideal clocks, slow corner) failed setup badly on one path family. The worst path started at the write-back stage's region number, selected the region's row of 16 tile IDs in ``region_table``, decoded the sharer vector into the 64-bit destination mask, and then took the population count of the mask into the PTT's ack counter, all in the WB cycle.

.. list-table::
   :header-rows: 1

   * - path
     - slack before repair
     - slack after repair
   * - ``ptt_region`` to ``u_pending_table.acks`` through the 64-bit count
     - -1,363 ps
     - -656 ps

No placement or repair setting can remove about 40 levels of logic from one 1.25 ns cycle, so the fix was in the RTL. ``dir_update`` now registers the destination mask and the PTT index at the end of WB, and the count is taken one cycle later, when the PTT entry is armed with its ack count, order and response flags. No ack can reach the PTT before that cycle, because the invalidate itself leaves the slice later still. The first flit still appears 7 cycles after its request, within the bound of 8.

After the change the same family starts at ``ptt_region`` and ends at ``u_inv_generator`` with the mask alone, at +14.1 ps in the committed design (see the record of the trial netlist placement). The placed reports of the failing run were not kept.
