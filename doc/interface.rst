Directory slice interface
=========================

The directory slice ``dir_slice`` is seen by its neighbours through four router links on the south edge, the LLC link on the north edge, and the register port, clocks, resets and scan ports on the west edge. This page gives every port, flit, order and register, the rules that a tile must follow, and the outcome of every request, fully enough to build a testbench from. Bit fields are listed least significant first. Reserved input bits are ignored, and reserved output bits are driven to 0.

Ports
-----

Every output is driven from a flip-flop. Every input of ``clk_core`` is sampled on the rising edge.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - use
   * - ``clk_core``
     - in
     - 1
     - core clock, 1.25 ns
   * - ``clk_cfg``
     - in
     - 1
     - register port clock, 20 ns, asynchronous to ``clk_core``
   * - ``core_rst_n``
     - in
     - 1
     - core domain reset, active low, asynchronous
   * - ``cfg_rst_n``
     - in
     - 1
     - register port reset, active low, asynchronous
   * - ``rtr_req_valid``, ``rtr_req_flit``
     - in
     - 1, 128
     - request flit from the router
   * - ``rtr_req_ready``, ``rtr_req_credit``
     - out
     - 1, 1
     - link-up level and credit return of the request queue
   * - ``rtr_ack_valid``, ``rtr_ack_flit``
     - in
     - 1, 64
     - invalidate acknowledgement from the router
   * - ``rtr_ack_ready``, ``rtr_ack_credit``
     - out
     - 1, 1
     - link-up level and credit return of the ack queue
   * - ``rtr_rsp_valid``, ``rtr_rsp_flit``
     - out
     - 1, 128
     - response flit to the router
   * - ``rtr_rsp_ready``
     - in
     - 1
     - router takes the response flit
   * - ``rtr_inv_valid``, ``rtr_inv_flit``
     - out
     - 1, 128
     - multicast invalidate flit to the router
   * - ``rtr_inv_ready``
     - in
     - 1
     - router takes the invalidate flit
   * - ``llc_req_valid``, ``llc_req_data``
     - out
     - 1, 96
     - fetch or write-back order to the LLC slice
   * - ``llc_req_ready``
     - in
     - 1
     - LLC slice takes the order
   * - ``llc_cpl_valid``, ``llc_cpl_data``
     - in
     - 1, 32
     - order completion from the LLC slice
   * - ``llc_cpl_ready``
     - out
     - 1
     - link-up level of the completion input
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 12, 32
     - register access request, on ``clk_cfg``
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - register access done and read data, on ``clk_cfg``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chain 0 to 15, chain 15 on ``clk_cfg``

Links
-----

Ingress links
~~~~~~~~~~~~~

The request and ack links are valid/ready with credits. ``rtr_req_ready`` and ``rtr_ack_ready`` are levels, high only while the core domain is out of reset and the directory has been initialised. When a ready level rises, the router's credit count for that link starts at 8, the depth of each ingress queue. While the level is low the router holds no credit and its count is 0. The router sends a flit by raising ``*_valid`` for one cycle, and only while it holds a credit. Every flit sent while ready is high is accepted. The slice pulses ``*_credit`` for one cycle for each queue entry it frees, at most one a cycle, and never while ready is low. The router may send on a credit from the cycle in which it is pulsed.

``llc_cpl_ready`` is a level with the same meaning for the completion input. While it is high, every cycle of ``llc_cpl_valid`` is a completion that the slice takes.

Egress links
~~~~~~~~~~~~

The response, invalidate and LLC order outputs are plain valid/ready. A transfer happens in each cycle in which valid and ready are both high. Once valid is high, the flit and valid stay unchanged until the transfer, except at a core reset, which withdraws them.

Flits and orders
----------------

A line address is 42 bits (a 48-bit byte address without its 6 offset bits). Line address bits [5:0] name the home tile and are not stored. The router delivers only requests homed at this tile, so the slice keeps bits [5:0] of the last request it processed and uses them in the line address of a victim or a flushed entry, which it rebuilds from the directory. Bits [13:6] are the set index and bits [41:14] the tag. A tile ID is 6 bits, mesh row in [5:3] and column in [2:0].

Request flit (``rtr_req_flit``, 128 bits)

============  ==========================================================
bits          field
============  ==========================================================
[1:0]         opcode: 0 ``GETS``, 1 ``GETX``, 2 ``PUTS``, 3 ``PUTM``
[7:2]         requester tile
[11:8]        region
[53:12]       line address
[127:54]      reserved
============  ==========================================================

Ack flit (``rtr_ack_flit``, 64 bits)

============  ==========================================================
bits          field
============  ==========================================================
[5:0]         acknowledging tile
[11:6]        PTT index, copied from the invalidate
[15:12]       epoch, copied from the invalidate
[57:16]       line address, copied from the invalidate
[63:58]       reserved
============  ==========================================================

Response flit (``rtr_rsp_flit``, 128 bits)

============  ==========================================================
bits          field
============  ==========================================================
[2:0]         code: 0 ``GRANT_S``, 1 ``GRANT_X``, 2 ``PUT_ACK``, 3 ``RETRY``, 4 ``ERROR``
[4:3]         opcode of the request answered
[10:5]        destination tile (the requester)
[52:11]       line address
[127:53]      0
============  ==========================================================

Invalidate flit (``rtr_inv_flit``, 128 bits). One flit is sent for each mesh row that holds a destination, rows in ascending order, and the router delivers a copy to every tile named in its column mask.

============  ==========================================================
bits          field
============  ==========================================================
[2:0]         mesh row
[10:3]        column mask, bit c for tile (row x 8 + c)
[16:11]       PTT index
[20:17]       epoch
[62:21]       line address
[127:63]      0
============  ==========================================================

LLC order (``llc_req_data``, 96 bits). A fetch asks the LLC slice to send the line to a tile. A write-back asks it to take the line's data from the tile that owns it. The data moves between the tile and the LLC slice without passing this block.

============  ==========================================================
bits          field
============  ==========================================================
[0]           kind: 0 fetch, 1 write-back
[1]           exclusive (a fetch for ``GETX``)
[6:2]         order slot
[10:7]        epoch
[52:11]       line address
[58:53]       tile: the fetch's destination, or the write-back's owner
[95:59]       0
============  ==========================================================

LLC completion (``llc_cpl_data``, 32 bits)

============  ==========================================================
bits          field
============  ==========================================================
[4:0]         order slot
[8:5]         epoch, copied from the order
[31:9]        reserved
============  ==========================================================

The LLC slice may complete open orders in any order, and it must complete each order exactly once, after it has taken that order. A slot is open from its order until its completion is taken. The slice can give the slot to its next order at once, so the same slot number can appear in an order that leaves in the fourth cycle after the cycle of the completion. The slice never has two orders open for one line.

Register port
-------------

A register access is a four-phase handshake on ``clk_cfg``. The requester sets ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and then raises ``cfg_req``, holding all four until ``cfg_ack`` is high. They may be set in the ``clk_cfg`` cycle in which ``cfg_req`` rises. The slice performs the access in the core domain and raises ``cfg_ack``. For a read, ``cfg_rdata`` is valid while ``cfg_ack`` is high. The requester then lowers ``cfg_req``, and the slice lowers ``cfg_ack``. A new access may start in the cycle after ``cfg_ack`` is seen low. While ``clk_core`` runs at its rated period and the core domain is out of reset, ``cfg_ack`` rises at the third rising edge of ``clk_cfg`` after the edge that first samples ``cfg_req`` high, so four cycles after a ``cfg_req`` raised at an edge, and falls at the first edge that samples ``cfg_req`` low. A ``cfg_req`` first sampled high at the first or second rising edge of ``clk_cfg`` after ``cfg_rst_n`` rises is taken at the third, so ``cfg_ack`` rises at the sixth, because the register port leaves its reset through two ``clk_cfg`` stages. While the core domain is in reset, the access waits and is performed once the reset ends.

Registers are 32 bits at byte addresses, and ``cfg_addr[1:0]`` is ignored. An address not listed reads 0, and a write to it has no effect. The registers are in the core domain and are cleared by a core reset.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 56

   * - address
     - name
     - access
     - contents
   * - 0x000
     - ``ID``
     - RO
     - [7:0] ``PTT_ENTRIES``, [15:8] order slots (32), [19:16] current epoch, [31:24] 0xD5
   * - 0x004
     - ``STATUS``
     - RO, W1C
     - [0] directory initialised, [1] a write was refused (sticky, write 1 to clear)
   * - 0x008
     - ``REGION_ENABLE``
     - RW
     - [15:0] enable of each region
   * - 0x00C
     - ``REGION_DRAINING``
     - RO
     - [15:0] region flush under way
   * - 0x010
     - ``DROPPED_ACKS``
     - RO, WC
     - [15:0] acks dropped, saturating, any write clears
   * - 0x014
     - ``DROPPED_CPLS``
     - RO, WC
     - [15:0] LLC completions dropped, saturating, any write clears
   * - 0x018
     - ``ECC_CORRECTED``
     - RO, WC
     - [15:0] lookups that corrected a single-bit error, saturating
   * - 0x01C
     - ``ECC_UNCORRECTABLE``
     - RO, WC
     - [15:0] lookups that found a double-bit error, saturating
   * - 0x020
     - ``ECC_INJECT``
     - RW
     - [5:0] bit A, [6] flip bit A, [13:8] bit B, [14] flip bit B; cleared when applied
   * - 0x024
     - ``PERF_LOOKUPS``
     - RO
     - [31:0] pipeline operations (requests, completion passes, flush passes) since the initialisation; a read also copies the cycle count
   * - 0x028
     - ``PERF_CYCLES``
     - RO
     - [31:0] core cycles since reset, as copied by the last read of ``PERF_LOOKUPS``
   * - 0x040 + 4r
     - ``SLOT_VALID[r]``
     - RW
     - [15:0] slot-valid mask of region r
   * - 0x400 + 64r + 4s
     - ``SLOT[r][s]``
     - RW
     - [5:0] tile ID in slot s of region r

A write to ``SLOT_VALID[r]`` or ``SLOT[r][s]`` is refused while region r is enabled or draining. A write to ``REGION_ENABLE`` that would set the enable of a draining region leaves that bit clear and applies the other bits. A refused write sets ``STATUS[1]``. A write to a read-only register changes nothing and is not counted as refused.

``ECC_INJECT`` flips the named bits of the 64-bit codeword in the next array write made by a request, a busy entry or a victim included (not a write by a completion pass, a flush or the initialisation), and then clears itself. If both flips name the same bit, they cancel. Bits 0 to 56 hold the entry and bits 57 to 63 the check bits. Only requests count in ``ECC_CORRECTED`` and ``ECC_UNCORRECTABLE``, each request at most once in each. A corrected way is written back only when the request changes that way, so a single-bit error that stays in the array is counted again by the next request to its set. A flush pass ignores every way of a set that has a double-bit error.

Each access is performed in one core cycle, after ``cfg_req`` rises and before ``cfg_ack`` rises. A read returns the value of that cycle. A read of ``PERF_LOOKUPS`` copies the cycle count of the same cycle into ``PERF_CYCLES``, so the differences between two such reads count the lookups and the cycles of one window exactly. A write that clears a counter takes precedence over an event in the same cycle, which is then not counted. Because the core cycle of the access is not visible at the ports, an event (a dropped ack or completion, or a lookup that found an ECC error) that happens while a clearing write is under way may or may not remain counted. A write to ``ECC_INJECT`` replaces the value held, whether it has been applied or not. A write that sets the enable of a region whose drain ends while the write is under way may find the region still draining, and ``STATUS[1]`` then shows that the bit was refused.

Regions
-------

A region has 16 slots, a 16-bit slot-valid mask and an enable. The requester slot of a request is the lowest valid slot of the request's region that holds the requester's tile ID. A directory entry keeps a sharer vector of 16 bits, bit s for slot s of the entry's region. The destination mask of an invalidate is the 64-bit mask of the tiles in the slots whose sharer bits are set. For the ``GETX`` of a sharer on its own line, the requester slot is left out. A victim, a recall and a flush invalidate every sharer, the requester included when it holds that line. The number of acks that the slice waits for is the population count of the mask.

Clearing a region's enable sets its draining bit and starts a flush. The flush visits all 256 sets in ascending order, again and again, starting from any set, and evicts each entry of a draining region that is not busy, as for a victim. A flush pass evicts at most one entry of its set, the first such way in way order, and takes a PTT entry for it. If no PTT entry is free, or the entry is in M and no order slot is free, it evicts nothing and the entry waits for a later visit. The draining bit clears at the end of a full visit of all sets, begun after the bit was set, that found no entry of the region, busy or not, provided that no pending transaction of the region remains at that point. Otherwise a further full visit is needed. ``PUTS`` and ``PUTM`` for a draining region are processed as usual. ``GETS`` and ``GETX`` for it are answered ``ERROR``, except that a request accepted before the clearing write is acknowledged may still see the region enabled and allocate an entry, which the flush then evicts. Software can reprogram a region's slots once its enable and draining bits are both clear.

Protocol
--------

Directory entry
~~~~~~~~~~~~~~~

The directory holds 256 sets of 6 ways. An entry holds tag, state, region, sharer vector and a PTT index, protected by a (64,57) SEC-DED code. The states are I (free), S (shared by the tiles in the sharer vector), M (owned by the one tile in the sharer vector), and two busy states. BG is a line whose grant is pending, and BE a line that leaves the directory (a victim, a recall, a flush, or a ``PUTM``). A busy entry has a pending transaction in the PTT.

A pending transaction ends once all of these have happened: the last ack expected has been counted, the completion of its LLC order (if it has one) has arrived, and its response (if it has one) has been accepted by the router. A recall or a victim has no response of its own, so the ``RETRY`` of the request that started it is not a condition. A completion pass then writes the entry's final state and frees the PTT entry.

Outcome of a request
~~~~~~~~~~~~~~~~~~~~

A request is processed in the order in which its flit arrived. The checks are made in this order, and the first that applies decides. R is the request's region, T the requester, s its requester slot.

1. A double-bit error in any way of the set: ``ERROR``, nothing changes, ``ECC_UNCORRECTABLE`` counts, and ``ECC_CORRECTED`` too if another way had a single-bit error.
2. ``GETS`` or ``GETX`` with R disabled, or with T in no valid slot of R: ``ERROR``.
3. The line hits an entry of another region: ``GETS`` and ``GETX`` get ``ERROR``, ``PUTS`` and ``PUTM`` get ``PUT_ACK``, nothing changes.
4. The line hits a busy entry: ``RETRY``, nothing changes.
5. The table below, for a line that hits an entry in S or M, or misses.

A request that needs a PTT entry (the column "PTT" below) when none is free, or an LLC order (a fetch or write-back below) when no order slot is free, is answered ``RETRY`` and changes nothing (section Resources and issue).

.. list-table::
   :header-rows: 1
   :widths: 9 18 37 36

   * - request
     - entry
     - action
     - response
   * - ``GETS``
     - miss, a free way
     - PTT, fetch, the lowest free way becomes BG
     - ``GRANT_S`` after the fetch completes, final S with {s}
   * - ``GETS``
     - S
     - PTT, fetch, BG
     - ``GRANT_S`` after the fetch completes, final S with sharers and s
   * - ``GETS``, ``GETX``
     - M, owner T
     - none
     - ``GRANT_X`` at once
   * - ``GETS``, ``GETX``
     - M, another owner
     - PTT, recall: invalidate the owner, write-back order, BE
     - ``RETRY`` at once, final I
   * - ``GETX``
     - miss, a free way
     - PTT, exclusive fetch, BG
     - ``GRANT_X`` after the fetch completes, final M with {s}
   * - ``GETX``
     - S, T the only sharer
     - entry becomes M with {s}
     - ``GRANT_X`` at once
   * - ``GETX``
     - S, T a sharer with others
     - PTT, invalidate the others, BG
     - ``GRANT_X`` after the acks, final M with {s}
   * - ``GETX``
     - S, T not a sharer
     - PTT, invalidate all sharers, exclusive fetch, BG
     - ``GRANT_X`` after the acks and the fetch, final M with {s}
   * - ``GETS``, ``GETX``
     - miss, no free way
     - see below
     - ``RETRY`` at once
   * - ``PUTS``
     - S, T a sharer
     - clear s; the entry becomes I if no sharer is left
     - ``PUT_ACK`` at once
   * - ``PUTS``, ``PUTM``
     - M, owner T
     - PTT, write-back order, BE
     - ``PUT_ACK`` after the write-back completes, final I
   * - ``PUTM``
     - S, T a sharer
     - as ``PUTS``
     - ``PUT_ACK`` at once
   * - ``PUTS``, ``PUTM``
     - miss, or T not a sharer or owner
     - none
     - ``PUT_ACK`` at once

A ``GETS`` or ``GETX`` that misses in a full set is answered ``RETRY``. If no way of the set is in BE, some way is not busy, a PTT entry is free, and an order slot is free where the victim is in M, it also evicts a victim: the first way that is not busy, counted cyclically from a victim pointer shared by all sets, which then points to the way after the victim. A core reset sets the pointer to way 0. The victim becomes BE, its sharers are invalidated, and an M victim also gets a write-back order. Its final state is I. A miss in a set that has a way in BE evicts nothing, so several misses to one new line evict one way.

An entry in I, and a way that was never written since the initialisation, is free. The first free way in way order is taken.

Resources and issue
~~~~~~~~~~~~~~~~~~~

The pipeline takes one operation a cycle. It picks, in this order: the initialisation sweep after a core reset (128 cycles, during which the ready levels stay low), a completion pass, and then a region flush pass and a request, taking turns while both wait. A request waits in its queue while the invalidate queue or the response output could overflow once the operations already in the pipeline are counted. A flush pass waits for the invalidate queue. A completion pass never waits. Neither the PTT nor the order slots hold issue, because a tile can be waiting for a response to a request in the queue before it answers the invalidate that would end an open order. An operation takes its PTT entry and, if it sends an LLC order, its order slot in the update stage. When either is not free there, a request is answered ``RETRY`` and changes nothing, and a flush pass evicts nothing. The entry that a completion pass frees is free for an operation that enters the pipeline two or more cycles after the pass. An operation that enters in the next cycle still finds it in use. An order slot is free for an operation that enters the pipeline in or after the cycle of the slot's completion transfer. The order of the operation one cycle ahead counts as open, so with 31 slots open, of two operations in consecutive cycles that each need an order, the second is answered ``RETRY`` or evicts nothing. A response of the PTT enters the response output only when the output has room for it and for every request already in the pipeline, and while a PTT response waits, no request is issued. The output then drains, so the PTT response always gets in.

One lookup a cycle is sustained while every output is ready, the LLC round trip is at most 24 cycles (so that 32 order slots cover one order a cycle), and a lookup needs on average at most one invalidate flit and one response flit. A lookup is any operation that passes the pipeline, and ``PERF_LOOKUPS`` counts them.

Acks and completions
~~~~~~~~~~~~~~~~~~~~

An ack is matched by its PTT index. It is counted if that PTT entry is in use, holds the same line address, and the ack's epoch is the current one. Otherwise it is dropped and ``DROPPED_ACKS`` counts. An ack beyond those expected that matches in this way is counted too, so it can end its transaction early or leave it waiting for ever. Tile rule 2 excludes it. An LLC completion is taken if its slot is open and its epoch is the current one, and otherwise dropped and counted in ``DROPPED_CPLS``. The ack queue is emptied at one ack a cycle whatever the outputs do, so it never holds an ack back. An ack is counted in the third cycle after the cycle of its transfer, and a completion is taken in the next cycle after its transfer. A PTT entry whose acks and completion are in, and whose response is waiting for the response output, does not stop the ack queue.

The epoch is a 4-bit count outside the core reset. It is cleared while both resets are asserted together, and advances by one when each core reset ends. After a power-up reset of both domains it reads 1. Invalidates and orders carry it, so acks and completions from before a core reset alone are dropped. An ack or completion held back across 16 core resets would not be recognised as old, and neither would one from before a reset of both domains that carries epoch 1 (see section Both resets).

Where requests meet
~~~~~~~~~~~~~~~~~~~

A transaction's last condition is whichever of these port transfers comes last: its response, the completion of its LLC order, or its last ack. Its completion pass enters the pipeline in the second cycle after the cycle of the response or completion transfer, or in the fourth cycle after the cycle of the ack, and later only if other passes are waiting. Completion passes enter one a cycle ahead of every other operation, and no request enters while a pass is waiting.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two requests to one line, or one set
     - Processed in arrival order, and the later sees the earlier's update. A second ``GETS`` or ``GETX`` for a line that the first made busy is answered ``RETRY``, and each miss takes the lowest way that the requests ahead of it left free.
   * - a request and the completion pass of its line or set
     - A request sees the final entry if it is accepted in or after the cycle of the response or completion transfer that was the last condition, or in or after the second cycle following the last ack. For a request accepted earlier, the order is free. The requester's own next request for the line therefore always sees the final entry, because the requester sends it only after the response has arrived.
   * - a request and the PTT entry that a completion pass frees
     - With an otherwise full PTT, a request accepted in the cycle of the response or completion transfer or in the next cycle, or two or three cycles after the last ack, may be answered ``RETRY`` or may find the entry free. A request accepted later finds a free entry unless an operation ahead of it takes it.
   * - a request and a flush pass of its set
     - The order is free. A request behind the pass finds the evicted entry busy.
   * - two transactions finishing together
     - The order of their completion passes is free.
   * - immediate responses and PTT responses
     - Immediate responses leave in request order. A PTT response may go between any two.
   * - invalidate flits of two lookups
     - In lookup order, with each lookup's rows ascending.
   * - LLC orders
     - In lookup order. The order slot and PTT index chosen are free.
   * - a register write and requests in flight
     - The write takes effect before ``cfg_ack`` rises, so a request accepted after that sees it. For a request accepted earlier the order is free.
   * - an ack and the completion pass of its own transaction
     - They cannot meet, because the pass waits for the last ack.

Tile rules
~~~~~~~~~~

The slice relies on these rules of the tiles, which the testbench's tiles follow.

1. A tile has at most one request outstanding for a line. It resends a ``GETS`` or ``GETX`` after ``RETRY`` while it still needs the line, and resends a ``PUTS`` or ``PUTM`` after ``RETRY`` until it gets ``PUT_ACK``.
2. A tile acknowledges every invalidate exactly once, copying its PTT index, epoch and line address.
3. A tile with a ``GETS`` or ``GETX`` outstanding for a line holds an invalidate for that line until any response to the request arrives (a grant, ``RETRY`` or ``ERROR``). It then applies the response and then the invalidate, and acknowledges, before it sends the request again. Because the response and invalidate links are unordered, a grant can arrive after an invalidate that a later request caused.
4. A tile with a ``PUTS`` or ``PUTM`` outstanding applies an invalidate for that line at once and acknowledges it. Only ``PUT_ACK`` or ``ERROR`` ends the ``PUT``. A resent ``PUT`` from a tile that is no longer a sharer or the owner gets ``PUT_ACK`` and changes nothing.
5. A tile keeps a dirty line until it has answered an invalidate for it or has received ``PUT_ACK``. An owner gives its data to the LLC slice under the write-back order that accompanies the invalidate or the ``PUTM``. A ``PUTS`` or ``PUTM`` names the region under which the tile was granted the line.
6. A tile expects data from the LLC slice exactly when it sent its ``GETS`` or ``GETX`` while holding no copy of the line. Such a granted line is usable once both the grant and the data have arrived, and a held invalidate is applied only after both.

Resets
------

Power-up
~~~~~~~~

The flip-flops and the macros start in an unknown state, so every output is undefined until the resets have acted. The core-domain outputs (``rtr_*``, ``llc_*``) are defined once ``core_rst_n`` has been low across four rising edges of ``clk_core``, and the register port outputs (``cfg_ack``, ``cfg_rdata``) once ``cfg_rst_n`` has been low across three rising edges of ``clk_cfg``. Until then a neighbour must ignore them. The same holds for the first cycles of any later reset, which are described below. In the netlist ``scan_out`` carries the last flop of each chain, so it has no defined value in functional mode.

Core reset alone
~~~~~~~~~~~~~~~~

``core_rst_n`` is synchronized by three stages. ``rtr_req_ready``, ``rtr_ack_ready`` and ``llc_cpl_ready`` fall in the cycle after the second stage asserts, and the rest of the core domain is reset one cycle later, so no port accepts a transfer while the logic behind it is in reset. ``rtr_rsp_valid``, ``rtr_inv_valid`` and ``llc_req_valid`` fall with the rest of the domain. The reset clears the directory, the queues, the PTT, the order slots and the registers, and discards every transaction in flight. A request, ack or completion accepted in the last cycle before the ready levels fall is discarded with the rest, and a request discarded in this way gets no response. The epoch advances. After the reset, the initialisation sweep writes every entry to I in 128 cycles, and then the ready levels rise. Copies that tiles hold of lines homed at this slice are no longer tracked after a core reset alone, so system software must have the tiles of every region write back and drop those lines before it enables the regions again, and must wait until no invalidate sent before the reset can still reach a tile.

The core side of the register handshake (its request synchronizer, done level and read-data return register) is reset by the register port reset, synchronized into ``clk_core``, and not by the core reset. A register access whose core side completed before the core reset is therefore acknowledged with its data, and the reset then clears what it wrote. An access that starts during the core reset, or whose core side has not completed when the reset asserts, waits without ``cfg_ack`` until the core domain is out of reset, and is then performed on the cleared registers.

Register port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_rst_n`` returns the register port and the core side of its handshake to idle, with ``cfg_ack`` and ``cfg_rdata`` low. The rest of the core domain keeps running. A write under way when the reset asserts may or may not take effect. The first access after the reset ends is performed normally. If ``cfg_req`` is still high when the reset ends, the slice starts that access afresh and performs it, even if it was performed before the reset. The reset must be low across at least three rising edges of ``clk_cfg`` and one rising edge of ``clk_core``, with ``clk_core`` running. A shorter pulse, or one while ``clk_core`` is stopped, can leave the core side holding the access that was under way, and the next access is then acknowledged with that access's read data.

Both resets
~~~~~~~~~~~

When ``core_rst_n`` and ``cfg_rst_n`` are low together, each domain does what its own reset does alone. The ports close as for a core reset alone, every transaction in flight is discarded, and the register access under way gets no ``cfg_ack`` unless ``cfg_req`` is still high when the register port reset ends. The epoch is cleared in every ``clk_core`` cycle in which both synchronized resets are asserted, and reads 1 once the core reset ends, as after power-up. An ack or completion from before the reset that carries epoch 1 is then taken as current if it matches a new transaction or an open slot. A matching old ack counts toward a new transaction, which can then answer before a sharer has applied its new invalidate. A matching old completion closes a new order before the LLC slice has served it. A reset of both domains is therefore safe only when no ack or completion from before it can still reach the slice, as at power-up. While traffic is in flight, you should reset the core domain alone.

Scan
----

In functional mode ``scan_en`` is 0 and ``scan_out`` is 0 in the RTL. The flow stitches 16 chains between ``scan_in[i]`` and ``scan_out[i]``. Each stage inverts, since ASAP7 scan flip-flops have only an inverted output, so a chain of even length returns the bits as shifted in and one of odd length returns them inverted.

Meeting cases and their tests
-----------------------------

The table lists the cases in which operations meet on one line, one set, one PTT entry or one order slot, or meet a register write or a reset, with the rule that gives the outcome at the ports and the section that states it. The last column names the testbench run (``+test=NAME``) and the phase that it prints where the run drives the case. A case without a named run has no directed test.

.. list-table::
   :header-rows: 1
   :widths: 18 36 18 28

   * - case
     - rule
     - section
     - test
   * - one line, two tiles
     - Arrival order. A GET that meets the busy entry of an earlier request is answered ``RETRY``.
     - Where requests meet, Outcome of a request
     - ``races`` (two sharers upgrading together), ``evict`` (back-to-back misses to one new line in a full set)
   * - one line, same tile twice
     - A tile's next request after its response sees the final entry. A ``PUT`` answered ``RETRY`` is sent again until ``PUT_ACK``.
     - Where requests meet, Tile rules
     - ``evict`` (PUTS right behind its own GRANT_S, accepted in the cycle of the grant's transfer, and PUTM that meets a recall)
   * - request against a write-back
     - The line stays busy until the write-back completes and its pass has run, so other requests are answered ``RETRY``.
     - Outcome of a request
     - ``evict`` (PUTM followed by a GETS from another tile)
   * - ``PUT`` against ``GETX``
     - The ``PUT`` is answered ``RETRY``, its tile applies the invalidate at once, and the resent ``PUT`` gets ``PUT_ACK``.
     - Outcome of a request, Tile rules
     - ``evict`` (PUTM that meets a recall). A ``PUTS`` against a ``GETX`` that invalidates its tile has no directed test.
   * - request against an outstanding LLC order
     - The line is busy, so the request is answered ``RETRY``. A line has at most one order open.
     - Outcome of a request, Flits and orders
     - ``evict`` (PUTS against a busy line)
   * - request against an invalidate in flight
     - A tile holds the invalidate until the response to its ``GET``, or applies it at once while its ``PUT`` is outstanding.
     - Tile rules
     - ``races`` (two sharers upgrading together, with random delivery order), ``evict`` (PUTM that meets a recall)
   * - request against a completion pass
     - The final entry is seen from the cycle of the response or completion transfer, or from the second cycle after the last ack. Earlier the order is free.
     - Where requests meet
     - ``evict`` (PUTS right behind its own GRANT_S), ``races`` (contention on sixteen lines) at random. The completion and ack bounds have no directed test.
   * - one set, allocation
     - Arrival order with forwarding. Each miss takes the lowest way left free.
     - Outcome of a request, Where requests meet
     - ``evict`` (same-set bursts)
   * - one set, victim choice
     - The first way that is not busy from the shared victim pointer, which a core reset sets to way 0.
     - Outcome of a request
     - ``evict`` (victim pointer, victim owned by the requester, victim pointer after a core reset)
   * - one set, eviction while another miss waits
     - A miss in a set with a way in BE is answered ``RETRY`` and evicts nothing.
     - Outcome of a request
     - ``evict`` (back-to-back misses to one new line in a full set) for one line. A miss to another line of the set has no directed test.
   * - full PTT
     - A request that needs an entry is answered ``RETRY`` in the update stage, and issue is not held.
     - Outcome of a request, Resources and issue
     - ``ptt`` (two invalidating GETX in adjacent cycles)
   * - PTT entry freed and taken in adjacent cycles
     - An entry that a pass frees serves operations that enter two or more cycles after the pass.
     - Resources and issue, Where requests meet
     - no directed test
   * - flush pass with a full PTT
     - The pass evicts nothing, and the entry waits for a later visit.
     - Regions
     - ``order_slots`` (flush passes with the PTT full). ``ptt`` (region 0 drained beside a full PTT of region 1) has no entry of region 0 to evict.
   * - every order slot open
     - A request that needs an order is answered ``RETRY``, and a flush pass evicts nothing. Requests that need no order are answered as usual.
     - Resources and issue
     - Cannot occur at ``PTT_ENTRIES`` 16, because every open order holds a PTT entry. ``saturate`` (all 32 order slots open) opens 16. ``order_slots`` built at ``PTT_ENTRIES`` 48 by ``make bench-48`` (36 misses in full sets behind 32 open orders with each victim owner's ``GETX`` behind the misses, 36 recalls behind 32 open orders with each owner's ``GETX`` behind its recall, and flush passes with every order slot open).
   * - order slot reuse
     - Each order is completed once. A slot can be given to the next order as soon as its completion is taken.
     - Flits and orders
     - Every run fails an order that reuses an open slot. The shortest reuse has no directed test.
   * - epochs
     - After a core reset alone, old acks and completions are dropped and counted.
     - Acks and completions
     - ``reset`` (old completions and acks against new transactions)
   * - region table writes during traffic
     - Refused while the region is enabled or draining, and otherwise in effect before ``cfg_ack`` rises.
     - Register port, Regions
     - ``regions`` (region 5 reprogrammed under traffic, region 6 disabled with a fetch outstanding)
   * - enable, disable and flush during traffic
     - A GET accepted before ``cfg_ack`` may see either value, and the flush evicts what it allocates.
     - Regions, Where requests meet
     - ``regions`` (region 5 disabled under traffic, region 6 disabled with a fetch outstanding, region 0 disabled under traffic)
   * - counters read while counting
     - A read and the copy of the cycle count belong to one core cycle. A clear takes precedence over an event in its cycle.
     - Register port
     - ``workload`` (measurement window) for reads. A clearing write during traffic has no directed test.
   * - core reset alone in mid-traffic
     - The ports close a cycle ahead, everything in flight is discarded, the epoch advances, and a pending register access is performed after the reset.
     - Core reset alone
     - ``reset`` (core reset alone with orders and acks outstanding, core reset under back-pressure), ``regs`` (register read with a core reset 0, 3, 8 and 40 cycles into it)
   * - access in the first cycle after a core reset
     - A request in the first cycle of the ready levels is accepted, and a register access waiting at the release is performed.
     - Core reset alone, Ingress links
     - ``reset`` (core reset alone, with a request and a register read waiting at the release), ``regs`` (register read started inside a core reset)
   * - register port reset alone in mid-traffic
     - The core keeps running, a write under way may or may not take effect, and the next access is performed normally.
     - Register port reset alone
     - ``regs`` (register port reset during traffic). It lowers ``cfg_req`` with the reset, so a request held across the reset has no directed test.
   * - both resets in mid-traffic
     - As each reset alone, with the epoch back at 1, so old acks and completions of epoch 1 are matched.
     - Both resets
     - no directed test. ``reset`` (both resets together) asserts them at a quiet point.

The testbench's reference model lets a completion pass and a request go in either order for some cycles beyond the bounds of section Where requests meet, so its runs check those bounds loosely.
