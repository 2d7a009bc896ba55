Runs
====

One row for each run that decided something. WNS, TNS and hold are at the slow corner with ideal clocks until the clock tree is built.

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
