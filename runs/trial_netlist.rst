Trial netlist placement
=======================

This run takes the committed RTL (``PTT_ENTRIES`` = 16) through synthesis, floorplan and placement with ``make ci-flow`` on 8 threads, at commit 8b95780. It is the run whose figures the README gives. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 35 ps setup and 8 ps hold uncertainty and ideal clocks, on placement parasitics. The SRAM view is typical only, with 10% derates, so every figure that passes through a macro is an estimate.

.. image:: trial_place.png

The picture shows each unit in its own colour: the macro row (grey) flush with the north edge, ``way_compare`` (orange) in the channels, ``dir_update`` (red) under the centre, ``region_table`` (blue) west, ``pending_table`` (green), ``inv_generator`` (cyan) and ``egress_buffer`` (teal) east, ``mem_link`` (brown) north-east, the request and ack queues (magenta, purple) along the south-west edge and the register port (white) in the west end.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - synthesized cells
     - 50,063, of which 9,597 SLVT (19.2%)
   * - flops, all swapped to ``SDFHx1``
     - 8,426
   * - placed cells, taps excluded
     - 51,248
   * - placed area, macros included
     - 10,680 um2
   * - core and die
     - 286.416 x 71.28 um, 302.4 x 75.6 um
   * - utilization, floorplan and placed
     - 51.88%, 52.31%
   * - setup WNS, TNS, worst slack
     - 0 ps, 0 ps, +14.1 ps
   * - hold worst slack (no clock tree)
     - -7.7 ps
   * - floorplan check
     - 46 passed, 0 failed
   * - early sign-off check
     - lock, placement, exceptions, constrained and sdc pass

OpenROAD's own lines::

    Total cells:                   51248
    Design area 10680 um^2 52% utilization.
    worst slack max 14.06
    worst slack min -7.74

Worst paths
-----------

The worst setup path selects the write-back entry's region row in ``region_table`` and decodes the sharer vector into the 64-bit destination mask that ``inv_generator`` holds::

    Startpoint: u_dir_update.ptt_region[0]$_DFF_P_
    Endpoint: u_inv_generator.g_entry[1].held_mask[0]$_DFF_P_
         6   11.4  180.0   93.9  648.2 ^ u_region_table._5645_/Y (AO21x1_ASAP7_75t_R)
                                1177.1   data arrival time
                                  14.1   slack (MET)

The second family (+14.5 ps) runs from the WB way register through the UP stage's forward match, hit and victim selection into the PTT's valid bits. Both come from the RTL's structure and not from placement: the region row select can move into UP, and the same-set match with WB can be computed one stage earlier, as is already done for the older writes in TC. Neither change is needed for placement, but the clock tree and the routed wires have to fit in the 14 ps, so both are candidates for the first pass to GDS.

The hold misses are on short paths that the clock tree and hold repair will change; they are not judged before the tree.

What was not run
----------------

No clock tree, routing, extraction, fast-corner timing, shift-mode timing in the flow, IR analysis or DRC was run. Scan chains are replaced but not stitched. ``way_compare`` has no fence, because global placement diverged with fences in the channels (GPL-0305), and part of the compare logic of ways 0 and 1 sits outside its channel.
