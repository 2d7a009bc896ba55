Integrated pass toward release 1.1
==================================

This pass put every change made for release 1.1 so far into one build: the bank select copies, ``scan_en`` timed in shift mode, the global-route margins, the power window, the bank grids and row end straps, the clock stage with the macro clock buffers ahead of the balancing and the threshold-voltage trim, and the ECO that swaps before it repairs. It is ``make signoff THREADS=12`` in a fresh clone of commit 9ac977f with an empty build folder, started at 04:03 UTC. The slew guard and the global-route hold rounds of commit 587b912 and 64d16c1 came later and are not in it.

.. image:: integrated_pass.png

The picture is the routed database before the ECO, drawn by ``scripts/layout_image.py`` from a DEF written from ``5_2_route.odb``, with the cells coloured by unit.

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - this pass
     - release 1.0 (release rebuild)
   * - synthesis
     - 49,688 cells, 19.0 % SLVT
     - 49,696 cells, 19.1 % SLVT
   * - floorplan
     - core 285.768 x 71.28 um, 51.90 %
     - the same
   * - placement, worst setup and hold (estimate)
     - +64.3 ps, +11.3 ps
     - +16.3 ps, +11.4 ps
   * - clock stage, register latency by the placement estimate
     - 348.7 to 423.1 ps before the trim, 373.8 to 413.2 ps after it
     - 344.1 to 403.3 ps
   * - clock stage hold buffers, setup and hold after repair
     - 1,295, +31.35 ps, +6.41 ps
     - 1,190, +31.19 ps, +8.95 ps
   * - global routing usage and overflow
     - 31.42 %, 0
     - 31.24 %, 0
   * - global routing repair, rounds 1 and 2 (setup, hold)
     - -8.1 and +2.9 ps, then +14.8 and -6.8 ps
     - -59.2 and +1.9 ps, then +3.0 and +10.0 ps
   * - global routing hold buffers
     - 616 (534 and 82)
     - 166
   * - detailed routing markers by round
     - 16,714, 1,938, 1,115, 43, 1, 1, 0
     - 15,677, 1,907, 1,043, 26, 2, 1, 1, 0
   * - detailed routing time and wire
     - 1 h 35 min 46 s, 461,231 um
     - 1 h 33 min, 467,272 um
   * - routed and extracted, ECO's first reading (setup, hold, electrical misses)
     - +24.2 ps, -5.2 ps, 0
     - +20.0 ps, -2.8 ps, 4
   * - routed register clock arrival at SS (``check-clock-tree`` on the routed database and its extraction)
     - 334.0 to 375.6 ps, mean 350.1 ps, skew 41.6 ps, PASS
     - 306.2 to 377.5 ps, skew 71.2 ps, FAIL
   * - worst register clock pin slew at TT, routed and extracted
     - 55.7 ps at ``u_region_table.g_region[10].row[77]``
     - 51.9 ps (sign-off)

The routed skew is the first under the plan's 60 ps. The clock check was run on the routed database and its extraction with ``make check-clock-tree CLOCK_TREE_DATABASE=build/flow/5_2_route.odb CLOCK_TREE_SPEF=build/flow/5_2_route.spef``, before the ECO, which does not touch the clock nets. The TT slew comes from a scratch timing session on the same database and SPEF.

The setup gained from the bank select copies: placement's worst setup rose from +16.3 to +64.3 ps, and the routed worst setup is +24.2 ps against +20.0 ps.

What went wrong
---------------

The global-route stage ended with -6.8 ps of hold, below its 15 ps margin, on the port path from ``scan_in[4]`` through its input buffer to ``u_ack_queue.arrival[25]`` SI. Round 2's repair had left it at +18.5 ps. The legalizer then moved the input buffer by 0.54 um, and the incremental router gave its net a shorter route, 22.9 ps less wire delay. The port's reference clock pin was also chosen when the SDC was read, before any parasitics existed, 2.8 ps early (record Clock slew and hold at global routing). Routed and extracted, the same path read -5.2 ps, and the ECO mended it with one hold buffer. It also added four slew buffers to its 10 % margin, so it routes 10 nets. Commit 64d16c1 reads the SDC again after each estimate and adds closing hold rounds, but has not yet been run to the stage's end.

The worst register clock pin slew on the global routes was 61.1 ps at TT, over the 60 ps limit, on a region table leaf whose net the global router took over about 96 um of M3 and M4. The trim was not the cause. Routed and extracted the pin sees 55.7 ps, within the limit but with less margin than release 1.0.

ECO and where the pass stopped
------------------------------

The ECO's one router session routed its 10 nets in five rounds in 66 minutes 44 seconds (776, 720, 720, 2 and 0 markers; 28, 23, 8 and 7 minutes for the first four), again sweeping the whole block over the router's seam markers (record ECO routing of the edits), and stopped on no DRT-1231. Extracted again, the rerouted database read +25.5 ps of setup, +6.0 ps of hold and no slew, capacitance or fanout miss, so the swap stage swapped nothing.

The pass was stopped during the fill and final stages, so that this session could land. Nothing after the ECO ran: no GDS, hand-off views, sign-off or project checks on the final database. The power window, the IR drop of the bank grids, the TT and FF routed skew and the scan enable timing of the new layout are therefore not measured.

Completion and sign-off
-----------------------

In the next session the same command, ``make signoff THREADS=12``, ran again in the same checkout and build folder from 07:37 UTC. Its stages are redone only when their inputs' content changes, so it went on from the ECO's rerouted database through fill, the final stage, GDS, the hand-off views, the sign-off run and the project's checks, and exited 2 at 08:13 UTC. This makes the pass a build that was stopped once and resumed, not one unattended run, and it is not the release run.

Sign-off, ``signoff run signoff/dir_slice.toml -j 12`` inside the target: **SIGNOFF FAIL**, 27 passed, failed ``crossings`` and ``record``.

- ``crossings`` failed in shift mode on three reset crossings with no entry: ``core_rst_n`` and ``cfg_rst_n`` into their synchronizers' first stages. Shift mode now leaves ``scan_en`` free, the crossing check takes it as 0, and so it traces the synchronizers' functional inputs in shift mode as in func, where the configuration lists them. Commit 0eb7950 adds the same entry for shift mode; ``signoff run --only crossings`` on this build then passed 10 of 10 items.
- ``record`` failed on four of its 18 figures, which the release 1.1 changes move on purpose: power 26.56 mW against release 1.0's 22.78 mW (the power window), 386 excepted and 44,795 timed endpoints against 256 and 36,222, and 13 exceptions against 14 (the scan enable timed in shift mode instead of a false path).

Every other check passed. ``signoff run signoff/dir_slice.toml --record -j 3``, run afterwards on the same build in the same checkout with the configuration of commit 0eb7950 (08:15 to 09:12 UTC), gave **SIGNOFF PASS** (28 passed) and wrote its figures to ``runs/signoff.csv``, so that the release run's ``record`` check compares with a layout that has every release 1.1 change but the two of commits 587b912 and 64d16c1. Figures of these sign-off runs, which agree:

.. list-table::
   :header-rows: 1

   * - figure
     - this pass
     - release 1.0 (release rebuild, the build of ``runs/signoff.csv``)
   * - setup, func, SS / TT / FF
     - +25.5 / +212.0 / +284.1 ps
     - +24.6 ps at SS
   * - hold, func, SS / TT / FF
     - +23.8 / +16.2 / +6.8 ps
     - +5.3 ps at FF
   * - setup of ``scan_en`` in shift mode, SS / TT / FF
     - +4,902 / +5,237 / +5,413 ps (to ``u_mem_link.g_slot[29].u_gate.u_icg/SE`` at SS)
     - not timed (case analysis)
   * - worst slew at SS, worst capacitance
     - 283.7 ps, 16.8 fF (limits 320 ps, 23.04 fF)
     - 306.5 ps
   * - register clock pin slew at TT
     - 55.7 ps at ``u_region_table.g_region[10].row[77]``
     - 51.9 ps
   * - port skew of ``clk_core`` at SS, mean register latency
     - 25.4 ps, 350.2 ps
     - 34.7 ps, 343.1 ps
   * - power at TT over the power window
     - 26.56 mW: macros 17.50, clock 3.66, leakage 0.202
     - 22.78 mW over the request window: macros 15.17, clock 3.30, leakage 0.214
   * - static IR drop, VDD / VSS
     - 0.284 % (1.98 mV) / 0.407 % (2.85 mV), worst at the row end macro clock buffers of banks 0 and 6
     - 0.657 % (4.60 mV)
   * - wire, vias, routing and DRC markers
     - 461,099 um, 622,602 vias, 0 and 0
     - 466,696 um, 618,071 vias, 0 and 0
   * - cells placed, cell area, utilization
     - 54,644, 7,670.9 um\ :sup:`2`, 54.70 %
     - 54,151, 7,631.9 um\ :sup:`2`, 54.51 %

Power and drop rest on the abstract macro model and the macros' typical-only views, so they are estimates. The drop is the first under the plan's 0.5 % share of the 2 % limit; the power window draws 17.50 mW of macro power, seven accesses a lookup, against 15.17 mW in release 1.0's window.

The project's checks all passed (``own checks exit 0``): the access count of the power window, the floorplan check and its cases, scan shift through the 16 chains, the four-state reset simulation, the SLVT share, the clock tree check and their bad cases, and the hand-off checks and their cases. The clock tree check on the final database and its extraction at SS gave 39.4 ps (336.2 to 375.7 ps). ``make clock-tree-corners`` (commit 2566c0a), run on the same database afterwards, gave 39.2 ps at TT (256.3 to 295.4 ps) and 42.3 ps at FF (210.3 to 252.6 ps). The same measurement on release 1.0's final database (release rebuild) gave 71.2 ps at SS, 54.3 ps at TT (237.7 to 292.0 ps) and 45.0 ps at FF (200.5 to 245.4 ps), so the FF spread is 2.7 ps narrower than release 1.0's.

Not checked
-----------

- The slew guard (commit 587b912) and the global-route hold rounds (commit 64d16c1), which came after commit 9ac977f.
