Runs
====

One row for each run that decided something. WNS, TNS and hold are at the slow corner with ideal clocks until the clock tree is built, and from sign-off once it has run.

.. list-table::
   :header-rows: 1

   * - run
     - source
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis, 32 PTT entries
     - working tree before the first commit
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 10,810 with macros
     - Sizing runs
   * - first placement, 16 entries
     - working tree before the first commit
     - placement
     - -656
     - not kept
     - not kept
     - not routed
     - not run
     - not kept
     - Placed timing: the ack count in write-back
   * - 24 entries
     - working tree before the first commit
     - placement
     - not kept
     - not kept
     - not kept
     - not routed
     - not run
     - 53,248 cells
     - Sizing runs
   * - trial netlist, 16 entries
     - commit 8b95780
     - placement
     - 0 (worst +14.1)
     - 0
     - -7.7
     - not routed
     - not run
     - 10,680 with macros
     - Trial netlist placement
   * - trial netlist, slot write rewritten
     - commit 90214d6, clean clone as in CI
     - placement
     - 0 (worst +42.2)
     - 0
     - -7.7
     - not routed
     - not run
     - 10,657 with macros
     - Trial netlist placement
   * - first full pass, density 0.68
     - working tree of commit f9e829a
     - detailed routing, stopped in its second round
     - 0 (worst +22.0) at global route
     - 0 at global route
     - +7.0 at global route
     - 0
     - 18,716 router markers after one round
     - 11,083 with macros
     - First full pass to GDS
   * - first full pass
     - commit d2e977e, netlist from before 96840e9, two router rounds
     - GDS and the whole sign-off (SIGNOFF FAIL)
     - -10.4 (sign-off, SS)
     - -112 (sign-off, SS)
     - +3.3 (sign-off, FF)
     - 0
     - 2,992 router markers; 13,576 DRC markers
     - 11,098 with macros (7,626 of cells)
     - First full pass to GDS
   * - second full pass, bound 20 router rounds
     - commit 7ea81d7, clean clone
     - detailed routing, stopped in its first round
     - -5.7 at global route
     - -5.7 at global route
     - +2.8 at global route
     - 0
     - not reached
     - 11,113 with macros
     - Second full pass, from a clean checkout
   * - second full pass
     - commit 12b1bbb, clean clone, ``make signoff THREADS=12``
     - GDS, hand-off, the whole sign-off (SIGNOFF FAIL; run again with commit d5c0277's configuration, SIGNOFF OPEN) and the own checks
     - +9.3 (sign-off, SS)
     - 0
     - +1.6 (sign-off, SS)
     - 0
     - 2,051 router markers; 35 DRC markers beyond a stock block's in the sampled windows
     - 11,113 with macros (7,640.8 of cells)
     - Second full pass, from a clean checkout
   * - closure trial, channel cap 80 %, padded legalization, branch balancing
     - working tree of commit ff57835 (the flow of 1e50e25 with one repair at global route)
     - global routing
     - -51.2 at global route
     - -1,216 at global route
     - +0.8 at global route
     - 0
     - not routed
     - 11,100 with macros
     - Closure pass
   * - closure pass
     - commit c85b680, clean clone, ``make signoff THREADS=12`` to the hand-off views; sign-off and own checks from commits 45928eb and 9e913c0 on that build
     - GDS, hand-off, the whole sign-off (SIGNOFF FAIL, then SIGNOFF OPEN with the clock slew row) and the own checks
     - +32.5 (sign-off, SS)
     - 0
     - +7.4 (sign-off, FF)
     - 0
     - no router marker; no DRC marker beyond a stock block's
     - 11,004 with macros (7,632.8 of cells)
     - Closure pass
   * - first release attempt
     - commit 6ebf235, clean clone, ``make signoff THREADS=12``, on another machine of this kind
     - ECO stage, stopped when the machine was shut down during its reroute
     - +0.5 (routed, flow's extraction)
     - not kept
     - -1.7 (routed, flow's extraction)
     - 0
     - no router marker after routing; 1,010 and 709 in the ECO's reroute
     - not kept
     - Release pass
   * - grid variants for the IR share
     - scratch OpenROAD sessions on the closure pass's globally routed database, not committed
     - static IR solves only
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not measured
     - Release pass
   * - release pass
     - commit f4e4f24, clean clone, ``make signoff THREADS=12``; from the ECO stage on, commit 6b667f8 on the same build
     - GDS, hand-off, the whole sign-off (SIGNOFF PASS, 28 passed) and the own checks (clock tree check FAIL, 71.2 ps skew); the ECO's reroute took three router sessions (DRT-1231 twice)
     - +24.6 (sign-off, SS)
     - 0
     - +5.3 (sign-off, FF)
     - 0
     - no router marker; sign-off routing, DRC and LVS pass
     - 11,003 with macros (7,631.9 of cells)
     - Release pass
   * - clock branch trim trial
     - scratch checkout of commit e752b51 with a new trim step in the clock stage, on the release rebuild's placement, ``make cts grt THREADS=3``, not committed
     - global routing
     - +3.8 (global routes, after repair)
     - not kept
     - +10.1 (global routes, after repair)
     - 0
     - not run
     - not measured
     - Clock branch trim
   * - release rebuild
     - commit e752b51, clean clone, ``make signoff THREADS=12`` on another machine of this kind; the ECO's routing seeded with the release pass's two DRT-1231 pins; ``signoff run --record``
     - GDS, hand-off, the whole sign-off (SIGNOFF PASS, 28 passed, figures recorded in ``runs/signoff.csv``) and the own checks (clock tree check FAIL, 71.2 ps skew)
     - +24.6 (sign-off, SS)
     - 0
     - +5.3 (sign-off, FF)
     - 0
     - no router marker; sign-off routing, DRC and LVS pass
     - 11,003 with macros (7,631.9 of cells)
     - Release pass
   * - bank select copies
     - commit e6e12f5, ``make synth THREADS=3``; equivalence against the release 1.0 final netlist
     - synthesis, bench, coverage, mutants and equivalence through sign-off; no layout
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 49,688 cells, 6,484.7 um2 of cells, 8,432 flops
     - Bank select copies
   * - bank grids and row end straps
     - commit 1ae8314 on the release pass's synthesized netlist, ``make floorplan place cts grt THREADS=3``; IR solves in scratch sessions on the release pass's global routes
     - global routing
     - +1.7 (global routes, after repair)
     - 0
     - -0.15 (global routes, after repair)
     - 0
     - not run
     - 11,111 with macros
     - Bank grids and row end straps
   * - ECO routing of the edits, held-net trial
     - commit 1031b5c, ``make eco THREADS=4`` on copies of the release rebuild's stages to ``5_2_route.odb``, then ``make gds`` and ``signoff run --only drc,routing``; taken back in b59b097
     - GDS; routing and DRC checks only (both FAIL)
     - +24.4 (flow's extraction, SS)
     - 0
     - +6.1 (flow's extraction)
     - not rerun (release's routed database)
     - router 93, 6, 3, 0 in one session; sign-off 24 routing and 4 DRC markers between the edits and held wiring
     - not measured
     - ECO routing of the edits
   * - clock skew at its causes
     - commit 96dc423 on the release rebuild's placement, ``make cts grt THREADS=4``; a trunk layer rule on M6 and M7 stopped in the global router's overflow rounds and is not kept
     - global routing
     - +0.4 (global routes, after repair)
     - 0
     - +10.1 (global routes, after repair)
     - 0
     - not run
     - 11,101 with macros (design area at global routing)
     - Clock skew at its causes
   * - clock pin slew and hold at global routing
     - working tree on commit 587b912, ``make cts THREADS=3`` on the integrated pass's placement, then a copy of ``grt.tcl`` on its ``4_cts.odb``
     - global routing, stopped in the third closing hold round
     - +11.7 (global routes, after the second closing round)
     - 0
     - +10.8 (global routes, after the second closing round)
     - not kept
     - not run
     - not kept
     - Clock pin slew and hold at global routing
   * - scan enable in shift mode
     - shift constraints of commit 4da5eaa on the release rebuild's final database, ``signoff run --only timing -j 2``
     - sign-off timing
     - +4,927.1 (``scan_en`` paths, shift, SS)
     - 0
     - +38.7 (``scan_en`` paths, shift, FF)
     - not rerouted
     - not run
     - release's
     - Scan enable timing in shift mode
   * - integrated pass toward release 1.1
     - clean clone of commit 9ac977f, ``make signoff THREADS=12``
     - ECO, stopped in fill and final for the landing
     - +25.5 (after the ECO, extracted); +24.2 before it
     - 0
     - +6.0 (after the ECO, extracted); -5.2 before it
     - 0
     - 0 router markers after 7 rounds
     - 11,143 with macros (design area at global routing)
     - Integrated pass toward release 1.1
   * - integrated pass, completed and signed off
     - the same checkout and build, ``make signoff THREADS=12`` run again from the ECO's database; ``signoff run --record -j 3`` with the configuration of commit 0eb7950
     - sign-off: 27 passed, crossings and record failed; then SIGNOFF PASS (28 passed) with ``--record``
     - +25.5
     - 0
     - +6.8 (FF)
     - 0
     - 0
     - 7,670.9 cells, 22,861.4 die
     - Integrated pass toward release 1.1, section Completion and sign-off
   * - release run of release 1.1
     - clean clone of commit 6e8f49c, fast-forwarded to e92911b during detailed routing, ``make signoff THREADS=12``, exit 0; then ``--record`` and ``--release`` on the same build
     - sign-off: SIGNOFF PASS (29 passed), own checks pass
     - +27.8
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 7,669.3 cells, 22,861.4 die
     - Release run of release 1.1
   * - clock leaf split after release 1.1
     - branch h-split (commit 1bdc786) on a copy of the release run's build, ``make cts grt route THREADS=12``
     - detailed routing and extraction, clock tree check (no ECO)
     - +8.3 (global routes)
     - not kept
     - +15.0 (global routes)
     - 0
     - 0 router markers after 8 rounds
     - not kept
     - Clock leaf split after release 1.1
   * - order-slot bench, 48 PTT entries
     - ``make bench-48`` on commit 75d5a90, with the RTL of fa7f9a2 and with the fixed RTL
     - RTL simulation
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not built
     - Order slots above 32 PTT entries
   * - release run of release 1.2, two stopped starts
     - clean clones of commits 1b8b5c0 and b111c4d, ``make signoff THREADS=12``, stopped by hand in global routing and in synthesis
     - global routing (first start)
     - not kept
     - not kept
     - not kept
     - not kept
     - not run
     - not kept
     - Release run of release 1.2
   * - release run of release 1.2
     - clean clone of commit e6fddfb, ``make signoff THREADS=12``, exit 0; then ``--record`` and ``--release`` on the same build
     - sign-off: SIGNOFF PASS (29 passed), own checks pass
     - +24.3
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 7,723.3 cells, 22,861.4 die
     - Release run of release 1.2
   * - ECO reroute from the kept guides, forced ECO
     - commit db3acfc on a copy of the release run of release 1.2's build, scratch ``eco.tcl`` with hold target and floor 12 ps, ``make eco gds THREADS=12``, then ``signoff run -j 12``; a first trial with the old script plus the wire removal gave the same figures
     - sign-off, SIGNOFF PASS (29 passed)
     - +27.4 (sign-off, SS)
     - 0
     - +11.4 (sign-off)
     - not rerun (release's global routes, with the edits' incremental routes)
     - router 15,833, 1,897, 1,124, 20, 0 in one session of 35 min 44 s; sign-off routing and DRC pass
     - 7,724.8
     - ECO routing of the edits
