Trial netlist placement
=======================

This run takes the committed RTL (``PTT_ENTRIES`` = 16) through synthesis, floorplan and placement with ``make ci-flow`` on 8 threads, in a clean clone of commit 90214d6 run as CI runs it. It is the run whose figures the README gives. The same run in a clean clone of commit 4bda8ca, which changes only the testbench, gave the same figures to the last digit. An earlier run of the same flow at commit 8b95780, before the region slot write was rewritten, is listed beside it. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 35 ps setup and 8 ps hold uncertainty and ideal clocks, on placement parasitics. The SRAM view is typical only, with 10% derates, so every figure that passes through a macro is an estimate.

.. image:: trial_place.png

The picture shows each unit in its own colour: the macro row (grey) flush with the north edge, ``way_compare`` (orange) in the channels, ``dir_update`` (red) under the centre, ``region_table`` (blue) west, ``pending_table`` (green), ``inv_generator`` (cyan) and ``egress_buffer`` (teal) east, ``mem_link`` (brown) north-east, the request and ack queues (magenta, purple) along the south-west edge and the register port (white) in the west end.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - 90214d6
     - 8b95780
   * - synthesized cells
     - 49,695, of which 9,423 SLVT (19.0%)
     - 50,063, of which 9,597 SLVT (19.2%)
   * - flops, all swapped to ``SDFHx1``
     - 8,426
     - 8,426
   * - placed cells, taps excluded
     - 50,855, of which 14.6% SLVT
     - 51,248, of which 14.9% SLVT
   * - placed area, macros included
     - 10,657 um2
     - 10,680 um2
   * - core and die
     - 285.984 x 71.28 um, 302.4 x 75.6 um
     - 286.416 x 71.28 um, 302.4 x 75.6 um
   * - utilization, floorplan and placed
     - 51.89%, 52.28%
     - 51.88%, 52.31%
   * - setup WNS, TNS, worst slack
     - 0 ps, 0 ps, +42.2 ps
     - 0 ps, 0 ps, +14.1 ps
   * - hold worst slack (no clock tree)
     - -7.7 ps
     - -7.7 ps
   * - floorplan check
     - 46 passed, 0 failed, both bad cases fail
     - 46 passed, 0 failed
   * - early sign-off check
     - lock, placement, exceptions, constrained and sdc pass
     - the same

OpenROAD's own lines at 90214d6::

    Total cells:                   50855
    Design area 10657 um^2 52% utilization.
    worst slack max 42.16
    worst slack min -7.74

Worst paths
-----------

At 90214d6 the worst setup path runs from the write-back stage's valid bit through the UP stage's same-set forward match, hit and victim selection and the PTT allocation into the PTT's response flags::

    Startpoint: u_dir_update.wb_write$_SDFF_PN0_
    Endpoint: u_pending_table.answered[3]$_SDFFE_PP0P_
                                1148.7   data arrival time
                                  42.2   slack (MET)

The next family (+59.9 ps) starts at the write-back entry's region number and ends in the LLC order queue of ``mem_link``. At 8b95780 the worst path (+14.1 ps) selected the region's row of tile IDs in ``region_table`` and decoded the sharer vector into the destination mask that ``inv_generator`` holds; the rewritten slot write changed how that row select was synthesized. These paths come from the RTL's structure, not from placement: the same-set match with WB can be computed one stage earlier, as is already done for the older writes in TC, and the region row can be selected in UP. Neither change is needed for placement, but the clock tree and the routed wires have to fit in the margin, so both are candidates for the first pass to GDS.

The hold misses are on input ports into the ack queue's arrival register (``rtr_ack_flit`` with a minimum input delay of 0), which hold repair must fix once the clock tree's insertion delay is known; hold is not judged before the tree.

What was not run
----------------

No clock tree, routing, extraction, fast-corner timing, shift-mode timing in the flow, IR analysis or DRC was run. Scan chains are replaced but not stitched. ``way_compare`` has no fence, because global placement diverged with fences in the channels (GPL-0305), and part of the compare logic of ways 0 and 1 sits outside its channel.
