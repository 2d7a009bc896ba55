Release pass
============

This record covers the changes made after the closure pass, the trials that decided them, and the release pass: ``make signoff THREADS=12`` from a clean clone with an empty build folder, then ``signoff run signoff/dir_slice.toml --release`` on that build. Every figure that passes through an SRAM macro rests on its typical-only view, and every power and IR figure rests on the abstract macro model, so both are estimates.

Changes after the closure pass
------------------------------

- Clock leaves at their registers (commit b52c64d). The tree builder places each leaf buffer at its branch point, and where that point falls on a macro the buffer is legalized at the macro's edge. In the closure pass one such leaf stood 40 um from its seven ``u_lookup_issue`` registers, whose clock pins then saw 89.1 ps of slew at TT against 60 ps. The clock stage now moves every leaf that drives only registers and clock gates and stands more than 10 um from the centre of its loads onto the load nearest that centre, before the gated branches are balanced. On the closure placement 140 leaves moved and the register latencies stayed at 344.1 to 403.3 ps by the placement estimate (median 380.5 ps).
- Slew and capacitance with a margin (commit b52c64d). Global routing and the ECO stage repair slew and capacitance to a margin of 10 %, because the ECO's reroute moved two pins that had stood within the 320 ps limit to 321.9 ps in the closure pass.
- ECO timed on a new extraction (commit b52c64d). The ECO stage writes its routed result, which is extracted again and timed by ``flow/scripts/eco_swap.tcl``. That script swaps the driver of any slew, capacitance or fanout miss that is left to its SLVT twin, which needs no new routing, unless hold would fall below the smaller of its value before and 5 ps. Run on the closure pass's final database and its SPEF, the script read ``eco: rerouted worst setup 32.5 ps, hold 7.2 ps, 2 slew, capacitance or fanout violations`` and swapped no driver, because both pins hang on ``g_way[5].u_way_compare.u_decode._261_``, which is already the SLVT ``XNOR2x1_ASAP7_75t_SL``. The margin above is the fix for those two pins; the swap is for misses on LVT and RVT drivers.
- Timing models without the SDC's port load (commit 82c2af1). ``write_timing_model`` had built the SDC's 5 fF output load into the output tables, so that the slow model gave 553.0 ps from ``clk_core`` to ``rtr_rsp_valid`` against 538.3 ps in the block's own timing at the same load. The model session now leaves ``set_load`` out with ``set_driving_cell``, and the model check measures every arc on the block's netlist and SPEF as well and holds the model to it within the larger of 5 ps and 2 %. On the closure pass's views rebuilt this way every arc agreed within 0.7 ps; the old models failed all five output arcs at each corner.
- ECO routing in sessions of its own (commit 6b667f8), below.

The grid for the block's IR share
---------------------------------

The block's static drop in the closure pass, 0.656 % at one request lookup a cycle, is over the 0.5 % share that the plan gives it. The grid of the closure pass's globally routed database was rebuilt in scratch OpenROAD sessions with changed straps and solved with ``analyze_power_grid``, the closure sign-off's instance power over the request window, and the same feed points. The scratch solver read 4.63 mV on VDD and 5.80 mV on VSS on the grid as built (sign-off on the final database: 4.59 mV on VSS). No script of these solves is committed; they ran outside the repository.

.. list-table::
   :header-rows: 1

   * - grid variant (strap width in um, pitch where changed)
     - VDD (mV)
     - VSS (mV)
   * - as built
     - 4.63
     - 5.80
   * - M5 0.216, M6 0.576 at 2.7 um
     - 3.83
     - 4.61
   * - M5 0.312, M6 0.864, M7 1.088
     - 3.80
     - 4.63
   * - M5 0.312, M6 0.576, M7 0.544 at 5.4 um
     - 3.63
     - 4.59
   * - the same with M6 at 2.7 um
     - 3.56
     - 4.37

The best variant takes the VSS drop down by a quarter, which scaled from the sign-off's 0.656 % gives about 0.49 %: just under the share, with no margin, for half of M6, which carries 30 % of the signal demand. With the wider-strap solves on the second pass's layout (record Closure pass), these are the third and fourth layouts of attempts on the grid. The grid is left as built, and the share stays open in the pending list.

The first release attempt
-------------------------

A clean clone of commit 6ebf235 ran ``make signoff THREADS=12`` on another machine of this kind. Its clock stage moved the same 140 leaves, took 1,190 hold buffers and met setup with +31.19 ps and hold with +8.95 ps; global routing had no overflow; the router reached no marker in eight rounds (1 hour 53 minutes); and the ECO stage read the routed database at +0.5 ps of setup, -1.7 ps of hold and 17 slew misses. Its reroute of the edits ran the router's rounds over the whole block again (1,010 and 709 markers after the first two, about 50 and 25 minutes) and was still running when the machine was shut down. Nothing of that build was kept.

The release pass
----------------

A clean clone of commit f4e4f24 (flow inputs equal to 6ebf235's, hand-off scripts of 82c2af1) ran ``make signoff THREADS=12`` on an empty build folder from 09:44 UTC. It stopped in the ECO stage. The clone was then brought to commit 6b667f8, which changes only the ECO stage, and ``make signoff THREADS=12`` went on from the routed database, since no earlier stage's inputs had changed.

Figures of the stages, from the flow's logs:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis and floorplan
     - 6,485.5 um2 of cells, scan swap +614.3 um2 for 8,426 flops, taps 120.4 um2, macros 3,370.8 um2; core 285.768 x 71.28 um, die 302.4 x 75.6 um, utilization 51.90 %; 16 chains, 15 of 557 or 558 ``clk_core`` flops and one of 65 ``clk_cfg`` flops
   * - clock tree
     - 140 leaf buffers moved; register latency 344.1 to 403.3 ps by the placement estimate (median 380.5 ps); 1,190 hold buffers; setup +31.19 ps, hold +8.95 ps after the stage's repair
   * - global routing
     - no overflow, 31.24 % of the derated capacity (M2 56.2 %, M3 51.0 %, M4 46.1 %, M5 18.0 %, M6 30.6 %, M7 1.4 %); repair round 1 ``grt: round 1, worst setup -59.2 ps, hold 1.9 ps on the routed edits``, round 2 ``grt: round 2, worst setup 3.0 ps, hold 10.0 ps on the routed edits`` (166 hold buffers over both rounds)
   * - detailed routing
     - no marker after eight rounds (15,677, 1,907, 1,043, 26, 2, 1, 1, 0), 467,272 um, 33 minutes 46 seconds on 12 threads
   * - ECO, on the routed database's extraction
     - ``eco: routed worst setup 20.0 ps, hold -2.8 ps, 4 slew, capacitance or fanout violations``; repair_design inserted 26 buffers on 21 nets and resized one cell, setup repair found no violation, hold repair inserted one buffer; ``eco: 50 nets to route again``

The first routing of the edits (commit f4e4f24, one session) ran the router's first round over the whole block (717 markers, 8 minutes 37 seconds) and stopped four seconds into the second with ``[ERROR DRT-1231] Pin u_pending_table.g_entry\[12\].held_opcode\[0\]$_DFF_P_/D does not have access point``, on a flop that the ECO had not touched. The routed database had routed that pin, and the router's pin access had found an access point for every pin at the start of the session (``#stdCellPinNoAp = 0``). Commit 6b667f8 moves the routing of the edits into ``flow/scripts/eco_route.tcl``, which runs in a session of its own. On DRT-1231 it writes the pin to ``eco_access.txt`` and exits with status 3, and ``flow.mk`` runs it again, at most five times, each session first taking the wires off every net of the cells named so far. In the release pass the first session stopped at the same pin, in the same round (1,041 and 717 markers after the first two rounds), and the second took the wires off that flop's five nets and routed again.

The second session stopped in the same second round with ``[ERROR DRT-1231] Pin u_ack_queue.g_entry\[0\].held\[24\]$_DFF_P_/SI does not have access point``, again on a flop that the ECO had not touched. The third session took the wires off both flops' nets and routed to no marker (1,068, 715, ..., 0). Each session takes about 20 minutes to reach the second round, and the pin that stops the router moves, so clearing the named cell is a workaround that needed three sessions here, not a fix of the cause.

The new extraction of the rerouted database read ``eco: rerouted worst setup 24.6 ps, hold 5.3 ps, 0 slew, capacitance or fanout violations`` and ``eco: 0 drivers swapped, worst setup 24.6 ps, hold 5.3 ps, 0 violations left``. Fill, the final stage, the GDS and the hand-off views followed, and ``make signoff`` ended at 16:14 UTC with:

::

    SIGNOFF PASS dir_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    own-checks: check-floorplan PASS
    own-checks: check-floorplan-cases PASS
    own-checks: checks FAIL
    own-checks: checks-cases PASS
    own-checks: check-handoff PASS
    own-checks: check-handoff-cases PASS

``checks`` failed on the clock tree check alone:

::

    check-clock-tree: clk_core insertion delay over 8361 register sinks: min 306.2 ps, mean 343.1 ps, max 377.5 ps
    check-clock-tree: FAIL clk_core skew over all register sinks 71.2 ps is above 60 ps

Figures of the sign-off of the release pass (``signoff run signoff/dir_slice.toml -j 12``, inside ``make signoff``, commit 6b667f8's configuration):

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, worst of modes and corners
     - +24.6 ps, ``u_dir_update.ptt_region[1]`` to ``u_dir_update.arm_mask[18]`` at SS
   * - hold, worst
     - +5.3 ps, ``u_dir_update.response[24]`` to ``g_bank[7].u_bank.u_macro/wen_in`` at FF
   * - slew and capacitance at SS
     - no pin over; worst slew 306.5 ps at ``u_dir_update._1115_/B`` against 320 ps
   * - clock pin slew at TT
     - 51.9 ps at worst against 60 ps, no pin over
   * - clock arrival at the port registers
     - ``clk_core`` mean 343.1 ps at SS, 265.4 ps at TT, 223.1 ps at FF; port register spread 34.7 ps at SS
   * - static IR drop, request window
     - 0.657 % (4.60 mV) on VSS, 0.595 % (4.16 mV) on VDD, against 2 %; estimates
   * - power at TT, request window
     - 22.78 mW, of which 15.17 mW macros and 3.30 mW clock; estimates
   * - cells, area, wire
     - 49,696 synthesized; 7,631.9 um2 of cells; 466,700 um of wire; utilization 52.64 % (floorplan check); SLVT 16.1 % final, 19.1 % synthesized
   * - routing, DRC, LVS
     - pass: no marker, nothing missing from the GDS, no cell differs
   * - bench figures
     - 1,000 lookups a kilocycle in the mixed and request windows, latency 7 cycles

The leaf placement closed the clock pin slew (89.1 ps at 7 pins in the closure pass, 51.9 ps now) and the 10 % margin closed the slew pins (321.9 ps, now 306.5 ps at worst). The register skew came down from 76.3 to 71.2 ps and stays over its 60 ps target. The block's drop, 0.657 %, is unchanged from the closure pass and over its 0.5 % share.

The release sign-off, ``signoff run signoff/dir_slice.toml --release -j 12`` on the same build, is given in the README with its verdict. A first call with ``--record`` as well was refused by the command (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), so ``runs/signoff.csv`` kept the closure pass's figures until the release rebuild below recorded its own.

The release rebuild
-------------------

To record the figures in ``runs/signoff.csv`` and to rebuild the views for the documents, a clean clone of the release commit e752b51 ran ``make signoff THREADS=12`` on an empty build folder on another machine of this kind, from 17:51 UTC. Every stage gave the figures of the release pass above: the clock stage moved the same 140 leaves (344.1 to 403.3 ps, median 380.5 ps), took 1,190 hold buffers and ended at +31.19 ps and +8.95 ps; global routing repaired to -59.2 and 1.9 ps, then 3.0 and 10.0 ps; the router reached no marker in eight rounds with the same counts (15,677, 1,907, 1,043, 26, 2, 1, 1, 0) and 467,272 um, in 1 hour 33 minutes on this slower machine; and the ECO stage read ``eco: routed worst setup 20.0 ps, hold -2.8 ps, 4 slew, capacitance or fanout violations`` and wrote ``eco: 50 nets to route again``.

The ECO's routing was shortened by hand. In the release pass the first two router sessions had stopped with DRT-1231 at ``u_pending_table.g_entry\[12\].held_opcode\[0\]$_DFF_P_/D`` and then at ``u_ack_queue.g_entry\[0\].held\[24\]$_DFF_P_/SI``, about an hour each on this machine. Once the first session had started, ``make`` was stopped, those two pins were written to ``build/flow/eco_access.txt``, and ``eco_route.tcl`` ran once with the flow's settings and 12 threads, as the third session of the release pass had. It took the wires off both flops' five nets each and routed to no marker in four rounds (1,068, 717, 715, 0; 59 minutes). Afterwards the first session was run unseeded on a copy of the same ``5_3_eco_edits.odb``, with the same 12 threads, and it stopped as in the release pass: 1,041 and 717 markers after the first two rounds, then ``[ERROR DRT-1231] Pin u_pending_table.g_entry\[12\].held_opcode\[0\]$_DFF_P_/D does not have access point`` at the start of the third (42 minutes). The second session was not run again. The stage's extraction and driver swap then ran by hand with the flow's commands and read ``eco: rerouted worst setup 24.6 ps, hold 5.3 ps, 0 slew, capacitance or fanout violations`` and ``eco: 0 drivers swapped``, as in the release pass, and ``make gds handoff THREADS=12`` went on from that database.

The sign-off ran as ``signoff run signoff/dir_slice.toml --record -j 11`` beside ``make own-checks THREADS=4``, in place of the sign-off inside ``make signoff``:

::

    SIGNOFF PASS dir_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    own-checks: check-floorplan PASS
    own-checks: check-floorplan-cases PASS
    own-checks: checks FAIL
    own-checks: checks-cases PASS
    own-checks: check-handoff PASS
    own-checks: check-handoff-cases PASS

Every figure of the sign-off table above came out the same: setup +24.6 ps, hold +5.3 ps, slew 306.5 ps, clock pin slew 51.9 ps, port register spread 34.7 ps at a mean of 343.1 ps, drop 0.657 % on VSS and 0.595 % on VDD, 22.78 mW, 7,631.9 um\ :sup:`2`, and a clean routing, DRC and LVS. ``checks`` failed on the clock tree check alone, with the same 306.2 to 377.5 ps and 71.2 ps of skew. The scan shift simulation passed on all 16 chains, and ``check-handoff`` passed with every model arc within 0.7 ps of the block's own timing (Hand-off views, section Model check of release 1.0). ``runs/signoff.csv`` now holds this run's figures, which differ from the closure pass's in setup, hold, cell area, wire length and power.

Then ``signoff run signoff/dir_slice.toml --release -j 14`` on the same build compared the figures with that record and ended with:

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Open after the pass
-------------------

- The register skew of ``clk_core``, 71.2 ps against 60 ps (the project's clock tree target), in the pending list. Attempts so far: the SLVT tree, the balancing of the gated branches at the tree stage, and the leaf placement of this pass, with the tree-stage trials of the closure pass.
- The block's IR share, 0.657 % against 0.5 %, in the pending list, with the grid variants above.
- The ECO's reroute needs up to three router sessions because of DRT-1231 on untouched pins; its cause is not found.
- Seen and left alone: the global routing repair of this pass read -59.2 ps after its first round against -23.3 ps in the first release attempt on the other machine, with the same clock stage result (1,190 hold buffers, +31.19 ps and +8.95 ps); both ended positive after the second round.
