Directory slice plan
====================

The directory slice ``dir_slice`` is the coherence directory of one tile's home agent. It tracks the lines that are shared inside a programmable coherency region of up to 16 tiles and leaves private data untracked. Requests and invalidate acks arrive from the mesh router on the south edge. Each request is looked up in a 6-way directory of 256 sets, the entry is updated in the same pass, and the slice then sends invalidates and responses to the router and fetch or write-back orders to the LLC slice on the north edge. The block is one flat level on ASAP7, clocked by ``clk_core`` at 800 MHz, and the same layout is placed in all 64 tiles of the 8x8 mesh.

The region scheme is the one described in the Invasive NoC project B5 overview, section Region-based cache coherence, and in the Invasive Computing Annual Report 2016, section Support of Region-based Cache Coherence. A region manager in every tile is programmed with the tiles of each region, and the directory sends invalidations only to tiles of the line's region. Because of this, an entry keeps one sharer bit for each of the 16 slots of its region instead of one for each of the 64 tiles, and the whole entry fits a 64-bit word. Invalidates leave as block-based multicast, one flit for each mesh row that holds a destination, as in the block-based multicast routing that the B5 overview lists among its publications. The ingress links use credit flow control as in the router of the same overview (section Approach).

Ports, flits, orders, registers, the outcome of every request, the tile rules and the reset behaviour are defined in the interface specification. This plan describes how the block produces them, and it derives the sizes, margins and budgets of the implementation.

Units and data flow
-------------------

A request flit is sampled into the input register of ``ingress_queue`` and written into its request queue in the next cycle. ``lookup_issue`` picks one operation a cycle and sends the read address to every bank, with the read enable to the six banks that hold the set. Each ``way_compare`` selects the bank that was read, corrects a single-bit error and compares the tag, while ``region_table`` looks up the requester slot. ``dir_update`` applies forwarding, decides the outcome, builds the new entry and writes it back. Its actions go to three places. An immediate response goes to the response queue of ``egress_buffer``. A transaction takes an entry of ``pending_table``, and its invalidates go through ``region_table``, which turns the sharer vector into a 64-bit destination mask, to ``inv_generator``. Its LLC order goes to ``mem_link``.

Acks pass from the ack queue straight to ``pending_table``, which counts them. LLC completions reach ``pending_table`` through ``mem_link``. When a transaction has all it waits for, ``pending_table`` sends its response and then asks ``lookup_issue`` for a completion pass, which writes the final entry and frees the PTT entry. The PTT holds the final entry, so a completion pass does not read the array. Register accesses enter ``cfg_port`` on ``clk_cfg`` and are performed by ``cfg_regs`` in the core domain. ``cfg_regs`` holds the region enables and starts the region flush in ``lookup_issue``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - unit
     - count
     - placed
   * - ``ingress_queue``
     - 1
     - band under the macro row, west half, over the request and ack pins
   * - ``lookup_issue``
     - 1
     - band, centre
   * - ``dir_bank``
     - 12
     - macro row along the north edge
   * - ``way_compare``
     - 6
     - channel between the two banks of its way, not fenced
   * - ``dir_update``
     - 1
     - central gap of the macro row and the band below it
   * - ``mem_link``
     - 1
     - band, centre, below the central gap and the LLC pins
   * - ``pending_table``, ``region_table``, ``inv_generator``, ``egress_buffer``
     - 1 each
     - band, east half, over the response and invalidate pins
   * - ``cfg_port``, ``cfg_regs``
     - 1 each
     - west end, beside the register port pins

``secded_encode`` and ``secded_decode`` are instantiated inside ``dir_update`` and ``way_compare``. SRAMs, clock gates and synchronizers are reached only through ``dir_bank``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``.

Pipeline
--------

Cycle 0 is the cycle in which a request flit is sampled into the ingress input register. With an empty queue and every output ready, a request passes these stages.

.. list-table::
   :header-rows: 1
   :widths: 8 8 60 24

   * - cycle
     - stage
     - work
     - unit
   * - 0
     -
     - flit sampled into the input register
     - ``ingress_queue``
   * - 1
     -
     - flit written into the 8-entry request queue
     - ``ingress_queue``
   * - 2
     - IS
     - pick the operation, issue holds, read address to the twelve banks and ``ren_in`` to the six that hold the set
     - ``lookup_issue``
   * - 3
     - TC
     - SRAM read, bank select, SEC-DED correction, tag compare, requester slot, set match against the two older writes
     - ``dir_bank``, ``way_compare``, ``region_table``, ``dir_update``
   * - 4
     - UP
     - forwarding of the write in WB, hit and victim, busy and region checks, outcome and ``RETRY``, PTT entry taken, new entry and actions
     - ``dir_update``, ``pending_table``
   * - 5
     - WB
     - check bits and ``ECC_INJECT``, array write, destination mask, response, invalidate and order pushed, PTT entry loaded, completion pass released
     - ``dir_update``, ``region_table``, ``pending_table``
   * - 6
     - OUT
     - first row flit or response loaded into the output register, PTT ack count loaded
     - ``inv_generator``, ``egress_buffer``, ``pending_table``
   * - 7
     -
     - first invalidate or response flit valid at the port
     -

The first flit is valid in cycle 7, one cycle inside the 8-cycle latency bound. The input register keeps every input port on a flop, so no clock gate takes its enable straight from a port, and it accounts for the cycle between acceptance and the queue write. The PTT ack count is the population count of the 64-bit destination mask. It is loaded in OUT, one cycle after WB, because the count behind the mask in WB failed setup by 1,363 ps at placement before repair (run record Placed timing: the ack count in write-back). It is still loaded before the first invalidate leaves, so no ack can arrive ahead of it.

A request that needs a PTT entry takes it in UP, in the same cycle as the ``RETRY`` decision, and carries the index to WB. A request in UP one cycle later therefore never sees the same entry free. An order slot is decided in UP too, against the open slots and the order in WB (see Sizes and margins). The invalidate queue and the response output are checked in IS, and each check counts every operation in TC, UP and WB as a possible consumer. The issue order, the hold conditions and the rule that neither a full PTT nor full order slots hold issue are those of the interface specification, section Resources and issue.

Forwarding
~~~~~~~~~~

The array is written at the clock edge that ends WB, and a read sampled at that same edge returns the old word. An operation issued one, two or three cycles after another operation to the same set therefore reads a stale word. ``dir_update`` keeps the entries written by the last three operations (the WB register and two history registers) with their set and way. TC matches the set of each operation against the two older writes, which will be in the history registers when it reaches UP, and UP matches it against the WB register. The forwarded entry replaces the word of its way, and that way's tag compare is redone. Same-set operations issue back to back and never stall. Completion and flush passes are forwarded like requests, because they write the array too.

Directory array
---------------

The directory holds 256 sets of 6 ways in twelve ``fakeregfile_128x64`` macros, two for each way. Set index bit 13 of the line address selects the bank, and bits [12:6] are the macro address. Only the bank named by bit 13 is read (``ren_in``), so a lookup reads six macros and writes at most one. Both macro ports are on ``clk_core`` and the write mask is tied on. TC selects the read bank in each way's channel, beside the two macro pin fields, with a registered copy of bit 13 of its own (``tc_bank_select``). One shared register drove the multiplexers of all six ways through two buffer levels, and in one build of release 1.0 that path had only +0.5 ps of setup, so each way has had its own copy since commit e6e12f5.

After a core reset the initialisation sweep writes all twelve banks at once, two sets of every way a cycle, which clears the array in 128 cycles.

.. list-table:: Entry layout
   :header-rows: 1
   :widths: 20 16 10 54

   * - field
     - word bits
     - width
     - contents
   * - tag
     - [27:0]
     - 28
     - line address bits [41:14]
   * - state
     - [30:28]
     - 3
     - I 0, S 1, M 2, BG 4, BE 5
   * - region
     - [34:31]
     - 4
     - region of the entry
   * - sharers
     - [50:35]
     - 16
     - bit s for slot s of the region
   * - PTT index
     - [56:51]
     - 6
     - transaction of a busy entry, written only in busy entries
   * - check
     - [63:57]
     - 7
     - SEC-DED check bits

The 57 entry bits need six Hamming check bits (2\ :sup:`6` = 64 covers 57 data bits, 6 check bits and the no-error case) and one overall parity bit for double-error detection, which makes the (64,57) code fill the 64-bit macro word exactly. I is encoded as 0, so the all-zero word that the sweep writes is a valid codeword. A BG entry carries the final sharers of its transaction, and a BE entry keeps the old ones until its completion pass.

TC corrects each way before its tag compare, so a flipped tag bit never gives a false hit or miss. Only the way that the operation updates is written back. A corrected error in another way stays in the array and is corrected again at every lookup of that set until the way is written. The counting rules are those of the interface specification, section Register port.

Every line of the slice has the same home bits (line address bits [5:0]), which the entry does not store. ``dir_update`` keeps them in a register loaded by every request, and uses them to rebuild the full line address of a victim or a flushed entry. A core reset clears the directory together with that register, so an entry always has a request behind it that loaded the register.

Regions and invalidates
-----------------------

``region_table`` holds, for each of 16 regions, 16 slots of 6-bit tile IDs, a 16-bit slot-valid mask and an enable, all in flops (1,808 bits). In TC it finds the requester slot, the lowest valid slot holding the requester. In WB it turns a sharer vector into the 64-bit destination mask by decoding the tile ID of every slot whose sharer bit is set and OR-ing the results.

``inv_generator`` queues lookups with their destination mask, line address and PTT index. For the lookup at the head of the queue it sends one 128-bit flit a cycle, one for each mesh row that has a destination, in ascending row order. The 64-bit mask fans out to all eight row selectors, and the generator sits beside ``region_table`` to keep that fan-out short.

Clearing a region's enable starts the flush in ``lookup_issue``. The flush visits and ends as the interface specification, section Regions, describes, and its passes take turns with requests as section Resources and issue states. A flush pass evicts at most one entry of its set on each visit, and the remaining entries go on later visits.

Pending transactions and order slots
------------------------------------

``pending_table`` has ``PTT_ENTRIES`` entries, 16 as built (see Sizes and margins). An entry holds the full line address, the requester and the response to send, the count of acks still expected, the final entry and the way that the completion pass writes, and flags for an open LLC order and for the response. Trial synthesis puts it at about 90 flops and 280 cells. An ack is matched by its PTT index, line address and epoch. A transaction ends as the interface specification states in section Directory entry, and its completion pass then writes the final entry.

``mem_link`` tracks 32 order slots one by one. A slot holds its PTT index and is open from the order until its completion is taken. A completion is matched by its slot number and epoch.

A PTT response is admitted to the response output as the interface specification, section Resources and issue, states. ``lookup_issue`` grants it when the output has room for it and for every request in TC, UP and WB, and issues no request while it waits. A PTT entry that waits for the response output does not stop the ack queue.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - item
     - size
     - derivation
   * - request and ack queues
     - 8 entries each
     - A credit returns to the router no sooner than 5 cycles after the flit that used it was sent (input register, queue write, issue, credit pulse, the router's own register). A link runs at one flit a cycle while the depth is at least the turnaround, so 8 entries cover a turnaround of up to 8 cycles and leave 3 cycles for the router's side.
   * - invalidate queue
     - 8 lookups
     - Issue counts the lookups in the queue and every operation in TC, UP and WB, and holds unless the one it issues fits too. A burst that needs more flits than lookups (six same-set ``GETX`` with sharers in two rows need 12 flits) fills the queue and holds issue, with nothing lost.
   * - response output
     - 16 flits
     - The check counts the requests in TC, UP and WB and a waiting PTT response. With 8 flits the workload lost 4 cycles in 8,288 to issue holds and measured 999 lookups a kilocycle, so the depth was doubled.
   * - LLC order queue
     - 32 orders
     - one place for each order slot, so the slot check covers it
   * - order slots
     - 32
     - A slot is counted from the UP cycle of its operation until its completion is taken, which is the LLC round trip plus about 4 cycles. At the round trip that the interface specification assumes (24 cycles) that is 28 cycles, so 32 slots carry a burst in which every lookup sends an order. ``dir_update`` counts the open slots and the order in WB, and answers an operation that needs an order when none is free as it does a full PTT. Issue never waits for a slot, because above 32 PTT entries the open orders can wait for tiles whose own requests are still in the request queue.
   * - ``PTT_ENTRIES``
     - 16
     - The first synthesis at the planned 32 entries gave 56,208 cells, and one entry costs about 280 cells. Reaching the estimate of 50,000 cells would need about 22 fewer entries, which is below the allowed 16, so 16 is the allowed value nearest the estimate. The trials are listed in the run record Sizing runs: PTT_ENTRIES and the outline. A full PTT answers ``RETRY`` and never holds issue, so the size bounds the transactions in flight but not the lookup rate.
   * - PTT index
     - 6 bits
     - holds up to 64 entries, above the largest allowed 48
   * - ack count
     - 5 bits
     - A region has 16 slots, so a destination mask has at most 16 tiles and the count runs from 16 down to 0.
   * - entry
     - 57 + 7 bits
     - tag 28, state 3, region 4, sharers 16, PTT index 6, and the SEC-DED check bits (see Directory array)
   * - dropped-ack count
     - 16 bits, saturating
     - After a core reset up to 16 x ``PTT_ENTRIES`` old acks can still arrive, 256 at 16 entries and 768 at the largest allowed size.

Each transaction ends with a completion pass, so at one lookup a cycle at most one request in two takes an entry, and an entry may on average live 2 x ``PTT_ENTRIES`` cycles (32 at 16 entries). A fetch holds its entry for about the LLC round trip plus 12 cycles (36 at 24), so a stream made only of fetches gets some ``RETRY`` answers at 16 entries. Those still count as lookups, and the workload keeps one lookup a cycle at this size (see Throughput and latency).

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - clock
     - period
     - drives
   * - ``clk_core``
     - 1.25 ns
     - everything except the register port front end, both ports of every macro
   * - ``clk_cfg``
     - 20 ns
     - ``cfg_port`` and scan chain 15, asynchronous to ``clk_core``

Scan shift runs both clocks at 10 ns (see Scan and clock gating).

Each reset is synchronized in its own domain and used synchronously, because the ASAP7 scan flops have no asynchronous reset. ``core_rst_n`` passes three stages of ``reset_sync``. The ingress ready levels and ``llc_cpl_ready`` are cleared from the second stage and the rest of the domain from the third, so every port is closed one cycle before the logic behind it enters reset. ``cfg_rst_n`` passes two stages in ``clk_cfg``, and a second ``reset_sync`` brings it into ``clk_core`` for the core side of the register handshake. What a reset of each domain alone does is specified in the interface specification, section Resets.

The 4-bit epoch is a ``clk_core`` register outside the core reset. It is cleared in a cycle where both synchronized resets are asserted and advances when the core reset ends. The epoch tells apart the messages of the last 15 core resets. An ack or completion delayed across 16 core resets would be taken as current.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 28 14 14 44

   * - signal
     - from
     - to
     - scheme
   * - register request level
     - ``clk_cfg``
     - ``clk_core``
     - ``sync_2ff``
   * - write flag, address, write data
     - ``clk_cfg``
     - ``clk_core``
     - held by the handshake, qualified by the synchronized request
   * - done level
     - ``clk_core``
     - ``clk_cfg``
     - ``sync_2ff``
   * - read data return register
     - ``clk_core``
     - ``clk_cfg``
     - changes only on a completed access, qualified by the synchronized done level
   * - ``core_rst_n``
     - port
     - ``clk_core``
     - ``reset_sync``, three stages
   * - ``cfg_rst_n``
     - port
     - ``clk_cfg`` and ``clk_core``
     - ``reset_sync`` in each domain

Scan and clock gating
---------------------

Every flop is a scan flop (``SDFH``), swapped for its plain twin in the floorplan stage. The placement stage stitches 16 chains after global placement, each chain in one clock domain, so no lockup latches are needed. Chain 15 holds the 65 ``clk_cfg`` flops. Chains 0 to 14 take the ``clk_core`` flops in 15 vertical slices of equal count (557 or 558 flops each at 8,426 flops), ordered in a serpentine inside each slice. Each stage inverts, because the ASAP7 scan flops have only an inverted output, so a chain of even length does not invert as a whole. Each synchronizer is stitched in stage order, so that a first stage feeds only its second stage in both modes, and no chain ends on a flop that takes a raw reset or the other clock domain. Every scan port gets a buffer, as every other port does.

Once the clock tree is built, each chain is ordered again inside its own slice, by clock leaf first and by place second. Neighbours on one leaf shift with no skew between them, so the direct links from ``QN`` to ``SI`` need hold buffers only where the chain passes from one leaf to the next. The stage writes the chains to ``build/flow/scan_chains.tsv``, which the scan shift simulation reads, and the floorplan check walks them in the database from each ``scan_in`` to its ``scan_out``.

In the ``shift`` mode both clocks run at 10 ns, and ``scan_en`` is a port of ``clk_core`` with the shift budget of 4 ns against the mean register clock arrival. Sign-off times its tree to the 8,432 ``SE`` pins and the 117 ``TE`` pins of the clock gates in that mode at both corners, together with the shift paths and the capture paths through ``D``. The functional mode holds it at 0. The flow has the functional clock only, so its stages give ``scan_en`` the same window as eight functional periods (``flow/scripts/scan_enable.tcl``). Its tree is then repaired with the rest, and the shift paths from ``QN`` to ``SI`` get hold repair.

Register banks that load under an enable (the queue entries, the PTT entries, the region table and the order slots) are clocked through ``clock_gate``, which wraps an ``ICGx1`` cell with its test enable on ``scan_en``. The macro clocks are not gated, since ``ren_in`` and ``wen_in`` already decide whether a macro spends access energy.

Clock tree
----------

The tree builder builds ``clk_core`` from the west clock pin with ``BUFx12`` and ``BUFx8`` SLVT buffers, estimating the clock wires on M5, whose resistance is about a third of the platform's default estimate. SLVT buffers take the insertion delay under its target. On one placement the LVT tree gave register latencies of 368.9 to 456.4 ps and the SLVT tree 327.8 to 397.4 ps by the placement estimate, with about 1,200 buffers in either, which adds about 2 points to the SLVT share of the cells. The 117 clock gates are sinks of a tree of their own, each with a subtree below it. The builder balances that tree against the register tree with delay buffers from its own estimate of each subtree, and puts four of them ahead of the whole register tree, which left the gated branches between 328 and 408 ps around the ungated registers' 360 to 389 ps. The clock stage therefore balances the gated branches once the tree and the macro clock buffers are in place, so that the balancing sees the load of the buffers' taps. A gate whose registers' median arrival is more than 5 ps off the median of all registers moves its clock input to the ungated tree net, within 12 um, that brings it closest, and a pass that widens the spread is undone. On the closure placement this narrowed the spread from 60.8 to 57.1 ps by the placement estimate.

The balancing cannot reach two kinds of branch. The 544 registers of ``u_mem_link.u_send_gate`` arrive about 35 ps early, and no tree net within reach arrives late enough. The 16 ``u_region_table.g_region[*]`` branches arrive late, because the 112 flops of each region are spread over the whole region table. A trim step (``flow/scripts/clock_trim.tcl``) therefore finds every branch that is more than 5 ps off the register median by walking the tree from the register clock pins, and swaps cells to a twin of another threshold voltage. A late gated branch gets the LVT or SLVT twin of its clock gate, and an early branch gets LVT or RVT twins of its buffers, one level at a time. Every twin keeps its footprint, so no cell or wire moves. On the release placement the trim left the region table's registers within 8.4 ps before and 13.6 ps after the median on the global routes, so no clock gate is cloned. ``clk_cfg`` gets a small tree of its own.

The builder places each leaf buffer at its branch point, and where that point falls on a macro the buffer is legalized at the macro's edge. In the closure pass one such leaf stood 40 um from its seven registers, whose clock pins then saw 89 ps of slew at TT against the 60 ps limit. Before the gated branches are balanced, the clock stage therefore moves every leaf that stands more than 10 um from the centre of its loads onto the load nearest that centre, and the longer wire goes to the parent net, which drives only buffer inputs. The builder can also put registers far apart into one leaf, and those far loads then arrive tens of ps after the register mean. The loads that lie more than 25 um from their leaf, on either side, therefore go to a twin of the leaf, driven from its input net and placed at the load nearest their centre, so they keep the leaf's level of the tree. Release 1.2's release run added 111 twins. Clock nets are routed on M4 to M7.

The macro clock pins are taken off the tree while it is built, because the builder would give the macros a tree of their own that is not balanced against the registers that launch into them. Each macro then gets a ``BUFx12`` at its pin edge, since a macro clock pin loads 25 fF, and the buffer taps the register tree where, by the placement estimate, it will arrive about 60 ps ahead of the median register latency. The aim is that the launch register's clock-to-output covers the 50 ps macro hold time, and that the read path into the tag compare gains the same 60 ps, at the cost of 60 ps on the short paths into the macro inputs. The macro clock buffers go in before the branch balancing. On the routed wires of release 1.2's release run the 24 macro clock pins arrive between 81.5 ps ahead of (bank 3) and 63.5 ps behind (bank 5) the register mean (clock tree check, SS), so the estimate does not hold for every macro, and hold repair covers the late ones.

The targets of the tree, which the clock tree check holds the routed design to at SS, are a skew of at most 60 ps over the register clock pins of each clock, about 5 % of the ``clk_core`` period, and an insertion delay of at most 400 ps from the clock pin, which the tile's clock must match at every one of the 64 slices. Release 1.2's release run meets both: 34.3 ps and 305.7 to 340.0 ps at SS, with 30.4 ps at TT and 32.2 ps at FF (``make clock-tree-corners``).

After the tree the SDC is read again, so that the port budgets count from the built tree's mean arrival, and setup and hold are repaired with both corners loaded, setup to a margin of 20 ps and hold to 10 ps. The setup margin covers what the first full pass lost from the tree to sign-off on the LLC order family (from +7.0 to -10.4 ps). Global routing repairs twice on its routes, the second time on the routes of the first round's edits, because the repair's edits are judged on placement estimates until they are routed. Both rounds repair slew and capacitance as well, since release 1.0 left this stage with a 400 ps slew on a net that the first round's routes had not shown.

The same commit and thread count do not give the same layout on every host. A clean rebuild of release 1.0 on a third host matched the release builds up to the clock tree and differed from global routing on, by 24 ps of setup at sign-off (+0.5 against +24.6 ps), 4.5 ps of register skew (66.7 against 71.2 ps), and under 1 % in wire, cell area, power and drop. On one host, builds of the same inputs repeat every stage line for line. The margins of global routing are therefore set from what detailed routing and extraction took from the global routes in two builds of release 1.0, the release rebuild and that build on another host, and they were then seen in the two builds of release 1.1 and the release run of release 1.2:

.. list-table::
   :header-rows: 1

   * - figure
     - global routes
     - routed and extracted
     - margin now
   * - worst setup
     - +3.0 ps and +5.0 ps (release 1.0); +14.8 ps and +11.7 ps (release 1.1, integrated pass and release run); +10.0 ps (release 1.2)
     - +20.0 ps and +0.5 ps; +24.2 ps and +27.8 ps; +24.3 ps
     - 10 ps
   * - worst hold
     - +10.0 ps in both (release 1.0); -6.8 ps and +15.0 ps (release 1.1); +15.0 ps (release 1.2)
     - -2.8 ps and -1.7 ps; -5.2 ps and +4.5 ps; +9.0 ps
     - 15 ps
   * - slew
     - 317 ps on a bank write data net
     - 349 ps on the same net
     - 15 %

Routing took 6.0 to 12.8 ps of hold from the global routes in the four builds that ended global routing at +10 ps or more, and gave setup back in four of five. With these margins the routed database should need no new cells. In release 1.2's release run it needed none: the stage ended at +10.0 ps of setup and +15.0 ps of hold after its closing hold round, and the routed extraction read +24.3 ps and +9.0 ps with one slew miss, which an SLVT swap mended, so the ECO added and routed nothing. The ECO stage times it on its extraction and first swaps the driver of every slew, capacitance or fanout miss to its SLVT twin, which keeps the footprint and needs no routing, unless that would take hold below the stage's target. A database that then meets setup, has at least 1 ps of hold and no electrical miss is left unrouted. The 1 ps floor covers the difference between this stage's timing and sign-off's, 0.3 ps in release 1.0. Only real misses beyond that get new cells, repaired to 5 ps of hold and 10 % of slew margin. The stage then takes every signal wire off and routes the block again, in a router session of its own (``flow/scripts/eco_route.tcl``), from the guides that global routing kept and the new guides of the edits. The router's checker finds markers at its own tile seams on wiring read back from a routed database, so a session that routed only the edits swept the whole block for about an hour. From the guides the session takes as long as the routing stage and ends with no marker (record ECO routing of the edits). The rerouted result is extracted again and timed, and a miss left after it is swapped in the same way.

Global routing derates the track capacity of M2 by 65 %, M3 by 50 %, M4 by 30 % and M5 to M7 by 15 %. The stronger derating of the lower layers moves routes up to M5 and M6, which the first full pass left at 9 % and 22 % of their capacity while the detailed router's markers sat on M2. The detailed router runs to its own bound. In release 1.0's release pass it reached no markers in eight rounds (33 minutes 46 seconds on 12 threads), with the global routes at 31.2 % of the derated capacity and no overflow. In release 1.2's release run it reached none in five rounds (37 minutes 39 seconds on 12 threads, 15,966 markers after the first), with the global routes at 31.3 %.

Floorplan
---------

Outline
~~~~~~~

Utilization is the area of the standard cells after scan replacement, with ties and taps, plus the macro area, over the core area. It starts at 52 %, so the core area is

.. math::

   A_{core} = \frac{A_{synth} + N_{flop} \times 0.0729 + A_{tap} + 12 \times 280.9}{0.52}

in um\ :sup:`2`. Here 0.0729 um\ :sup:`2` is the growth of a flop from ``DFFHQNx1`` to ``SDFHx1`` and 280.9 um\ :sup:`2` is one macro (8.36 x 33.6 um). The floorplan script computes these terms from the netlist at every run, so you can check the margin after any RTL change.

.. list-table:: Core area of release 1.0
   :header-rows: 1
   :widths: 60 40

   * - term
     - area (um\ :sup:`2`)
   * - synthesized cells, ties included
     - 6,485.5
   * - scan swap of 8,426 flops
     - 614.3
   * - taps and end caps, estimated
     - 120.4
   * - twelve macros
     - 3,370.8
   * - sum
     - 10,591.0
   * - core at 52 %
     - 20,367

The core height is a whole number of 2.16 um steps (8 rows of 0.27 um), because that puts the M4 pins of a macro row flush with the core top on the M4 tracks. The die leaves 2.16 um north and south of the core and is 4:1. For the area above that gives an ideal core height of 69.8 um. The step below (69.12 um) would make the core too wide for a 4:1 die, so the core is 71.28 um high and 285.768 um wide (20,367 / 71.28, rounded up to a multiple of four sites). The die is then widened to exactly 4:1, which leaves about 8 um without cells at the east and west ends. The terms above are those that the floorplan stage printed in the release pass.

.. list-table:: Outline as built
   :header-rows: 1
   :widths: 50 50

   * - item
     - value
   * - core
     - 285.768 x 71.28 um
   * - die
     - 302.4 x 75.6 um
   * - utilization at floorplan
     - 51.90 %
   * - utilization after placement
     - 52.64 %
   * - cells, synthesized
     - 49,696
   * - cells, placed (taps excluded)
     - 51,507
   * - flops, scan flops of the ``SDFH`` family
     - 8,426
   * - SLVT share, synthesized, placed and final
     - 19.1 %, 14.5 % and 16.1 %
   * - standard cell area, final
     - 7,631.9 um\ :sup:`2`
   * - ``PTT_ENTRIES``
     - 16

These figures come from the release pass (record Release pass), the placed cell count and SLVT share from its placement report. After RTL freeze the outline stays as it is and never grows.

Macro row
~~~~~~~~~

The twelve macros stand in one row flush with the north core edge. Their pins are on the left edge on M4, so the two banks of a way face each other across a channel, bank 0 mirrored (MY) and bank 1 in R0, and the way's ``way_compare`` sits in the channel. Ways 0 to 2 are west of the centre and ways 3 to 5 east of it, and ``dir_update`` sits in the central gap. Neighbouring ways stand back to back with their pinless edges abutted. The macro width of 8.36 um is not a whole number of sites, so abutted means within one site (0.01 um as placed), and every macro origin stays on the site grid.

.. list-table:: Row width
   :header-rows: 1
   :widths: 40 10 20 30

   * - part
     - count
     - width (um)
     - total (um)
   * - macro
     - 12
     - 8.36
     - 100.32
   * - channel
     - 6
     - 15.02
     - 90.12
   * - central gap
     - 1
     - 20.04
     - 20.04
   * - row
     -
     -
     - 210.48

The row is centred in the core and leaves about 38 um at each end, the west end for the register port and the east end for egress logic. The comparator of an end way is 89 um from the centre.

Each macro has a hard placement halo of 1.08 um (four rows). The platform's default halo of 10 um would leave nothing of a 15 um channel, so the floorplan script sets its own. A channel then holds 12.86 um of rows for the way's compare logic and for the hold buffers of 160 macro inputs (address, enables and write data of both banks). The channels get partial placement blockages of 80 % and the central gap one of 65 %, which are made soft after global placement. The global placer scales its target density by such a cap, so the earlier cap of 55 % left the channels at a quarter of their area in cells while the band under the macro row held half, and that band held most of the router's markers. The central gap keeps the lower cap because the LLC link's pins come down through it. Legalization keeps one site free on each side of every cell. ``way_compare`` is not fenced, because global placement diverged with fences (GPL-0305). Part of the compare logic of ways 0 and 1 is placed outside its channel as a result.

The band under the macro row is 71.28 - 33.6 = 37.68 um high. The register port and its crossing take the west end of the band.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 28

   * - edge
     - groups, west to east or south to north
     - pins
     - pitch and span as placed
   * - south
     - request 131, ack 67, response 130, invalidate 130
     - 458
     - 0.48 um, 94.6 um west half and 124.3 um east half
   * - north
     - LLC request 98, LLC completion 34
     - 132
     - 0.192 um, 25.2 um over the central gap
   * - west
     - scan 33, clocks and resets 4, register port 79
     - 116
     - 0.48 um, 55.2 um

North and south pins are on M5 and west pins on M4. The pin script places each group at its requested pitch and falls back to a smaller whole number of tracks, never below two, when a group does not fit its span. The south pins are centred under the units that use them, request and ack under the west half and response and invalidate under the east half. The LLC pins may also run over the two neighbouring macros on M5, because the macros block only M1 to M4. The pin order is given in Tile integration, section Pin order.

Power grid and IR drop
----------------------

The block grid has M1 rails with M2 followpins, and straps on M5, M6 and M7. Each bank has a grid of its own over the macro and its halo, with M5 straps 0.312 um wide every 2.16 um across its M4 supply pins and M7 straps on the core's lattice at a fifth of its pitch, joined through the core's M6 straps, which stay whole along the macro row. At each of the 16 row ends beside a macro halo a short VDD and VSS M5 strap takes the rails, because the core strap that would reach them falls in the halo. The block's power pins are its M7 straps, the core's running the full height of the core and the banks' over the macro row. The tile's M8 and M9 mesh runs above the block, and the block is fed where its M7 straps cross the tile's M8 straps. The analysis assumes one VDD and one VSS M8 strap every 10.8 um, so no point of an M7 strap is more than 5.4 um from a feed. The sign-off configuration lists these crossings as the supply sources, because a grid fed over all of its top straps shows almost no drop.

The static IR limit is 2 % of the supply per rail, counted from the tile's bumps to every cell. The drops of the tile mesh and of the block grid add, so the limit is shared. The block takes 0.5 % from its feed points, and the tile's mesh may drop 1.5 % from the bumps to those feed points. The tile gets the larger share because its mesh carries the current of the whole tile. In release 1.0 the block did not meet its share: 0.657 % (4.60 mV) on VSS and 0.595 % on VDD at one request lookup a cycle, an estimate. The worst cells were the macro clock buffers at row ends beside a halo, and the macro pins came next (record Bank grids and row end straps). The bank grids and row end straps address both. Solved with the flow's own analysis on release 1.0's global routes, with the same instance power and the feed points of each grid, they gave an estimated 0.27 % per rail, against 0.66 % for the release grid. Sign-off's ``ir`` check in release 1.2's release run, over the power window with its higher macro current, measures 0.308 % (2.15 mV) on VSS and 0.277 % (1.94 mV) on VDD, an estimate, so the block meets its share. The worst VSS cell is still a row-end macro clock buffer, of bank 4, and the worst VDD cell a ``clk_core`` tree buffer in the core.

Macro power follows the abstract model of the requirements, 2.5 mW for each accessed macro, with six reads and one write a lookup (17.5 mW at one lookup a cycle). The installed Liberty of ``fakeregfile_128x64`` charges 1.345 pJ on both edges of both clock pins whether the macro is accessed or not. The view script therefore writes the model into its run-time copy of the Liberty, 3.125 pJ on the rising edge of ``rclk`` while ``ren_in`` is high and of ``wclk`` while ``wen_in`` is high, and nothing otherwise. The workload's own access pattern then sets the macro power, and no fixed macro power is added. Every power and IR result that depends on this model is an estimate and is labelled as one. Power and IR drop are taken over the power window of ``+test=workload``, 1,008 cycles in which every lookup reads six banks and writes one at one lookup a cycle, with no output back-pressured. The bench asserts the rate at the ports, and ``make bench-accesses`` counts the accesses at the twelve macros (6,048 reads and 1,008 writes). Release 1.0 used the request window, in which most requests write nothing, and saw 15.17 mW of macro power. On release 1.0's layout the power window gave 17.50 mW, the model's figure, and 26.37 mW in all. In release 1.2's release run it gives 26.40 mW at TT: 17.50 mW of macros, 3.51 mW of clock and 0.215 mW of leakage. All are estimates.

Timing budgets
--------------

The clock period is 1,250 ps with 35 ps of setup and 8 ps of hold uncertainty, timed at SS (0.63 V, 100 C) with 5 % OCV, and hold is also checked at FF. Every output is driven from a flop, data inputs go straight into flops, and the ready inputs drive only the advance of their output register, so a port path crosses no pipeline logic.

.. list-table::
   :header-rows: 1
   :widths: 28 12 14 46

   * - path
     - outside
     - inside
     - estimate and remarks
   * - router input to input register
     - 500 ps
     - 715 ps
     - south pins under their queues
   * - flop to router output
     - 560 ps
     - 655 ps
     -
   * - LLC completion input to flop
     - 625 ps
     - 590 ps
     - about 40 um from the north pins through the central gap to ``mem_link``
   * - flop to LLC request output
     - 690 ps
     - 525 ps
     -
   * - register port inputs and outputs
     - 7 ns
     - 12.97 ns
     - ``clk_cfg`` at 20 ns
   * - TC, macro clock to TC register
     -
     - 1,215 ps
     - clock to read data 218 ps in the typical-only macro view, derated 10 %, then bank select, SEC-DED correction and tag compare in the channel
   * - UP, TC register to WB register
     -
     - 1,215 ps
     - forwarding, hit and victim, outcome and PTT allocation, with the wire from an end way
   * - WB, WB register to output and PTT registers
     -
     - 1,215 ps
     - region row select and destination mask into ``inv_generator``
   * - SRAM input hold
     -
     - 50 ps at every corner
     - two or three hold buffers an input, placed in the channel

The same-set forward path is one cycle long and spans the macro row, because the forwarded entry meets the words of the end ways, so it is timed as part of UP. The correction sits in TC rather than in UP, which keeps UP for the forwarding and the state logic. Paths from a macro rest on its typical-only timing view, so their slack is an estimate.

Placement at SS (ideal clocks, 5 % derates, 35 ps setup uncertainty) meets setup with a WNS and TNS of 0 and a worst slack of +42.2 ps at commit 90214d6 (+14.1 ps at the first placement of the committed RTL). Hold shows -7.7 ps before the clock tree. In the first full pass, with extracted wires and a built tree, sign-off found setup 10.4 ps short on 16 endpoints of the LLC order family below, and hold met with 3.3 ps to spare at FF, so the tree's skew and the routed wires took the whole setup margin of that family. With a setup margin of 20 ps after the tree, the second full pass met setup at sign-off with +9.3 ps and hold with +1.6 ps, and the closure pass, with global routing repairing twice, with +32.5 ps and +7.4 ps. The release pass, which also repairs slew to a margin and times the ECO on a new extraction, met them with +24.6 ps at SS and +5.3 ps at FF, about 2 % of the period for setup.

.. list-table:: Worst placed paths
   :header-rows: 1
   :widths: 30 44 12 14

   * - path
     - from, to
     - stage
     - slack
   * - PTT allocation after a WB forward
     - ``wb_write`` through the forward match and the PTT allocation into ``pending_table`` ``answered``
     - UP
     - +42.2 ps
   * - LLC order of the write-back entry
     - ``ptt_region`` into the ``mem_link`` order queue
     - WB
     - +59.9 ps
   * - destination mask (first placement)
     - ``ptt_region`` through the region row select into ``inv_generator`` ``held_mask``
     - WB
     - +14.1 ps

Throughput and latency
----------------------

A lookup is any operation that passes the pipeline, a request or a completion or flush pass. The pipeline takes one a cycle when the outputs are not back-pressured and the traffic meets the condition stated in the interface specification, section Resources and issue. One invalidate flit and one response flit a lookup on average follow from each link carrying one flit a cycle. Same-set requests are included, through forwarding.

The testbench run ``+test=workload`` measures the rate in two windows, one after the other, with every output ready.

The first window drives a sustained mix that meets that condition, with the LLC slice answering within the assumed round trip. About half of its lookups are requests and the rest are completion passes. ``FIGURE lookups_per_kcycle N`` counts lookups over a steady-state window of 1,000 cycles or more, scaled to 1,000 cycles (``PERF_LOOKUPS`` and ``PERF_CYCLES`` give the same count). ``FIGURE latency_cycles N`` is the largest number of cycles from an accepted request flit (cycle 0) to its first invalidate or response flit at the port, over requests that were accepted while the request queue was empty, no completion or flush pass was waiting and every output was ready.

The second window offers a request flit in each cycle, and each request is one that the interface specification answers at once, with no PTT entry, LLC order or invalidate. Owners ask again for their M lines, sharers put a line, an only sharer upgrades to M, tiles that hold nothing put a line, and tiles outside the region are refused with ``ERROR``. A ``GETS`` of a shared line is not among them, because it takes a PTT entry and a fetch. The lines are warmed up earlier in the same run. Requests come in groups of four to one set, alternately in banks 0 and 1, so most neighbours are same-set pairs, and the middle two of a group are to one line. While sharers leave, both requests of that pair write the entry, so the second one depends on forwarding. The run fails unless a request flit is accepted, a request credit comes back and a response leaves in each cycle of the window, and unless ``PERF_LOOKUPS`` moves exactly as much as ``PERF_CYCLES`` between its two reads, which are more than 1,000 cycles apart. ``FIGURE request_lookups_per_kcycle N`` gives the rate from those two counters.

The log marks the start and the end of each window with the simulation time in ns (for example ``measurement window starts at 18125.00 ns``), so you can read a power window from it. The second window starts after the first window's quiet point and figures, which leaves the cycles and times of the first window unchanged.

The sign-off command judges ``bench_lookups_per_kcycle`` and ``bench_latency_cycles`` against the specification's limits. ``bench_request_lookups_per_kcycle`` has no limit of its own, because the run already fails on any cycle of its window without a lookup. The figures below are those of the bench run on the RTL at ``PTT_ENTRIES`` 16.

.. list-table::
   :header-rows: 1
   :widths: 36 30 14 20

   * - target
     - figure
     - limit
     - measured
   * - one lookup a cycle
     - ``bench_lookups_per_kcycle``
     - at least 1,000
     - 1,000
   * - one request a cycle, same set included
     - ``bench_request_lookups_per_kcycle``
     - none (the run fails instead)
     - 1,000
   * - latency without contention
     - ``bench_latency_cycles``
     - at most 8
     - 7
