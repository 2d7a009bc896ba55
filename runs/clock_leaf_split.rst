Clock leaf split after release 1.1
==================================

Release 1.1's release run missed one target of the respin: its routed register spread at FF was 56.6 ps against release 1.0's 45.0 ps. The latest registers were the bank select copies of ways 0 and 1, which the tree builder had put in one cluster with five registers 74 um away (record Release run of release 1.1, section What went wrong). This run tries the fix at that cause, after the release and not in it.

Change
------

The clock stage (``flow/scripts/cts.tcl``), after the leaf buffers are moved to their loads, now splits a leaf whose loads lie far apart. The loads of a leaf that lie more than 25 um (Manhattan) from it, on the west or the east side, go to a twin of the leaf, driven from the leaf's own input net and placed at the load nearest their centre, so they keep the leaf's level of the tree. The balancing and the threshold-voltage trim run afterwards as before.

Run
---

Branch ``h-split``, a copy of the release run's build folder up to placement, then ``make cts THREADS=12`` and ``make grt THREADS=12`` with the new clock stage; the placement is the release run's, line for line. The spreads are the register clock arrivals of ``clk_core`` as the clock tree check reads them, each corner in a session of its own, with the global routes estimated by ``estimate_parasitics -global_routing`` in a scratch copy of the check script that is not committed; the release run's global-route database was measured the same way.

.. list-table::
   :header-rows: 1

   * - figure
     - release run (release 1.1)
     - with the leaf split
   * - leaf twins added
     - none
     - 93, 72 of them for a single register
   * - clock stage: register latency after the trim (placement estimate)
     - 373.8 to 413.2 ps
     - 369.9 to 412.8 ps
   * - clock stage: hold buffers, setup and hold after repair
     - 1,295, +31.35 ps, +6.41 ps
     - 1,318, +38.90 ps, +7.12 ps
   * - global routing usage and overflow
     - 31.42 %, 0
     - 31.43 %, 0
   * - global routing repair rounds (setup, hold)
     - -9.1 and +7.5 ps, then +11.7 and +14.0 ps; closing hold rounds to +15.0 ps
     - -55.2 and +8.0 ps, then +8.3 and +15.0 ps; no closing round needed
   * - global routing hold buffers
     - 605
     - 672
   * - register spread on the global routes, SS
     - 53.2 ps (366.9 to 420.1 ps), latest ``u_lookup_issue.g_bank_select[0].u_copy.bank_select``
     - 42.5 ps (367.9 to 410.4 ps), latest ``u_cfg_regs.cycle_count[30]``
   * - register spread on the global routes, TT
     - 54.2 ps (279.6 to 333.8 ps)
     - 42.7 ps (280.3 to 323.0 ps)
   * - register spread on the global routes, FF
     - 57.3 ps (229.9 to 287.2 ps)
     - 43.6 ps (232.4 to 275.9 ps)

On the global routes the split removes the late bank select copies and narrows the spread by 10.7 to 13.7 ps at every corner; FF comes to 43.6 ps, under release 1.0's routed 45.0 ps. It costs 93 buffers and 90 more hold buffers, and the global-route stage ended 1.7 ps under its 10 ps setup margin (+8.3 ps).

The database was then routed with ``make route THREADS=12`` (1 h 21 min, 16,728, 1,844, 1,183, 21, 5, 4, 4 and 0 markers) and extracted with the flow's extraction script. The clock tree check on the routed database and its extraction, before any ECO, passed at every corner:

.. list-table::
   :header-rows: 1

   * - corner
     - release run (final database)
     - with the leaf split (routed, before the ECO)
   * - SS
     - 56.9 ps, 333.3 to 390.2 ps
     - 45.3 ps, 336.0 to 381.3 ps
   * - TT
     - 56.0 ps, 254.7 to 310.7 ps
     - 43.7 ps, 256.2 to 299.9 ps
   * - FF
     - 56.6 ps, 210.9 to 267.5 ps
     - 43.2 ps, 212.4 to 255.7 ps

The routed FF spread, 43.2 ps, is under release 1.0's 45.0 ps. The latest register at SS is now ``u_egress_buffer.rtr_rsp_flit[25]``. The ECO's reading, fill, GDS and sign-off did not run on this database; setup and hold after routing are not measured.

Not checked
-----------

- The ECO, sign-off and the project's other checks with this step; it is not in release 1.1, and no full pass has run with it.
- Whether a smaller number of twins (a larger split distance) serves as well; only 25 um was tried.
