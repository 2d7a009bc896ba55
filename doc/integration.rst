Tile integration
================

The directory slice is placed in the strip between the tile's LLC slice (north) and its mesh router (south), with its long edges facing them. The same layout is used in all 64 tiles. The block is 302.4 x 75.6 um with a core of 285.984 x 71.28 um, as derived in the directory slice plan, section Floorplan. That is the outline of the trial netlist placement. It is fixed at RTL freeze and never grows after that.

Ports by edge
-------------

The ports themselves are defined in the interface specification, section Ports. The table below gives their edges and the share of each clock period that the tile may use outside the block.

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 20 20

   * - edge
     - group
     - pins
     - outside, inputs
     - outside, outputs
   * - south
     - router request, ack, response and invalidate links
     - 458
     - 500 ps
     - 560 ps
   * - north
     - LLC order and completion links
     - 132
     - 625 ps
     - 690 ps
   * - west
     - register port on ``clk_cfg``
     - 79
     - 7 ns
     - 7 ns
   * - west
     - ``clk_core``, ``clk_cfg``, ``core_rst_n``, ``cfg_rst_n``
     - 4
     - asynchronous resets
     -
   * - west
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 33
     - shift mode only
     -

Pin order
~~~~~~~~~

The LEF abstract keeps this order. Bus bits ascend from west to east on the north and south edges and from north to south on the west edge. North and south pins are on M5 and west pins on M4, at a pitch of 0.144 um or wider.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - order
   * - south, west to east
     - ``rtr_req_valid``, ``rtr_req_flit``, ``rtr_req_ready``, ``rtr_req_credit``, ``rtr_ack_valid``, ``rtr_ack_flit``, ``rtr_ack_ready``, ``rtr_ack_credit``, ``rtr_rsp_valid``, ``rtr_rsp_flit``, ``rtr_rsp_ready``, ``rtr_inv_valid``, ``rtr_inv_flit``, ``rtr_inv_ready``
   * - north, west to east
     - ``llc_req_valid``, ``llc_req_data``, ``llc_req_ready``, ``llc_cpl_valid``, ``llc_cpl_data``, ``llc_cpl_ready``
   * - west, north to south
     - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``, ``clk_core``, ``clk_cfg``, ``core_rst_n``, ``cfg_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``

The request and ack pins sit under the west half of the south edge and the response and invalidate pins under the east half. The LLC pins are centred on the north edge, over the central gap of the macro row. As placed, the south and west pins are at a pitch of 0.48 um and the LLC pins at 0.192 um. Exact pin positions will be given by the LEF abstract.

Clocks and resets
-----------------

The tile must provide:

- ``clk_core`` at 1.25 ns and ``clk_cfg`` at 20 ns, with no phase relation between them. Both must run while either reset is asserted, because every reset acts synchronously inside the block.
- ``core_rst_n`` and ``cfg_rst_n``, active low. Either may be asserted and released at any time. Each assertion must last at least two cycles of its own clock.
- At power-on, both resets asserted together for at least four ``clk_cfg`` cycles (80 ns). The reset epoch is outside the core reset and is cleared only while both resets are asserted, so a core reset alone never clears it.
- ``scan_en`` held at 0 in functional mode.

What a reset of one domain alone does is specified in the interface specification, section Resets. In scan shift both clocks run at 10 ns and ``scan_en`` is 1. Chain 15 holds the ``clk_cfg`` flops and chains 0 to 14 the ``clk_core`` flops, and every chain inverts.

Tile rules
----------

The slice relies on the tiles, the router and the LLC slice to follow the interface specification. In particular the router must send only while it holds a credit (section Links), the tiles must follow the rules of section Tile rules, and one lookup a cycle holds only while the LLC round trip and traffic mix stay within section Resources and issue.

Latency and throughput
----------------------

The block is built with ``PTT_ENTRIES`` set to 16, so ``ID[7:0]`` reads 16 and at most 16 transactions are in flight. A full PTT answers ``RETRY`` and does not slow the lookups. The workload run of the testbench measures the figures below on the RTL, with every output ready and the LLC round trip within the assumed 24 cycles.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - limit
     - measured
   * - cycles from an accepted request flit to its first invalidate or response flit, without contention
     - at most 8
     - 7
   * - lookups a kilocycle, sustained
     - at least 1,000
     - 1,000

Hand-off views
--------------

You build the views with the make targets below, into ``build/handoff/``, from the final database. ``make handoff`` builds all of them, and the hand-off guide describes each file.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - view
     - make target
     - contents
   * - GDS
     - ``make handoff-gds``
     - Final layout. The kit's ``fakeregfile_128x64`` has no layout, so its twelve instances are empty cells in the GDS.
   * - LEF abstract
     - ``make handoff-lef``
     - Outline, pins in the order above, VDD and VSS pins on the M7 straps, and obstructions on M1 to M7.
   * - Liberty timing model
     - ``make handoff-liberty``
     - One file for the slow corner (SS, 0.63 V, 100 C) and one for the fast corner (FF), each written in a session with only that corner loaded, from an SDC without ``set_driving_cell``. A driving cell on the clock port would be counted into every arc, and with several corners loaded every view would get the slow clock-to-output.
   * - netlist
     - ``make handoff-netlist``
     - Final Verilog netlist with scan.
   * - SPEF
     - ``make handoff-spef``
     - Extracted parasitics for each corner.
   * - SDC
     - ``make handoff-sdc``
     - The block's constraints for the ``func`` and ``shift`` modes.

``make views`` already builds the SRAM views that the flow reads, so it does not build these. Every port path of the block starts or ends at a flop, so no arc of the Liberty model passes through a macro, whose own timing view exists only at the typical corner.

Power
-----

The block's VDD and VSS pins are its M7 straps, each running the full height of the block. The tile's M8 and M9 mesh runs above the block, and the block is fed where its M7 straps cross the tile's M8 straps. Its IR analysis assumes one VDD and one VSS M8 strap every 10.8 um or closer across the whole block. The static IR limit of 2 % per rail is shared between the levels, since their drops add. As the plan derives (section Power grid and IR drop), the tile's mesh may drop 1.5 % from its bumps to the block's feed points, and the block takes the remaining 0.5 %. The block's current is pending from the sign-off power run, which has not run yet. It will rest on the abstract macro power model, so it will be an estimate.

Limits
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - limit
   * - signal routing inside the block
     - M2 to M7
   * - tile routing over the block
     - power only, on M8 and M9
   * - outline
     - frozen at RTL freeze, never grows
   * - placement
     - R0, north edge towards the LLC slice
