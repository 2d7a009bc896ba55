First full pass to GDS
======================

This pass takes the frozen RTL through every stage to GDS and runs the whole sign-off on the result. The flow scripts are those of commit d2e977e, with two exceptions: the netlist is the one that synthesis gave before commit 96840e9 (the same file as at commit 4bda8ca), and the detailed router was stopped after two rounds (``DRT_END_ITERATION=1``) so that the pass would finish within the working day. Placement, clock tree and global routing ran on 6 threads, the later stages on 14. The sign-off run is ``signoff run signoff/dir_slice.toml -j 10 --record``. Every figure that passes through an SRAM macro rests on its typical-only view and is an estimate.

.. image:: first_pass.png

The picture is the final layout with its fillers (dark grey), coloured by unit as in the trial netlist placement.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement (density 0.60)
     - worst setup slack +32.4 ps, hold +11.3 ps (ideal clocks), 10,709 um2 with macros
   * - clock tree
     - 1,102 hold endpoints, 1,474 hold buffers; after repair setup +7.0 ps, hold +7.1 ps (placement parasitics), 11,093 um2
   * - global routing
     - no overflow, 26.0 % of the capacity used; after repair setup WNS -23.7 ps, TNS -216 ps, hold +5.2 ps, 11,098 um2
   * - detailed routing, 2 rounds
     - 18,735 markers after the first round (29 min 55 s), 2,992 after the second (42 min 7 s)
   * - ECO
     - skipped: the stage repairs timing only on a route without markers
   * - fill and final
     - 302,576 fillers; the flow's timing on extracted wires gives setup WNS -10.4 ps, TNS -112 ps and hold +1.1 ps
   * - GDS
     - streamed with the platform's layer map, the macros empty cells

The router's markers after its second round were mostly end-of-line keep-out (1,366) and metal spacing (635), nearly all on M2 and M3, with 156 shorts. The first pass at a placement density of 0.68 (working tree of commit f9e829a) was stopped in the middle of its second round, with 18,716 markers after the first round and 14,382 half-way through the second.

Sign-off
--------

The run's verdict was SIGNOFF FAIL: 19 checks passed, and rtl, routing, power, ir, drc, lvs, slack, clocks and electrical failed. Each miss is a row of ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants
     - pass; 100 % of 650 lines and 270 branches, mutants 27 of 30 and 19 of 20
   * - gatesim
     - pass, all 11 runs on the synthesized and the final netlist from three random starts and from all ones
   * - size, structure, equiv, crossings
     - pass; 49,695 synthesized cells, 177 constant outputs and 127 unread inputs listed, 64 crossings
   * - rtl
     - fail: synthesis widened the PTT's ``acks`` memory and renamed its flops, so 7 registers differ and 1,067 registers and 96 macro inputs behind them stay unmatched (fixed in commit 96840e9 for the next pass)
   * - placement, macros, grid
     - pass; 54,163 placed cells, 7,626 um2 of cells, 54.4 % utilization
   * - routing
     - fail: 27,063 markers; no wire has a patch, since the ECO stage wrote its database after an extraction
   * - drc
     - fail: 13,576 markers beyond a stock block's, 12,286 of them V1 enclosure by M2, and 7 wires missing from the GDS
   * - lvs
     - fail: 117 shorts and the same 7 wires
   * - power, ir
     - did not run: the configuration gave the macros a fixed power of zero, which the check refuses. Run again on the same layout with commit 232be1b's configuration (``--only power,ir``), both passed: 9.25 mW at the typical corner over the whole workload run (3.94 mW of it macros, an estimate), static drop 0.696 % (4.87 mV)
   * - slack
     - fail: setup -10.4 ps on 16 endpoints (TNS -0.112 ns) in ``func`` at SS; hold +3.3 ps at FF; shift setup +5.48 ns
   * - clocks
     - fail: one clock pin at 62.2 ps slew against 60 ps at TT; clock latency 384.9 ps at SS, port skew 25.3 ps
   * - electrical
     - fail: 5 pins over the 320 ps slew limit, worst 367.8 ps
   * - sdc, constrained, exceptions, corners, parasitics, goals
     - pass; 1,000 lookups a kilocycle and 7 cycles latency

The project's own checks on the same results: ``scan-shift`` passed on the final netlist (16 chains, 557 or 558 flops each and 65 on ``clk_cfg``), ``reset-xcheck`` passed (1,405 samples of 10 control outputs), ``check-slvt`` passed (13.8 % of the final cells, 19.0 % synthesized), ``check-bench-figures`` passed, and ``check-clock-tree`` failed, with a register skew of 62.9 ps and an insertion delay of 349.2 to 412.0 ps on ``clk_core`` against targets of 60 ps and 400 ps. The macro clock pins arrived between 29.5 ps ahead of and 53.6 ps behind the register mean, not the 60 ps ahead that the tap choice aimed at. ``make handoff`` built every view from this database, and ``check-handoff`` passed.

Causes and fixes
----------------

The router's patches were lost because the ECO stage extracted parasitics and then wrote its database, and extraction drops the patches. Commit 232be1b extracts for the ECO in a session of its own. The ``rtl`` failure comes from synthesis and not from the design: the final netlist passed ``equiv`` against the synthesized one, both passed gate simulation, and on the globally routed database of this pass the check passed with the ``acks`` registers kept out of the name pairing (a trial configuration that was not committed). The power section gave the macros a fixed power of zero, which the power check refuses, so commit 232be1b drops it and the macros' access energy comes from their Liberty.

Not run in this pass: the ECO (the route had markers), and ``make signoff`` from a clean checkout. The power figure averages the whole workload run, reset and set-up included, because the configuration gives no window.
