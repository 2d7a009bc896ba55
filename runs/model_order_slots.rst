Model check of the order-slot rule
==================================

Both Murphi models still held issue for order slots after the rule of commit 1b8b5c0 had taken that hold out of the RTL. The message model took a request only while an order slot was free and evicted a victim or a flushed line only with a slot free, and the pipeline model counted every request between IS and WB as one more order in its issue hold. At their sizes (two PTT entries, two order slots, and no order without a PTT entry) every slot could never be open while an entry was free, so neither the hang that the hold caused above 32 PTT entries nor the new ``RETRY`` outcome could be reached.

Changes
-------

Commit 2d20370 brings both models to the rule of the interface specification (section Resources and issue, and the victim rule in section Outcome of a request).

- Message model: the directory takes every request. A request that needs an LLC order when no slot is free is answered ``RETRY`` and changes nothing, and an M victim or an M line under flush is not evicted, while an S line needs no slot. There is one order slot behind two PTT entries, and other sets' traffic can hold a PTT entry with or without the slot. A tile can send ``GETX`` for its own M line (row "M, owner T"). The one-order invariant ties every open order of the line to the PTT entry of the line's busy entry, and a PTT entry cannot send a second order, so the check still has force with one slot.
- Pipeline model: the slot term is gone from the issue hold. UP decides the slot against the slots open at the start of the cycle and the order in WB, and a completion closes its slot in the cycle after its transfer, as ``mem_link`` does. The one-at-a-time reference keeps its own count of open orders, and the idle check compares it. There is one order slot. Fields that no stage reads after UP or WB are cleared, so states that differed only in them are merged.
- A third pipeline size, ``pipeline_order_slots``: one tile, three lines in two sets of one way, two PTT entries and one slot. It is the smallest size found in which a miss meets a full slot with a PTT entry free and an M victim is kept for want of a slot.

Commit 2547f0d adds ``make model-cases``, which runs each bad case of ``tests/cases/model_cases.json`` and passes only when the verifier stops with the named error.

Results
-------

``make model`` with 4 threads, 06:23 to 06:29 UTC on commit 2d20370, beside a sign-off run on 8 of the 15 cores. The release 1.2 column is from the model check page of release 1.2.

.. list-table::
   :header-rows: 1

   * - model
     - release 1.2 models
     - commit 2d20370
   * - ``protocol``
     - 978,732 states, 42 s, no error
     - 1,572,540 states, 9,931,344 rules, 70 s, no error
   * - ``pipeline``
     - 939,084 states, 48 s, no error
     - 375,668 states, 7,156,670 rules, 19 s, no error
   * - ``pipeline_two_way``
     - 3,667,224 states, 111 s, no error
     - 2,408,034 states, 24,396,350 rules, 65 s, no error
   * - ``pipeline_order_slots``
     - not built
     - 4,751,189 states, 65,216,887 rules, 170 s, no error

``make model-cases`` on the same models: every one of the nine cases stopped with its own error in 2 min 37 s. With the old issue hold put back, the message model reports::

    liveness property "every GET is answered" violated:
    ...
    Rule "tile sends GETX", t: Tile_1 fired.        (Tile_1 holds the line in M)
    Rule "another line's miss evicts the line" fired.
    way.state:DIR_BE  slot_open[0]:true  order[0].kind:WRITE_BACK  order[0].tile:Tile_1
    Rule "tile takes invalidate", t: Tile_1 fired.
    tiles[Tile_1].held:true

after 1,498,848 states. The owner's ``GETX`` is never taken, because the write-back holds the only slot, and the write-back waits for the owner's data, which the owner gives only after a response to its ``GETX``.

Bench test
----------

The counterexample became the first phase of ``+test=order_slots`` (commit c6dff59): 36 sets filled with six M lines each, a ``GETS`` miss in each set, and each predicted victim's owner sending ``GETX`` for its own line behind all the misses, with invalidates delivered 20 to 40 cycles late. At 48 PTT entries with the RTL of commit fa7f9a2 (a scratch copy):

    BENCH FAIL 36 misses in full sets behind 32 open orders, each victim owner's GETX behind the misses: 40 of 72 requests unanswered 2000 cycles after they were sent (request credits 0, 32 orders open)

With the present RTL, ``make bench-48`` passed 12 of 12 runs, the phase printing "32 victims, 32 order slots open at most; victim owner GETX: 32 RETRY, 4 GRANT_X" and "36 readers granted after 44 further GETS, 36 write-backs, one in each set". At the built size ``make bench`` passed 16 of 16 runs ("16 victims, 16 order slots open at most; victim owner GETX: 16 RETRY, 20 GRANT_X"). A scratch bench that predicted the wrong victim failed with "victim 0000000a025 of set 128 kept with 31 orders open at most". On the release build of release 1.2 (commit e6fddfb's netlists, the same RTL), ``signoff run --only lock,design,bench,gatesim -j 8`` with this bench passed, gatesim 24 of 24 items in 208 s.

Not checked
-----------

- Sizes that were tried and left out because they ran past 300 s: two tiles with two ways, two PTT entries and one slot (over 20 million states when stopped at 300 s with 8 threads, before the unread fields were cleared), and two tiles with two sets of one way, two PTT entries, one slot and a request budget of 2 (7,748,582 states in 343 s with 4 threads, with the fields cleared). So no recall or sharer invalidate meets a full slot in the pipeline model, and the third size has one tile.
- In the message model the other line's eviction takes no order slot. The traffic of other sets holds the slot instead.
- Coverage and mutants with the new bench phase were not run here. CI runs them.
