# Pecos-DIR directory slice

`dir_slice` is the region-coherence directory slice of the home agent in each tile of a 64-tile server processor. It takes coherence requests and invalidate acks from the mesh router on its south edge, looks each line up in a 6-way directory of 256 sets held in twelve 128x64 two-port SRAM macros (`fakeregfile_128x64`), sends one multicast invalidate flit for each mesh row that holds a sharer, answers the requester, and orders fetches and write-backs from the LLC slice on its north edge. A register port on its own clock programs the coherency regions of up to 16 tiles. The block is built on ASAP7 for 800 MHz in a fixed 4:1 strip, and one layout serves all 64 tiles.

![Release 1.2, final layout](runs/release_1_2.png)

The picture is the final layout of release 1.2's release run: the macro row along the north edge, each way's two banks facing across the channel that holds its comparator, and the cells coloured by unit (record: Release run of release 1.2).

## Targets and results

Release 1.2 is tagged `v1.2`. Its figures come from the release run: `make signoff THREADS=12` in a fresh clone of commit e6fddfb with an empty build folder, run through with no hand step from 02:25 to 03:54 UTC on 2026-12-24, exit 0. The sign-off inside the target gave **SIGNOFF PASS** (29 passed, `record` 18 of 18 against release 1.1's record), and every project check passed. On the same build, `signoff run --record` (SIGNOFF PASS, 28 passed; it wrote `runs/signoff.csv`) and then `signoff run --release` (**SIGNOFF PASS**, 29 passed, `record` 18 of 18) ran in runs of their own. Every figure that passes through an SRAM macro rests on its typical-only view, and every power and IR figure on the abstract macro model, so both are estimates.

| target | specification | measured | check | run, commit |
|---|---|---|---|---|
| throughput | at least 1000 lookups a kilocycle | 1000 in the mixed window; 1000 in the request window, one request looked up in every cycle | bench `+test=workload`, sign-off `bench` and `goals` | release run, e6fddfb |
| latency, accepted request to first flit | at most 8 cycles | 7 | same | release run, e6fddfb |
| every request answered at every allowed size (16 to 48 PTT entries) | required | 16 of 16 bench runs at 16 entries; 12 of 12 at 48, with `+test=order_slots` | sign-off `bench`, `make bench-48` | release run, e6fddfb |
| cells | about 50,000 | 50,065 synthesized, 8,432 flops; 55,198 placed with the tree, repair and taps | sign-off `size` | release run, e6fddfb |
| utilization | 52% at the start | 52.00% at floorplan, 54.96% final | floorplan check, sign-off | release run, e6fddfb |
| aspect ratio, outline | 4:1, die at most 22,861.5 um2, frozen at RTL freeze | die 302.4 x 75.6 um (22,861.4 um2, 4.00:1), core 285.768 x 71.28 um, both as in release 1.0 and 1.1 | sign-off `goals`, floorplan check | release run, e6fddfb |
| clk_core setup, SS 0.63 V 100 C, 5% OCV | met | met, worst +24.3 ps | sign-off `slack` | release run, e6fddfb |
| hold at SS and FF, both modes | met | met, worst +7.6 ps at FF | sign-off `slack` | release run, e6fddfb |
| `scan_en` in shift mode | met under the shift port budget | +5,096 ps setup at SS, hold as above | sign-off `slack`, mode shift | release run, e6fddfb |
| SLVT share | at most 35% of cells | 19.0% synthesized, 16.0% final | `check-slvt` | release run, e6fddfb |
| register skew and insertion, clk_core, routed and extracted | at most 60 ps and 400 ps at SS | 34.3 ps, 305.7 to 340.0 ps at SS; 30.4 ps at TT, 32.2 ps at FF | `check-clock-tree`, `make clock-tree-corners` | release run, e6fddfb |
| clock pin slew at TT | at most 60 ps | 49.6 ps at worst | sign-off `clocks` | release run, e6fddfb |
| slew at SS | at most 320 ps | 292.3 ps at worst | sign-off `electrical` | release run, e6fddfb |
| signal routing | M2 to M7 | M2 to M7, 456,197 um; no router marker | sign-off `routing` | release run, e6fddfb |
| static IR drop | 2% per rail; the plan gives the block 0.5% | 0.308% VSS (2.15 mV), 0.277% VDD over the power window, estimates | sign-off `ir` | release run, e6fddfb |
| power | none set | 26.40 mW at TT over the power window (six reads and one write a lookup, one lookup a cycle), of which 17.50 mW macros, 3.51 mW clock, 0.215 mW leakage, estimates | sign-off `power`, `make bench-accesses` | release run, e6fddfb |
| supplies | every supply pin on VDD or VSS, each grid in one piece | met after the grid and after placement | `check-supply` | release run, e6fddfb |
| DRC, LVS | clean | clean | sign-off `drc`, `lvs` | release run, e6fddfb |
| coverage | 90% of lines and branches | 100% of lines and branches | sign-off `coverage` | release run, e6fddfb |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | sign-off `mutants` | release run, e6fddfb |

## Changes from 1.1 to 1.2

| change | commit | first judged by | result |
|---|---|---|---|
| Order slots are decided in UP: an operation that needs an LLC order while all 32 slots are open, counting the order in WB, is answered `RETRY`, or a flush pass evicts nothing. Issue no longer waits for order slots, which above 32 PTT entries could wait for tiles whose own requests were held behind them. | 1b8b5c0 | `make bench-48`, the sign-off bench | at 48 entries 10 of 12 runs passed before the fix and 12 of 12 after it; at 16 the bench is unchanged, 1000 lookups a kilocycle, latency 7 (record: Order slots above 32 PTT entries) |
| `+test=order_slots` and `make bench-48`, which builds the bench at 48 PTT entries and runs every sign-off run there; the reference model follows the order-slot rule | e69f457, 75d5a90 | the old and the fixed RTL | fails on the old RTL, passes on the fixed one; at 16 it drives flush passes against a full PTT |
| the CI flow fails on a supply pin off VDD or VSS or a grid in more than one piece, after the grid and after placement, with four bad cases | 7896e09 | `make ci-flow` | passes on the design; each case fails with its own message |
| the floorplan keeps the core frozen at RTL freeze, so the die, the macro row and the pins stay where integration has them | 0e56196 | the floorplan stage | the fix added 20.4 um2 of cells, which the utilization rule would have met by widening the core by 0.648 um; with the frozen core the utilization is 52.00% |
| the clock stage splits a leaf whose loads lie more than 25 um away, after release 1.1 | 1bdc786 | global routing on release 1.1's placement | 111 twins in the release run; routed spread 34.3, 30.4 and 32.2 ps at SS, TT and FF, against 56.9, 56.0 and 56.6 ps in release 1.1 |
| the interface specification, integration notes and model check page settle ten points that were left open | 9545853 | reading against the RTL | documents only |

## Changes after release 1.2

These commits change no RTL or constraint. The only flow input that changed is the ECO's reroute (db3acfc), which runs only when the ECO adds cells, and the release run's ECO added none. The layout and the figures above therefore stand for these commits too.

| change | commit | first judged by | result |
|---|---|---|---|
| The interface specification gives the `cfg_ack` edge for a `cfg_req` first sampled at the first or second `clk_cfg` edge after `cfg_rst_n` rises (taken at the third, acknowledged at the sixth). | 4712554 | a scratch simulation of the register port and its reset synchronizer | documents only |
| `+test=order_slots` begins with victim write-backs: 36 misses in full sets, each victim owner's `GETX` for its own M line queued behind them, which is the protocol model's counterexample to the old issue hold. | c6dff59 | the RTL before and after the order-slot rule, at 48 PTT entries | fails on the old RTL with 40 of 72 requests unanswered; `make bench-48` 12 of 12 and `make bench` 16 of 16 on the present RTL; on release 1.2's netlists `signoff run --only lock,design,bench,gatesim` passes, gatesim 24 of 24 |
| Both Murphi models follow the order-slot rule: no issue hold for slots, the slot decided in UP with the order in WB counted, one slot behind two PTT entries, and an owner that asks again for its own M line. A third pipeline size reaches a miss and an M victim that meet a full slot. | 2d20370 | `make model` | all four models pass, the largest in 170 s of 300 (record: Model check of the order-slot rule) |
| `make model-cases` runs nine bad cases of the models, among them the old issue hold, which fails liveness "every GET is answered". | 2547f0d | `make model-cases` | each case stops with its own error |
| The ECO takes every signal wire off and routes the block again from the guides that global routing kept, in one router session, and fails first if a connecting net has no guide. An incremental session of the edits alone met the router's seam markers on read-back wiring and ran for about an hour. | db3acfc | a copy of release 1.2's build with the ECO forced to repair hold to 12 ps (21 buffers, 40 nets) | no marker after five rounds in 35 min 44 s at 12 threads; SIGNOFF PASS, 29 passed, setup +27.4 ps, hold +11.4 ps (record: ECO routing of the edits) |

## Status

Closed: the interface specification and plan, the protocol model check (`make model`, at the order-slot rule, and its bad cases), the full RTL and its testbench (passing on the RTL and on the synthesized and final netlists, at the built size and at 48 PTT entries), coverage, mutants, the flow from synthesis through scan stitching, clock tree, routing, ECO, fill and GDS, the hand-off views and their checks, and the project checks: the access count of the power window, the 48-entry bench, scan shift through all 16 chains of the final netlist, the four-state reset simulation, the SLVT share, the clock tree check, the supply check and the floorplan check. In the release run every sign-off check passes, and `make signoff` exits 0. The sign-off command judges both bench figures against the specification's limits, so the project does not check them itself. Release 1.1's open item, the register spread at FF, is closed: 32.2 ps against release 1.0's 45.0 ps.

Open: nothing. `signoff/pending` has no row. The last row, `eco-route`, is closed by the ECO's reroute from the kept guides (db3acfc), which routed a forced ECO clean in one session and passed the whole sign-off. The router's checker still finds markers at its own tile seams on wiring read back from a routed database, and the stage no longer routes on such wiring. The global-route margins leave a routed database that needs no new cell in the normal case, as in the release runs of release 1.1 and 1.2.

### Release 1.2

Tag `v1.2`, on the commit that carries the release run's records and the documents brought to its figures. It differs from e6fddfb only in documents, records, `runs/signoff.csv`, the pending list and the README, so its flow inputs, RTL, testbench and constraints are the release run's. `make handoff` builds the views into `build/handoff/` (page Hand-off views). The integration notes list what changed for the tile. Release 1.2 needs no ECO script, patch or metal change: it is a new run from the changed RTL, and the flow's own ECO stage is part of every build.

Release 1.1 (tag `v1.1`, commit 96f02d9) and release 1.0 (tag `v1.0`, commit 905c99d) stay buildable from their tags. Their records are Release run of release 1.1 and Release pass.

### RTL freeze

The RTL of release 1.2 is that of commit 1b8b5c0, the last commit that changed `rtl/` or `models/`. The outline was frozen at release 1.0's RTL freeze and is unchanged: die 302.4 x 75.6 um, core 285.768 x 71.28 um, held by `flow/scripts/settings.tcl`. An RTL change needs a reason from a report, a review or a failing test.

| item | value (release run) |
|---|---|
| synthesized cells | 50,065 (19.0% SLVT), 6,505.1 um2 |
| scan swap | 8,432 flops to `SDFHx1`, +614.7 um2 |
| cells with ties and taps after the swap | 7,221.1 um2 |
| macros | 12 x `fakeregfile_128x64`, 3,370.8 um2 |
| outline at 52% and 4:1 | core 285.768 x 71.28 um (20,369.5 um2, 52.00%), die 302.4 x 75.6 um |

## Using the repository

`.ci/run` is the test command. It calls `make ci`, which runs `signoff run signoff/dir_slice.toml --only lock,design,bench,coverage,mutants`, `make bench-accesses` and `make bench-48` beside `make ci-flow` (synthesis, floorplan, placement with scan stitching, the supply check after the power grid and after placement and its bad cases, the floorplan check and its bad cases, and `signoff run --early` on the placed database). A clean clone of commit 711f950, run as CI runs it with an empty home folder, was green in 7 minutes 39 seconds on 15 cores ("ci: flow exit 0, access count exit 0, bench at 48 exit 0, sign-off exit 0"; coverage 100 % of lines and branches, mutants 28 of 30 and 19 of 20), and one of e6fddfb, the release run's commit, in 7 minutes 25 seconds while that run's 12-thread flow shared the machine. The later commit changes only this line.

| target | what it does |
|---|---|
| `make bench` | the bench on the RTL through sign-off |
| `make bench-accesses` | the workload on the RTL with a monitor on every bank, which asserts six reads and one write a lookup over the power window |
| `make bench-48` | the bench built at 48 PTT entries, the largest allowed size, with every run of the sign-off bench; the build defines `SIZED_BENCH` so that the testbench passes the size to the slice, which the sign-off bench, at the built size, does not |
| `make model`, `model-cases` | the Murphi models and their bad cases in `tests/cases/` (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `fill`, `final`, `gds` | flow stages, each with its checkpoint under `build/flow/`; `DRT_END_ITERATION` bounds the router's rounds, which are unbounded by default |
| `make signoff` | every stage to GDS, the hand-off views, the whole sign-off and the project's own checks |
| `make handoff`, `check-handoff` | GDS, netlists, LEF abstract, Liberty for each corner, SPEF and SDC in `build/handoff/`, and their check |
| `make checks`, `checks-cases` | scan shift, four-state reset, SLVT share and clock tree, and their bad cases |
| `make clock-tree-corners` | the clock tree measurement at TT and FF on the final database (not among the checks; the plan holds the tree to its targets at SS) |
| `make check-floorplan`, `check-floorplan-cases` | the floorplan and scan check, on the design and on the bad cases in `tests/cases/` |
| `make check-supply`, `check-supply-cases` | the supply check, which fails when an instance supply pin is not on VDD or VSS or a grid is not connected in one piece, on the design and on the bad cases in `tests/cases/` |
| `make early` | `signoff run --early` on the placed database |
| `make ci` | everything CI runs |

A stage is redone when the content of its sources changes, not their dates. `build/` may be a link to a folder elsewhere.

The project needs these installed tools: the machine's `signoff` command (the sign-off), Yosys 0.69 with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, the OpenROAD flow scripts' ASAP7 platform in `$FLOW_HOME`, and Debian's `rumur` for `make model`.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | the project's two-port simulation model of `fakeregfile_128x64` |
| `model/` | the reference model used by the bench, and the Murphi models |
| `tb/` | the self-checking testbench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/` | the flow, the SRAM view script, the hand-off views and the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | interface specification, plan, design review, integration notes, hand-off views, rebank note, model check |
| `runs/` | the run table and the records of runs that decided something |
| `tests/cases/` | bad inputs for the project's own checks |
