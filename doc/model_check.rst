Protocol model check
====================

The coherence protocol of ``dir_slice`` and its lookup pipeline are checked with two Murphi models before the RTL of ``dir_update`` and ``pending_table`` is written. The message model (``model/murphi/protocol.m``) follows every message between the tiles, the directory, the PTT and the LLC slice, with each link unordered with respect to the others. The pipeline model (``model/murphi/pipeline.m``) follows the same directory decisions cycle by cycle through IS, TC, UP, WB and OUT, and compares each result with the result of processing the same operations one at a time. Both are explicit-state models checked by rumur at the smallest size at which requests collide.

Running the check
-----------------

You run the check with ``make model``. It needs the Debian package ``rumur`` (``apt-get install -y rumur``) and a C compiler. The target copies each model to ``build/model/``, generates the verifier, compiles it with ``cc -O2 -mcx16`` and runs it. A model fails when the verifier reports an error, when no verdict is printed, or when it runs past 300 s (``MODEL_SECONDS``). ``MODEL_THREADS`` sets the verifier threads and is 4 by default. Each verifier writes its log, with the counterexample trace of any failure, to ``build/model/NAME.log``. ``make model-cases`` runs the bad cases below. Neither target is part of CI.

The pipeline model runs in three sizes. ``pipeline`` is the file as written. ``pipeline_two_way`` is made from it by ``make`` with two ways, one PTT entry and a request budget of 2, so that two allocations can meet in adjacent cycles. ``pipeline_order_slots`` is made with one tile and three lines in two sets, so that the order slot can be full while a PTT entry is free and a line is not busy.

Message model
-------------

The model holds one line of one set, three tiles, the directory way of that set, the PTT, the LLC order slots and the LLC slice. The set has one way, which the line shares with the traffic of another line. That traffic is not followed message by message. It can fill a free way, evict our line as a victim, and hold PTT entries, with or without an order slot, and our line's miss in the full set answers ``RETRY`` and evicts the other line. A tile can send ``GETX`` for a line that it holds in M (row "M, owner T"), so an owner can have its own request outstanding while the invalidate of a recall, a victim or a flush is on its way. Tiles, the directory and the LLC follow the interface specification (Directory slice interface, sections Protocol, Regions, Acks and completions, Tile rules).

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - item
     - size
     - note
   * - tiles
     - 3
     - two requests collide and a third tile shares
   * - lines, ways
     - 1, 1
     - another line's traffic shares the way
   * - PTT entries
     - 2
     - the other line's traffic can fill the PTT
   * - LLC order slots
     - 1
     - fewer than PTT entries, so every slot can be open while an entry is free
   * - data values
     - 3
     - a write increments the value modulo 3
   * - regions
     - 1
     - disable, flush and enable at any time

Every link (request, ack, response, invalidate, fetch data, write-back data) has one message place for each tile, and orders and completions one for each slot. Any message in flight can be delivered next, so the links are unordered among themselves and with respect to each other. A second message into a full place is an error, which checks the bound that the tile rules give. A message that its receiver does not expect is an error: a response without a request or for another opcode, a second response, ``PUT_ACK`` for a GET, a grant or ``ERROR`` for a PUT, data for an upgrade or for a PUT, a second invalidate held for one request, an ack for a PTT entry of another line or beyond the count, and a completion for a free order slot.

The model checks the following.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - property
   * - single writer
     - while a tile holds the line in M, no other tile holds it
   * - latest value
     - every copy in S or M holds the value of the last write
   * - LLC value
     - with no tile in M, the LLC slice or a write-back in flight holds the last value
   * - one order
     - every open order of the line belongs to the PTT entry of the line's busy entry, and no PTT entry sends a second order, so the line never has two orders open
   * - inclusion
     - a tile holding the line with no invalidate on its way is a sharer of the entry, or of its final state while the entry is busy
   * - progress
     - from every state, each tile's GET can be answered, each PTT entry can be freed and a flush can end (rumur ``liveness``)

Because the other line's traffic can always change the state, rumur's own deadlock check never fires in this model. Progress is checked by the liveness properties instead.

Pipeline model
--------------

The pipeline model holds the stage registers IS, TC, UP, WB and OUT, the directory array, the PTT with its free vector, the invalidate queue, the response output and the count of open LLC order slots. Each cycle is one rule. Its parameters choose what the ingress queue offers, whether the router takes one invalidate and one response, and which PTT entry has its acks and LLC completion in. The decisions of UP are those of the message model for two tiles, without regions.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - item
     - ``pipeline``
     - ``pipeline_two_way``
     - ``pipeline_order_slots``
     - note
   * - tiles
     - 2
     - 2
     - 1
     - owner and sharer cases in the first two
   * - lines, sets, ways
     - 2, 1, 1
     - 2, 1, 2
     - 3, 2, 1
     - eviction in the first and third, two busy lines in the second and third
   * - PTT entries
     - 2
     - 1
     - 2
     -
   * - order slots, invalidate queue, response output
     - 1, 2, 3
     - 1, 2, 3
     - 1, 2, 3
     - lookups, lookups, flits
   * - requests between empty pipelines
     - 3
     - 2
     - 3
     - refilled whenever the pipeline is empty

The timing follows the plan's pipeline. The read address is driven in IS and the array returns the set at the end of that cycle, the old word when WB writes the same set at the same edge. UP applies the entries written by older operations whose write came at or after its read. Those are the operations in WB, in OUT, and one cycle past OUT, applied oldest first. The PTT entry is taken in UP and its index is carried to WB, where the entry's contents are written. An order slot is decided in UP too, against the slots open at the start of the cycle and the order in WB, and the order is sent from WB. A completion closes its slot in the cycle after its transfer, so an operation that enters in the cycle of the transfer finds the slot free in UP. A completion pass is issued ahead of any request, writes the final state in WB and frees its PTT entry in UP. The issue hold uses the counts registered at the start of the cycle and counts every request between IS and WB (between IS and OUT for the response output) as one more invalidate lookup and response. Order slots do not hold issue.

The model checks the following.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - property
   * - one-at-a-time result
     - a reference directory, with its own PTT free vector and count of open orders, is updated as each operation leaves UP, with no pipeline, and the set, the response, the PTT index, the invalidate and the order that UP computes must equal it
   * - idle state
     - whenever the pipeline is empty, the array, the PTT free vector and the count of open orders equal the reference
   * - PTT entries
     - the entry taken in UP is not in use, and an entry is never written twice in WB
   * - queues
     - the invalidate queue, the response output and the order slots never overflow
   * - deadlock
     - rumur's stuttering check, so a hold that can never end is an error

To show that the checks can fail, ``make model-cases`` applies the changes listed in ``tests/cases/model_cases.json`` to copies of the sized models and passes only when each verifier stops with the error that the case names. The number of states before the error varies with the thread count.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - case
     - model
     - change and error
   * - ``issue_hold_for_slots``
     - ``protocol``
     - the directory takes a request only while an order slot is free, as before the order-slot rule; liveness "every GET is answered" fails (section Order slots and the issue hold)
   * - ``pass_with_order_open``
     - ``protocol``
     - the completion pass runs with the order still open; the one-order invariant fails
   * - ``victim_without_slot``
     - ``protocol``
     - an M victim is evicted with no slot free; the model stops at "no free order slot"
   * - ``slot_retry_reached``
     - ``protocol``
     - an error where a miss is answered ``RETRY`` for want of a slot with a PTT entry free, to show that the outcome is reached
   * - ``up_ignores_order_in_wb``
     - ``pipeline_order_slots``
     - UP counts only the slots open at the start of the cycle; the one-at-a-time check fails when the operation behind one that sends an order finds the slot free
   * - ``pipeline_slot_retry_reached``, ``pipeline_victim_kept_reached``
     - ``pipeline_order_slots``
     - errors where a miss is answered ``RETRY`` for want of a slot and where an M victim is kept for want of one, to show that both are reached
   * - ``ptt_free_from_wb``
     - ``pipeline_two_way``
     - UP sees the PTT free vector as written in WB at the start of the cycle, as the plan had it before design review finding DR-1; the entry that the operation in WB is writing looks free, and the idle check fails
   * - ``no_forward_past_out``
     - ``pipeline``
     - the forward from one cycle past OUT is removed; the one-at-a-time check fails when a completion pass writes the set in the cycle in which a request reads it

Results
-------

These are the figures of one ``make model`` run with 4 threads on commit 2d20370 (record: Model check of the order-slot rule). The whole target took 6 min 5 s, beside another job on 8 of the 15 cores. The largest model, ``pipeline_order_slots``, used 170 s of its 300 s. ``make model-cases`` took 2 min 37 s, most of it in ``issue_hold_for_slots``.

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 15 20

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``protocol``
     - 1,572,540
     - 9,931,344
     - 70 s
     - no error
   * - ``pipeline``
     - 375,668
     - 7,156,670
     - 19 s
     - no error
   * - ``pipeline_two_way``
     - 2,408,034
     - 24,396,350
     - 65 s
     - no error
   * - ``pipeline_order_slots``
     - 4,751,189
     - 65,216,887
     - 170 s
     - no error

Findings
--------

The models found three faults in the rules as first written. The models follow the corrected rule in each case, the interface specification carries it, and each counterexample is a directed test of the bench (``+test=evict`` for the first two, ``+test=backpressure`` and ``+test=workload`` for the third). A fourth fault, the issue hold for order slots, was found by the bench at 48 PTT entries, and the models at their present sizes fail with that hold.

Victim invalidate without the requester
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The destination mask left out the requester for every invalidate. Found with a first size of the message model that had two lines in a one-way set:

1. Tile 1 gets line A in M through a ``GETX`` miss.
2. Tile 1 sends ``GETS`` for line B of the same set. The set is full, so the slice answers ``RETRY`` and evicts A.
3. The victim's mask is the sharer vector without tile 1, which is empty. No invalidate is sent, and a write-back order for owner tile 1 is issued.
4. Tile 1 keeps A in M. The write-back never gets its data and the entry stays in BE.

The corrected rule leaves the requester out of the destination mask only for the ``GETX`` of a sharer. A victim, a recall and a flush invalidate every sharer, the requester included. The bench test lets a tile own a line and then miss on another line of the same full set.

PUT answered RETRY
~~~~~~~~~~~~~~~~~~

A ``PUT`` ended with any response, so a ``PUTS`` answered ``RETRY`` left the tile's sharer bit set. The liveness check found:

1. Tile 1 gets line A through a ``GETS`` miss. ``GRANT_S`` leaves, and the entry stays in BG until its completion pass.
2. Tile 1 drops A and sends ``PUTS``, which meets the BG entry and is answered ``RETRY``. Tile 1 does not send it again.
3. The completion pass writes S with tile 1 as a sharer.
4. Tile 1 sends ``GETX`` from I. As the only sharer it gets ``GRANT_X`` at once with no fetch, and waits for data for ever.

In the corrected rule a tile sends a ``PUTS`` or ``PUTM`` again after ``RETRY`` until it gets ``PUT_ACK``, and still applies an invalidate for the line at once while the ``PUT`` is outstanding. The bench test sends the ``PUTS`` in the cycle after ``GRANT_S`` leaves, so that it meets the BG entry.

PTT response and the issue hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Issue counted the requests in flight against the response output, but a PTT response entered whenever the output was not full. With every output held not ready, a request was issued with the output at 2 of 3, another request's immediate response filled the third place, and in the same cycle a PTT entry's grant, which had seen 2 at the start of the cycle, entered as well. The output held 4 flits.

In the corrected rule a PTT response enters the response output only when there is room for it and for every request between IS and OUT, and no request is issued while a PTT response waits. The bench test holds ``rtr_rsp_ready`` low with the output one short of full, and lets a grant and an immediate response reach the output in one cycle.

Order slots and the issue hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Issue waited while every order slot was open. At sizes where each open order held a PTT entry and the PTT had no more entries than slots, every slot could not be open while a request was waiting, so the models passed with the hold. With one slot behind two PTT entries, the message model with the hold fails liveness "every GET is answered":

1. Tile 1 gets the line in M through a ``GETX`` miss, and the completion pass writes M.
2. Tile 1 sends ``GETX`` for its own M line again.
3. Another line's miss evicts the line. The entry becomes BE, an invalidate goes to tile 1, and the write-back order takes the only slot.
4. Tile 1 receives the invalidate while its ``GETX`` is outstanding and holds it (tile rule 3).
5. The directory never takes the ``GETX``, because no slot is free. The write-back waits for tile 1's data, which tile 1 gives only when it applies the held invalidate after a response.

In the corrected rule issue never waits for a slot. The ``GETX`` meets the BE line and is answered ``RETRY``, tile 1 then applies the invalidate and gives its data, and the write-back completes. The bench test is the first phase of ``+test=order_slots``: 36 misses in full sets, each victim owner's ``GETX`` for its own line queued behind them and invalidates delivered 20 to 40 cycles late. At 48 PTT entries (``make bench-48``) it opens all 32 slots with victim write-backs, and with the RTL from before the rule it fails with 40 of 72 requests unanswered after 2,000 cycles.

Decisions in the models
-----------------------

These points were decided while the models were written.

* A tile expects data from the LLC slice exactly when it sent its GET while holding no copy. A ``GETX`` from S is an upgrade and gets no data. A held invalidate is applied only after the grant and its data are both in.
* An owner hands its dirty data over when it gives up the line, with its ``PUTM`` or with its ack. The data waits at the tile until a write-back order takes it, whether that order comes from the ``PUTM`` itself or from a recall, a victim or a flush.
* Same-set forwarding takes entries from WB, OUT and one register past OUT, because a read in the same cycle as the WB write returns the old word. The plan's stage table ends at OUT, so ``dir_update`` keeps this third forwarding register.
* The issue hold uses counts registered at the start of the cycle.
* ``PUTM`` takes the same directory actions as ``PUTS``, so the pipeline model has ``PUTS`` alone.

What the models leave out
-------------------------

* The core reset and the epoch. After a core reset the directory forgets every sharer, and the specification does not say what the tiles do with their copies and outstanding requests, so the old-epoch acks and completions could not be modelled against a defined tile behaviour.
* ECC errors, the register port, several regions, a hit on another region's entry, and the requester slot lookup (each tile is in its own slot).
* In the message model, the other line's messages and the victim pointer, which has one way to choose. The other line's eviction takes no order slot, while the traffic of other sets holds PTT entries with or without the slot.
* In the pipeline model, region flush passes, the initialisation sweep, the row flits of the invalidate generator (one queue place for each lookup), ack counting (one event for each PTT entry), and liveness, which rumur could not prove in the time limit. The first size has one set and one way, so two lines are never busy together. The second has no eviction. The third has one tile, so no recall or sharer invalidate meets a full order slot there.
* The timing of a freed PTT entry. The pipeline model frees the entry of a completion pass in UP, so a request one cycle behind the pass finds it free. The interface specification (section Resources and issue) frees it for an operation that enters two or more cycles after the pass, so the models do not check the ``RETRY`` of a request one cycle behind a pass that frees the last entry.
* Longer request sequences. The pipeline model refills its request budget only when the pipeline is empty, so at most three requests (two in the second size) pass between empty pipelines, while the array and the PTT keep their state.
