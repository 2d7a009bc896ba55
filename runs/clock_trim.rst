Clock branch trim: a trial against the register skew
====================================================

The release pass misses the project's register skew target for ``clk_core`` (71.2 ps against 60 ps, routed and extracted at SS). This trial looked for the cause on the release placement and tried one fix in the clock stage. It ran in a scratch checkout of commit e752b51 with the release rebuild's ``3_place.odb`` copied in, ``make cts THREADS=3`` and ``make grt THREADS=3``. Its baseline run reproduced the release pass's clock stage exactly (140 leaves moved, 1,190 hold buffers, +31.19 ps and +8.95 ps). The changed scripts are not committed, and nothing of this trial is in the release.

Cause of the tails
------------------

Grouping the registers by leaf buffer and by clock gate, on the built tree by placement estimate at SS:

- The early tail is one gated branch. The 544 registers below ``u_mem_link.u_send_gate``, at the east end, arrive at 344.1 to 348.4 ps, 35 ps under the median of all registers (381.2 ps). Its gate is clocked at 226.0 ps by a leaf of its own, and the tree builder's estimate of its three SLVT levels below came out short. The balancing of the gated branches never moved it, because no tree net within 12 um arrives near the 261 ps that it needs.
- The late tail is the 16 ``u_region_table.g_region[*]`` branches (1,792 registers, medians 386.6 to 396.4 ps, latest 403.3 ps). Each region's 112 flops spread over the whole region table, so every one of these subtrees has long nets (45 to 75 um at the leaves), and the gate output reaches the registers about 100 ps later, against 67 to 92 ps in other gated branches. Every clock gate is the RVT ``ICGx1_ASAP7_75t_R`` of the RTL wrapper, about 30 ps a gate.
- The macro clock buffers are added after the balancing and after the stage prints its latency line, and their taps put up to 54 um of wire on tree nets. Registers below one ungated leaf moved from 365.4 to 379.9 ps, so that line does not describe the final tree.
- Routing widens the spread: on the rebuild's global routes the same tree spreads 67.9 ps at SS.

The change tried
----------------

A new step after the macro clock buffers swaps cells of early and late branches to twins of another threshold voltage, which keeps every footprint, so no cell or wire moves. A branch more than 5 ps early against the register median gets the LVT or RVT twin of its buffers, a whole level at a time (about +5 ps or +15 ps a level at SS). A branch more than 5 ps late gets the LVT or SLVT twin of its clock gate (about -9 ps or -14 ps). Three passes scale each step by what the branch moved, and a branch that moved away from the median is undone. On this placement it changed 139 branches: 279 buffers went from SLVT to LVT or RVT, and 33 clock gates from RVT to LVT or SLVT.

.. list-table::
   :header-rows: 1

   * - figure (SS unless named)
     - release tree
     - trimmed tree
   * - register latency at the clock stage, placement estimate
     - 344.1 to 403.3 ps (59.2 ps)
     - 362.4 to 393.1 ps (30.7 ps)
   * - hold buffers in the clock stage
     - 1,190
     - 1,172
   * - setup and hold after the stage's repair
     - +31.19 ps, +8.95 ps
     - +28.31 ps, +8.75 ps
   * - register spread on the repaired tree, SS, TT, FF
     - 54.0, 40.8, 35.1 ps
     - 27.7, 29.4, 30.5 ps
   * - global routing: overflow, usage
     - 0, 31.24 %
     - 0, 31.22 %
   * - global routing repair, round 1 and round 2 (setup, hold)
     - -59.2 and 1.9 ps, then 3.0 and 10.0 ps
     - -8.0 and -15.3 ps, then 3.8 and 10.1 ps
   * - hold buffers in global routing
     - 166
     - 214
   * - register spread on the global routes, SS, TT, FF
     - 67.9, 53.0, 44.6 ps
     - 54.7, 49.2, 46.4 ps
   * - worst clock pin slew at TT on the global routes
     - 50.7 ps
     - 46.2 ps

The spreads are the midpoint of the early and late arrival at each register clock pin, as the clock tree check reads them, from a scratch script that is not committed.

On the global routes the new latest registers are ``u_pending_table`` entries 8 and 9, 27 to 30 ps later than the placement estimate gave. The global router took ``clknet_2_1_0_clk_core``, a 96 um net, mostly on M4 with a detour (138 um of M4, 68 um of M5, 14 um of M6), where the release route had run it mainly on M6. Its wire delay rose from 15 to 34 ps. Without those two branches (152 registers) the spread on the global routes would be 35.7 ps. That part belongs to the routing of long clock nets, for example a layer rule for them, not to the clock stage.

Not checked
-----------

- Detailed routing and extraction of the trimmed tree, and the clock tree check on it. The routed skew of the change is unknown.
- Equivalence and scan shift with LVT and SLVT clock gates in the netlist, the SLVT share (about 265 cells leave SLVT), IR drop and sign-off.
- At FF the trim, sized at SS, does not help: the spread on the global routes rose from 44.6 to 46.4 ps.

The trial shows where the skew comes from and halves the placement estimate's spread. It is not taken into the release, because a change to the clock stage needs a full pass to GDS, and the skew target stays open in the pending list.
