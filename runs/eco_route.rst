ECO routing of the edits
========================

The ECO stage repairs the routed database of ``dir_slice`` on its extraction and then routes the nets that the repair changed. In the release pass and in the release rebuild the repair changed 50 nets (26 slew buffers on 21 nets, one resized cell and one hold buffer), yet every router session ran over the whole block and the rebuild's routing was finished by hand. This record gives the cause, a first trial that routed only the edits and failed the sign-off routing check (taken back in commit b59b097), and the reroute from the kept guides that the stage uses since commit db3acfc, which routed a forced ECO clean in one session and passed the whole sign-off.

The trial ran as ``make eco THREADS=4`` on commit 1031b5c, on a build folder that held copies of the release rebuild's stages up to ``5_2_route.odb`` with their content stamps, so that only the ECO stage ran. Its repair gave the rebuild's figures exactly (``eco: routed worst setup 20.0 ps, hold -2.8 ps, 4 slew, capacitance or fanout violations``, 26 buffers on 21 nets, ``eco: 50 nets to route again``), and its ``5_3_eco_edits.odb`` has the size of the rebuild's to the byte.

What the router did in release 1.0
----------------------------------

In each session the router read the 50 nets without wires and about 55,000 routed nets. Because some nets arrive with wires, the router works incrementally, which means that its first three rounds route only nets without wires and leave every routed net alone. Each of these rounds still visits every tile of the block, and each tile checks all of its shapes. The first round of every session therefore ended with about a thousand markers, most of them on wires that the ECO had not touched. The second and third rounds could not remove them, because they may not rip up a routed net:

::

    [INFO DRT-0199]   Number of violations = 1068.    (round 1, 19 min 59 s, 12 threads)
    Metal Spacing      294    427      0      8      0      6      0      0      0      7      0   (M1, M2, ...)
    [INFO DRT-0199]   Number of violations = 717.     (round 2, 25 min 18 s)
    [INFO DRT-0199]   Number of violations = 715.     (round 3, 7 min 00 s)
    [INFO DRT-0199]   Number of violations = 0.       (round 4, 7 min 00 s)

These are the rounds of the rebuild's hand-run session, whose 59 minutes went almost entirely to wiring that the ECO had not changed. The unseeded sessions stopped in their third round with ``[ERROR DRT-1231] Pin u_pending_table.g_entry\[12\].held_opcode\[0\]$_DFF_P_/D does not have access point`` (release pass, and rebuild after 42 minutes) and with ``... u_ack_queue.g_entry\[0\].held\[24\]$_DFF_P_/SI ...`` (second session of the release pass). Both flops were left untouched by the ECO, and pin access had found an access point for every pin when the session started (``#stdCellPinNoAp = 0``).

Cause
-----

The router finds markers on wiring that it reads back from a database. The routing stage ended with no marker (``Number of violations = 0`` after its eighth round), but the router's own checker, run with ``drt::check_drc`` on the same ``5_2_route.odb``, reports 759 markers on 273 nets, and no net was changed in between.

.. list-table::
   :header-rows: 1

   * - marker
     - count
   * - end-of-line keep-out (``Lef58EolKeepOut``)
     - 534
   * - metal spacing
     - 122
   * - end-of-line spacing
     - 45
   * - corner spacing
     - 43
   * - minimum width
     - 15

By layer there are 457 on M2, 191 on M3, 82 on M4 and 29 above. Every one of them lies within 42 nm of a boundary of the global routing cells (488 of them exactly 12 nm away), while the cells are 570 nm wide, and many cluster on a few rows such as y = 3.960, 31.932 and 39.870 um. 699 of the markers name a single net, for example ``Metal Spacing``, ``net10155``, ``(11.1470, 31.9320) - (11.1550, 31.9500) on Layer M2``, an 8 nm gap between two M2 pieces of one net. The sign-off routing check of the trial below shows the same kind of marker and why it does not count there. It checks two tiles twice with shifted tilings, and its reports hold 45 and 50 markers for tile 17 and 49 and 19 for tile 21, with not one marker in both tilings of a tile (the release's reports: 34 and 37, 38 and 6, also none in common). These markers therefore follow the checker's tile seams and not the wiring, so the cause lies in the router.

An incremental session cannot clear them early. Its first three rounds leave every routed net alone, so the markers on untouched wiring hold the rounds open until the fourth round rips up the nets that carry them, and each of these rounds costs 7 to 25 minutes at 12 threads on this block.

The DRT-1231 stops belong to the same rounds. The router stopped on a pin of a net that it had not been asked to route, after two rounds of markers on read-back wiring. Its cause inside the router was not isolated. It was not seen once the routed nets were kept out of the router's hands as below.

The trial
---------

In commit 1031b5c, ``flow/scripts/eco_route.tcl`` routes only the nets that ``eco.tcl`` left without wires, in one session, and ``flow.mk`` runs it once with no retry loop. Before routing, every other routed signal net is held as a special net. The script copies the net's wire shapes into special wires (2,337,056 shapes for 55,039 nets in 33 s), detaches the wire, clears the net's guides and marks it special. The router then sees the held wiring only as fixed shapes. It neither reroutes nor checks that wiring against itself, so it routes and checks only the 50 edits against their surroundings. After routing, the special wires are removed and each held net gets its own wire back.

The router crashed on its first such session, after routing clean, when it wrote its access points back (``odb::dbITerm::setAccessPoint`` in ``drt::io::Writer::updateDbAccessPoints``, a segmentation fault). The database then mixed stored access points of the routing stage with none for the new cells while special nets were present. The script therefore clears the stored pin access of every cell first (174 masters, 8 patterns), and the router computes it again.

Sessions and figures
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release rebuild (hand-run session, 12 threads)
     - trial (``make eco THREADS=4``, commit 1031b5c)
   * - router sessions
     - 3 in the release pass, 1 seeded by hand in the rebuild
     - 1, from ``flow.mk``
   * - markers after each round
     - 1,068, 717, 715, 0
     - 93, 6, 3, 0
   * - session time
     - 59 min 18 s of routing
     - 13 min 13 s of routing (5 min 53 s, 7 min 04 s, 11 s, 3 s), 21 min 11 s for the whole stage
   * - nets rerouted
     - 50 edits, plus the nets ripped up in round 4 (not counted in the log)
     - 50, no other net changed
   * - peak router memory
     - 23.4 GB
     - 10.2 GB
   * - worst setup after a new extraction (``eco_swap.tcl``)
     - +24.6 ps
     - +24.4 ps
   * - worst hold after a new extraction
     - +5.3 ps
     - +6.1 ps
   * - slew, capacitance or fanout misses left
     - 0
     - 0, no driver swapped

The 55,039 held nets came back unchanged. Every wire shape of every net in ``5_3_eco_route.odb`` equals its shape in ``5_3_eco_edits.odb``, and the 50 edits are the only nets that gained wires. The new extraction and ``eco_swap.tcl`` then read ``eco: rerouted worst setup 24.4 ps, hold 6.1 ps, 0 slew, capacitance or fanout violations`` and ``eco: 0 drivers swapped, worst setup 24.4 ps, hold 6.1 ps, 0 violations left``. Setup is 0.2 ps under the rebuild's +24.6 ps and hold 0.8 ps over its +5.3 ps.

``make gds THREADS=4`` then built the fill, the final database and the GDS from this result, and ``signoff run signoff/dir_slice.toml --only drc,routing -j 4`` judged them:

::

    FAIL  routing      4 of 9 items passed, 952 s
        fail rules/Corner_Spacing/M2: 1 ... clknet_3_2__leaf_u_egress_buffer.g_entry[0].gated_clk and net12672 at 258.075 26.901 um
        fail rules/Corner_Spacing/M3: 13 ... _05889_ and net12668 at 132.183 31.953 um, _07623_ and net12663 at 146.547 25.749 um, ...
        fail rules/Lef58EolKeepOut/M4: 6 ... _20076_ and _34574_ at 73.629 32.832 um, ...
        fail rules/Lef58EolKeepOut/M5: 3 ... net12657 and net8030 at 184.512 51.551 um, ...
        fail rules/Lef58SpacingEndOfLine/M4: 1 ... _20076_ and _34574_ at 73.629 32.844 um

Each of the 24 markers pairs one of the 50 edit nets with a held net. The router had ended its session with no marker, so it does not judge corner spacing and end-of-line rules of its own wires against shapes of special nets as sign-off judges them between ordinary wires. Holding the wiring as special nets therefore hides exactly the markers that the edits make with their neighbours, and the trial was taken back.

The DRC deck found the same kind of marker at the edits and nothing new elsewhere:

::

    FAIL  drc          3 of 4 items passed, 1396 s
        fail rule/M3.S.6: 4 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (132.18, 31.95) in dir_slice, (146.55, 25.75) in dir_slice, (181.11, 37.66) in dir_slice and 1 more; stock blocks have none
        note: 17931 markers lie in 15 rules that stock blocks break too, and are not judged

The four M3 markers stand where the routing check put corner-spacing markers between the edits and held wiring. The 17,931 stock markers equal the release's count exactly, although the held wiring kept all the read-back markers of the checker above. That wiring is therefore sound in the layout, which agrees with the cause given above.

Reroute from the kept guides
----------------------------

Commit db3acfc takes every signal wire off and routes the block again from its guides. The routed database keeps the guides of every net from global routing, and the ECO's incremental global route gives the edits theirs, so the router starts from guides alone, as in the routing stage, and never reads back routed wiring. ``flow.mk`` runs one session, with no DRT-1231 retry. The script first fails if a connecting net has no guide, which it was seen to do on a copy of the edits database with the guides of ``net10155`` cleared (``eco: 1 connecting nets have no guide and would be left unrouted``). The real edits database has no such net.

A release build needs no reroute, so the stage was forced to make edits. A copy of release 1.2's release build (commit e6fddfb's stages with their content stamps) ran ``make eco THREADS=12`` with a scratch ``eco.tcl`` whose hold target and floor were 12 ps instead of 5 and 1 ps. The repair inserted 4 slew buffers and 17 hold buffers and changed 40 nets. ``make gds`` and then ``signoff run signoff/dir_slice.toml -j 12`` followed on the same build. The reroute ran twice: first with the removal of every wire added to the old script, then with the script of commit db3acfc.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2's routing stage
     - reroute, first trial
     - reroute, commit db3acfc
   * - nets with wires taken off
     - none (routing from global routes)
     - 56,117
     - 56,117
   * - markers after each round
     - 15,966, 1,799, 1,033, 39, 0
     - 15,833, 1,897, 1,124, 20, 0
     - 15,833, 1,897, 1,124, 20, 0
   * - router time, 12 threads
     - 37 min 39 s
     - 38 min 52 s
     - 35 min 44 s
   * - peak router memory
     - 23.5 GB
     - 22.7 GB
     - 23.1 GB
   * - worst setup and hold after a new extraction
     - +24.3 ps, +9.0 ps (before the ECO)
     - +27.4 ps, +11.4 ps
     - +27.4 ps, +11.4 ps
   * - sign-off
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed (routing 5 of 5, drc 3 of 3, lvs 7 of 7, slack 36 of 36)

Both trials routed clean in one session, with the same markers after each round and the same timing, and neither met DRT-1231. The reroute costs as much as the routing stage, against about an hour a session for the incremental routing of a few nets. The checker's seam markers on read-back wiring remain in the router, but the stage no longer reads such wiring into a routing session, so the ``eco-route`` row is closed.

Not checked
-----------

- The full sign-off, LVS, antennas, the hand-off views and the own checks were not run on the trial's build, and no clean clone ran ``make signoff``. Setup and hold above are the flow's own figures on its extraction, which equalled the sign-off's in the release pass. The sign-off DRC deck ran on 50 of the die's 248 windows.
- The trial used 4 threads on a machine shared with other jobs, so its minutes do not compare one to one with the release's 12 threads. The first session of the trial script, without the pin access clearing, routed the same 50 nets with the same markers (93, 6, 3, 0 in 13 min 33 s) and then crashed as described above.
- ``drt::check_drc`` on ``5_3_eco_edits.odb`` was stopped twice by the kernel when it reached 34 GB, so the markers that the router saw in the first round of the release sessions (294 on M1 and about 420 on M2) were not located. The checker's count on ``5_2_route.odb`` is a different measure of the same effect.
- The cause of DRT-1231 inside the router was not found. The trial only kept the router away from the nets on which it had stopped.
- The stage as restored in commit b59b097 was not run again here.
- The reroute trials ran on a build whose ECO was forced by a scratch ``eco.tcl``. No release run has routed a real ECO this way, because the release runs of release 1.1 and 1.2 needed none. The hand-off views, the own checks and ``--record`` were not run on the trial builds. The DRC deck ran on 50 of the die's 248 windows.
