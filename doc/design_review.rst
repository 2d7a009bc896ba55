Design review
=============

The plan was reviewed before design work by working concrete cases through it. Rows DR-1 to DR-13 come from that review and rows R2-1 to R2-6 from a second review of the same plan. Rows M-1 to M-3 are faults that the protocol model check found in the rules as first written. Row S-1 comes from a check of the interface specification made after the RTL was written. The plan and the interface specification carry every fix listed here.

The last column gives the state of each test or run at release 1.0. The testbench runs (``+test=NAME``) pass on the RTL in the sign-off of the release pass (check ``bench``), and its check ``gatesim`` runs them on the synthesized and the final netlist, where they pass too. Every model of ``make model`` passes, with the figures of Protocol model check, section Results, and passed again at the release commit.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - DR-1
     - With one PTT entry left, two invalidating ``GETX`` in UP on consecutive cycles both see it free, because it was taken only in WB. The second gets no entry, or its acks are counted for the first and M is granted while sharers still hold the line.
     - serious
     - The entry is taken in UP together with the ``RETRY`` decision and its index is carried to WB. Every other resource check counts the operations in later stages.
     - ``+test=ptt`` and ``make model`` (pipeline), both pass
   * - DR-2
     - A ``PUTS`` for a line that is already gone misses in a full set and evicts a live way, once for every resend. A PUT that succeeds gets no answer that the tile can tell from ``RETRY``.
     - serious
     - Only ``GETS`` and ``GETX`` allocate. A PUT that misses, or comes from a tile that is neither sharer nor owner, changes nothing and gets ``PUT_ACK``.
     - ``+test=evict`` and ``make model`` (messages), both pass
   * - DR-3
     - Three ``GETS`` to one new line in a full set on consecutive cycles evict three ways and use three PTT entries.
     - minor
     - A miss in a set that already has an eviction under way gets ``RETRY`` and evicts nothing.
     - ``+test=evict``, passes
   * - DR-4
     - The installed simulation model of ``fakeregfile_128x64`` is single-port and ORs writes, so a wrapper on the LEF pins does not elaborate and a sharer bit could never be cleared.
     - minor
     - The project has its own two-port model with the Liberty pin names. It overwrites under the mask and returns the old word on a read at the edge of a write to the same address.
     - ``+test=evict``, and the sign-off check ``gatesim``, which runs the testbench on both netlists with the project's model, both pass
   * - DR-5
     - A plain count of 16 LLC orders limits a miss stream to 16 / L lookups a cycle (0.4 at a round trip of 40 cycles), and nothing says what happens when it is full.
     - minor
     - 32 order slots are tracked one by one. An operation that needs an order when none is free, counting the order in WB, is answered ``RETRY`` in UP, or a flush pass evicts nothing, so issue never waits for a slot. The interface specification states the assumed round trip.
     - ``+test=saturate`` and ``+test=order_slots``, both pass at 16 PTT entries (sign-off ``bench``) and at 48 (``make bench-48``). ``make model`` (all four models) passes, and its case ``issue_hold_for_slots`` in ``make model-cases`` shows that the old issue hold deadlocks
   * - DR-6
     - With the response link stalled, the completion writes M for R while ``GRANT_X`` waits. A later ``GETS`` invalidates R, which acks although it holds nothing, and the other tile gets S before R gets M. Link reordering in the mesh gives the same result.
     - serious
     - A line stays busy until its response has been accepted, and only then does the completion pass write the final state. A tile with a request outstanding holds an invalidate for that line (see R2-1 for the rule as it now stands).
     - ``+test=backpressure`` and ``make model`` (messages), both pass
   * - DR-7
     - A core reset that lands between the done level and the second synchronizer stage on the cfg side raises ``cfg_ack`` with read data that the reset has cleared.
     - serious
     - The core side of the handshake, with its read data return register, is reset only by the register port reset. An access that starts during a core reset waits for its end.
     - ``+test=regs``, passes
   * - DR-8
     - Unused slots hold tile 0 after reset and a 6-bit ID has no spare code, so tile 0 matches an empty slot and is granted. Filling spare slots with a member's ID makes one tile match many slots and breaks the ack count.
     - serious
     - Each region has a slot-valid mask, the lowest valid matching slot is the requester's, acks expected are the population count of the destination mask, and a hit on another region's entry gives ``ERROR``.
     - ``+test=regions``, passes
   * - DR-9
     - Rewriting a slot of an active region leaves an old sharer with S while another tile is granted M. Disabling the region instead leaves its entries with no way out but a core reset.
     - serious
     - Slot writes are refused while the region is enabled or draining. Clearing the enable starts a flush of the region's entries through the PTT, shown by a draining bit.
     - ``+test=regions``, passes
   * - DR-10
     - The ready levels stay high into the cycle in which the logic behind them is reset. After the reset, old acks and LLC completions reach a cleared PTT and order count and complete new transactions early.
     - serious
     - A three-stage core reset synchronizer closes the ports one cycle before the logic is reset. Acks carry PTT index and line address, orders are tracked by slot, and anything that matches no live entry is dropped and counted.
     - ``+test=reset``, passes
   * - DR-11
     - The installed macro Liberty charges 1.345 pJ on both edges of both clock pins whether the macro is used or not, about 52 mW for twelve macros at 800 MHz and three times the 17.5 mW model. IR would be judged against the wrong current.
     - serious
     - The view script writes the model into its run-time copy of the Liberty, 3.125 pJ for each enabled rising edge, and adds no fixed macro power. Results that depend on it are labelled estimates.
     - sign-off checks ``power`` and ``ir`` over the power window of ``+test=workload``, in which every lookup reads six banks and writes one at one lookup a cycle, and ``make bench-accesses`` counts those accesses at the macros. In release 1.1's release run the window gives 17.50 mW of macro power, the model's seven accesses a lookup, out of 26.56 mW, and a drop of 0.407 % on VSS and 0.284 % on VDD with the bank grids, within the plan's 0.5 % share, estimates (records Power window, Release run of release 1.1).
   * - DR-12
     - Six same-set ``GETX`` whose sharers span two mesh rows need 12 invalidate flits, so lookups fall to 0.5 a cycle, and the plan had no rule for a full invalidate queue.
     - serious
     - ``inv_generator`` queues at least six lookups, issue is held while the queue could overflow, and the traffic mix for one lookup a cycle is stated.
     - ``+test=saturate`` and ``make model`` (pipeline), both pass
   * - DR-13
     - The outline was sized from synthesized area without the scan swap, ties and taps, so placement would start near 55 % in an outline that cannot grow.
     - serious
     - Utilization counts the cells after scan replacement with ties and taps, plus the macros, and the outline is sized from that.
     - floorplan check (``make check-floorplan``) in CI and in the release pass, passes with 51.90 % utilization at floorplan and 52.64 % after placement
   * - R2-1
     - Tiles A and C share line L and both send ``GETX``. C holds A's invalidate until its own grant, which never comes because C only gets ``RETRY`` while A's transaction waits for C's ack.
     - serious
     - A held invalidate is applied and acknowledged when any response to the outstanding request arrives (a grant, ``RETRY`` or ``ERROR``).
     - ``+test=races +seed=3`` and ``make model`` (messages), both pass
   * - R2-2
     - A single flush visit skips a line that is busy, and after the slots are reprogrammed its entry names the wrong tile.
     - serious
     - The flush visits the sets again until a full visit finds no entry of the region and no transaction of the region is left. Draining stays set until then, and setting the enable is refused while draining.
     - ``+test=regions`` and ``make model`` (messages), both pass
   * - R2-3
     - After a ``PUTM``, or the eviction of an M line, another tile's ``GETS`` fetches the line from the LLC before the write-back has arrived there.
     - serious
     - A line stays busy until the completion of its LLC order, write-backs included, so the slice never has two orders open for one line.
     - ``+test=evict`` and ``make model`` (messages), both pass
   * - R2-4
     - Holding issue while the PTT is full contradicts the ``RETRY`` rule and can deadlock against the completion passes that would free entries.
     - serious
     - A full PTT is not a hold condition. Requests reach UP and get ``RETRY``, and completion passes never wait.
     - ``+test=ptt`` and ``make model`` (pipeline), both pass
   * - R2-5
     - One rule answered every PUT with ``PUT_ACK`` and another answered a request on a busy line with ``RETRY``, so a PUT on a busy line had two answers.
     - serious
     - A PUT that finds its line busy gets ``RETRY``. A tile keeps a dirty line until it has answered the invalidate for it or received ``PUT_ACK``.
     - ``+test=evict`` and ``make model`` (messages), both pass
   * - R2-6
     - After a core reset alone, a completion for an order from before the reset arrives for a slot that a new order has taken, and completes it.
     - serious
     - A 4-bit epoch outside the core reset is carried by orders and invalidates and returned by completions and acks. Any other epoch is dropped and counted.
     - ``+test=reset``, passes

   * - M-1
     - Tile 1 owns line A and sends ``GETS`` for line B of the same full set. A is evicted, but its destination mask leaves out the requester and is empty, so tile 1 keeps A in M, the write-back never gets its data and the entry stays in BE.
     - serious
     - The requester is left out of the destination mask only for the ``GETX`` of a sharer. A victim, a recall and a flush invalidate every sharer, the requester included.
     - ``+test=evict`` and ``make model`` (messages), both pass
   * - M-2
     - Tile 1 gets ``GRANT_S`` for line A and sends ``PUTS`` while the entry is still BG. The ``PUTS`` gets ``RETRY`` and is not resent, the completion pass leaves tile 1 as a sharer, and its later ``GETX`` from I is granted at once with no data.
     - serious
     - A tile resends a ``PUTS`` or ``PUTM`` after ``RETRY`` until it gets ``PUT_ACK`` or ``ERROR``, and applies an invalidate for the line at once while the ``PUT`` is outstanding.
     - ``+test=evict`` and ``make model`` (messages), both pass
   * - M-3
     - With every output held not ready and the response output one short of full, the immediate response of a request in flight fills the last place. In the same cycle a PTT response that saw the count from the start of the cycle enters too, and the output holds one flit more than its depth.
     - serious
     - A PTT response enters the response output only when there is room for it and for every request in the pipeline, and no request is issued while it waits. The response output holds 16 flits.
     - ``make model`` (pipeline), ``+test=backpressure`` and ``+test=workload``, all pass
   * - S-1
     - Both resets are asserted together while transactions are in flight. The epoch is cleared and reads 1 after the release, so an old ack or completion that carries epoch 1 matches a new transaction or order slot. The ack counts toward the new transaction, which can answer before a sharer has applied its new invalidate, and the completion closes a new order before the LLC slice has served it.
     - serious
     - The interface specification allows a reset of both domains only where no ack or completion from before it can still arrive, as at power-up, and requires the core domain alone to be reset in mid-traffic (section Both resets).
     - No directed test. ``+test=reset`` asserts both resets together only at a quiet point, and passes.

The testbench checks the victim pointer exactly only in ``+test=evict``, a directed run. After random traffic it accepts any way that is not busy as the victim, because the ways of the lines are no longer known, so a wrong pointer can pass every other run.

The review also recomputed the macro row width, the pin counts on each edge, the credit loop, the latency, the TC stage and the SRAM input hold, and found that each closes with the figures in the plan (sections Floorplan, Sizes and margins and Timing budgets). The UP stage came out near 1.2 ns, which is why the plan allows the correction to move into a stage of its own.
