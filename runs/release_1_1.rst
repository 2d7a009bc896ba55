Release run of release 1.1
==========================

The release run is ``make signoff THREADS=12`` in a fresh clone of commit 6e8f49c with an empty build folder (``build`` a link to an empty folder under ``/var/cache``), started at 07:35:58 UTC. Nothing was done by hand between its stages. At 09:20 UTC, while the detailed router ran, the checkout was fast-forwarded to commit e92911b, which changes only the sign-off configuration (the shift-mode reset crossings of commit 0eb7950), ``runs/signoff.csv`` (written by the integrated pass's ``--record`` run), the clock tree check's optional corner (commit 2566c0a) and a record. No flow stage reads those files, and every stage is redone when its inputs' content changes, so a clean clone of e92911b builds the same database. The sign-off and the project's checks inside the target ran with them. The target exited 0 at 10:24:14 UTC, after 2 h 48 min.

.. image:: release_1_1.png

The picture is the final layout with fill, drawn by ``scripts/layout_image.py`` from ``6_final.def`` in the GDS stage of this run: the macro row along the north edge, each way's two banks facing across the channel that holds its comparator, and the cells coloured by unit.

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - release run
     - integrated pass (commit 9ac977f)
   * - synthesis, floorplan, placement
     - 49,688 cells; core 285.768 x 71.28 um, 51.90 %; setup +64.3 ps, hold +11.3 ps
     - the same, line for line
   * - clock stage
     - register latency 373.8 to 413.2 ps after the trim (placement estimate), 1,295 hold buffers, +31.35 ps, +6.41 ps
     - the same, line for line
   * - global routing usage and overflow
     - 31.42 %, 0
     - 31.42 %, 0
   * - global routing repair rounds (setup, hold)
     - -9.1 and +7.5 ps, then +11.7 and +14.0 ps; closing hold rounds +2.3, +10.8 and +15.0 ps
     - -8.1 and +2.9 ps, then +14.8 and -6.8 ps; no closing rounds
   * - global routing hold buffers
     - 605 (506, 94, 1, 3, 1)
     - 616 (534, 82)
   * - detailed routing markers by round
     - 17,126, 1,907, 1,080, 27, 1, 0
     - 16,714, 1,938, 1,115, 43, 1, 1, 0
   * - detailed routing time and wire
     - 1 h 25 min 4 s, 461,455 um
     - 1 h 35 min 46 s, 461,231 um
   * - ECO's reading of the routed extraction
     - setup +27.8 ps, hold +4.5 ps, no slew, capacitance or fanout miss: nothing to route, 0 swaps
     - setup +24.2 ps, hold -5.2 ps: 1 hold and 4 slew buffers, one router session of 66 min 44 s

The global-route stage of commit 64d16c1 reads the SDC again after every estimate and closes with hold-only rounds on the final routes. Here it ended at +11.7 ps of setup and +15.0 ps of hold, both at their margins, and the routed database needed no new cell and no routing. That is the normal case the margins aim for; the ECO's reroute (``flow/scripts/eco_route.tcl``) did not run.

Sign-off
--------

``signoff run signoff/dir_slice.toml -j 12`` inside the target: **SIGNOFF PASS**, 29 passed (``record`` 18 of 18 against the integrated pass's record); not applicable: frozen, antenna, rebuilt, levels, faults.

.. list-table::
   :header-rows: 1

   * - figure
     - release run
     - release 1.0 (release rebuild)
   * - setup, func, SS / TT / FF
     - +27.8 / +217.8 / +290.9 ps; worst at SS ``g_way[5].u_way_compare.entry[28]`` to ``u_pending_table.queued[2]``
     - +24.6 ps at SS
   * - hold, func and shift, SS / TT / FF
     - +25.5 / +16.3 / +4.5 ps
     - +5.3 ps at FF
   * - ``scan_en`` in shift mode, setup SS / TT / FF
     - +4,908 / +5,237 / +5,412 ps, to ``u_mem_link.g_slot[29].u_gate.u_icg/SE`` at SS
     - not timed (case analysis)
   * - worst slew at SS, worst capacitance
     - 305.7 ps, 19.2 fF (limits 320 ps, 23.04 fF)
     - 306.5 ps, 18.4 fF
   * - register clock pin slew at TT
     - 50.8 ps at ``u_lookup_issue.g_bank_select[0].u_copy.bank_select``
     - 51.9 ps
   * - port skew of ``clk_core`` at SS, mean register latency
     - 24.4 ps, 350.5 ps
     - 34.7 ps, 343.1 ps
   * - power at TT over the power window
     - 26.56 mW: macros 17.50, clock 3.66, leakage 0.202
     - 22.78 mW over the request window: macros 15.17, clock 3.30, leakage 0.214
   * - static IR drop, VDD / VSS
     - 0.284 % (1.98 mV) / 0.407 % (2.85 mV), worst at the row end macro clock buffers of banks 0 and 6
     - 0.657 % (4.60 mV)
   * - wire, vias, routing and DRC markers
     - 461,456 um, 623,587 vias, 0 and 0
     - 466,696 um, 618,071 vias, 0 and 0
   * - cells placed, cell area, utilization
     - 54,628, 7,669.3 um\ :sup:`2`, 54.70 %
     - 54,151, 7,631.9 um\ :sup:`2`, 54.51 %
   * - coverage, mutants
     - 100 % of lines and branches; 28 of 30 and 19 of 20 (survivors 2, 22 and 98)
     - 100 %; 27 of 30 and 19 of 20

Power and drop rest on the abstract macro model and the macros' typical-only views, so they are estimates. The macro term, 17.50 mW, is seven accesses a lookup at one lookup a cycle, the requirements' model.

Project checks
--------------

``own checks exit 0``: the access count of the power window (6,048 reads and 1,008 writes), the floorplan check and its cases, scan shift through the 16 chains of the final netlist, the four-state reset simulation, the SLVT share, the clock tree check, their bad cases, and the hand-off checks and their cases all passed.

The clock tree check on the final database and its extraction at SS passed: register skew 56.9 ps, insertion 333.3 to 390.2 ps, mean 350.5 ps. ``make clock-tree-corners``, run on the same build after the target had ended, gave 56.0 ps at TT (254.7 to 310.7 ps) and 56.6 ps at FF (210.9 to 267.5 ps). At every corner the latest register is ``u_lookup_issue.g_bank_select[0].u_copy.bank_select``, about 40 ps after the mean.

Release sign-off
----------------

On the same build, in runs of their own:

- ``signoff run signoff/dir_slice.toml --record -j 12 --out build/signoff/record``, 10:27 to 10:46 UTC: **SIGNOFF PASS**, 28 passed (``record`` not applicable in a recording run). It wrote ``runs/signoff.csv``; against the integrated pass's record it moved cell area from 7,670.92 to 7,669.27 um\ :sup:`2`, hold from +6.776 to +4.455 ps, power from 26.5629 to 26.5645 mW, setup from +25.546 to +27.838 ps and wire from 461,099 to 461,456 um.
- ``signoff run signoff/dir_slice.toml --release -j 12 --out build/signoff/release``, 10:46 to 11:05 UTC: **SIGNOFF PASS**, 29 passed, ``record`` 18 of 18 against the record just written; not applicable: frozen, antenna, rebuilt, levels, faults.

What went wrong
---------------

The FF spread, 56.6 ps, is wider than release 1.0's 45.0 ps on its final database, which the respin was to keep. The integrated pass, with the same placement and the same tree, had 42.3 ps at FF; the difference is one leaf net. The leaf ``clkbuf_3_6_0_u_lookup_issue.g_bank_select[0].u_copy.clk`` drives seven registers of the ``u_lookup_issue`` gated branch, five within 11 um of it at x = 171 to 182 um, and the bank select copies of ways 0 and 1 at x = 98 um, 74 um away, where their ways' channels are. The tree builder put them in one cluster, and the clock stage's leaf step moves a leaf only to the centre of its loads, so it cannot shorten that net. Both passes have the cluster; in the release run the global and detailed routes of that net came out longer after the closing hold rounds, and the two copies arrive about 40 ps after the register mean at every corner. The skew still meets the plan's 60 ps at SS, and the copies' paths have setup slack, but the FF target of the respin is missed.

Not checked
-----------

- The register spread at the global-route stage of this run (no scratch session ran on it).
- Hold at the top level with the hand-off views; the views were written and checked against the block's own timing only.
