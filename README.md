# Pecos-DIR directory slice

`dir_slice` is the region-coherence directory slice of the home agent in each tile of a 64-tile server processor. It takes coherence requests and invalidate acks from the mesh router on its south edge, looks each line up in a 6-way directory of 256 sets held in twelve 128x64 two-port SRAM macros (`fakeregfile_128x64`), sends one multicast invalidate flit for each mesh row that holds a sharer, answers the requester, and orders fetches and write-backs from the LLC slice on its north edge. A register port on its own clock programs the coherency regions of up to 16 tiles. The block is built on ASAP7 for 800 MHz in a fixed 4:1 strip, and one layout serves all 64 tiles.

![First full pass to GDS](runs/first_pass.png)

The picture is the final layout of the first full pass, fillers in dark grey: the macro row along the north edge, each way's two banks facing across the channel that holds its comparator.

## Targets and results

The design is **not signed off**. Its RTL is frozen (see RTL freeze below). The first full pass took it through scan stitching, clock tree, routing and GDS, and the whole sign-off ran on the result with the verdict SIGNOFF FAIL. Every miss is listed in `signoff/pending`. The flow figures come from the first full pass (record: First full pass to GDS), which ran the flow scripts of commit d2e977e on the netlist synthesized before commit 96840e9, with the detailed router stopped after two rounds. The other figures come from the same run's sign-off and own checks. Every figure that passes through an SRAM macro rests on its typical-only view and is an estimate.

| target | specification | measured | source |
|---|---|---|---|
| throughput | at least 1000 lookups a kilocycle | 1000 (about half of them requests, the rest completion passes) | bench `+test=workload`, sign-off goals and `check-bench-figures` |
| latency, accepted request to first flit | at most 8 cycles | 7 | same |
| cells | about 50,000 | 49,695 synthesized, 8,426 flops; 54,163 placed, fillers and taps aside | first full pass |
| utilization | 52% at the start | 51.89% at floorplan, 54.4% routed | first full pass |
| aspect ratio | 4:1 | die 302.4 x 75.6 um (4.00:1), core 285.984 x 71.28 um | floorplan check |
| clk_core setup, SS 0.63 V 100 C, 5% OCV | met | WNS -10.4 ps, 16 endpoints, TNS -112 ps (estimate) | sign-off `slack` |
| hold at SS and FF, both modes | met | met, worst +3.3 ps at FF | sign-off `slack` |
| SLVT share | at most 35% of cells | 19.0% synthesized, 13.8% final | `check-slvt` |
| clock skew and insertion, clk_core registers | at most 60 ps and 400 ps | 62.9 ps and 412.0 ps (349.2 to 412.0 ps) | `check-clock-tree`, extracted |
| signal routing | M2 to M7 | M2 to M7 used; 2,992 router markers after two rounds | first full pass |
| static IR drop | 2% per rail | 0.696% (4.87 mV), at 9.25 mW over the workload run, of which 3.94 mW macros (estimate) | sign-off `power`, `ir`, run again with commit 232be1b's configuration |
| DRC, LVS | clean | not clean: router markers and lost patches | sign-off `drc`, `lvs` |
| coverage | 90% of lines and branches | 100% of 650 lines and 270 branches | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | sign-off `mutants` in CI |

## Status

Closed: the interface specification and plan, the protocol model check (`make model`), the full RTL and its testbench (eleven runs, passing on the RTL and, from three random starts and from all ones, on the synthesized and the final netlist), coverage, mutants, the flow from synthesis through scan stitching, clock tree, routing, ECO, fill and GDS, the hand-off views, and the project's own checks: scan shift through all 16 chains of the final netlist, the four-state reset simulation, the SLVT share and the bench figures pass; the floorplan check passes on the placed design.

Open, each with its figure in `signoff/pending`: detailed routing does not yet converge (2,992 markers after two rounds of 30 and 42 minutes on 14 threads), and the first pass lost the router's patches to an extraction before the ECO's database was written, which shows in `routing`, `drc` and `lvs`; setup misses by 10.4 ps on 16 endpoints; five nets exceed the 320 ps slew limit and one clock pin the 60 ps clock slew; power and IR failed in the whole run on a configuration fault and passed when run again on the same layout with it fixed; the `rtl` comparison fails because synthesis widened the PTT's ack memory, which commit 96840e9 fixes for the next pass; the clock tree misses its skew and insertion targets by 2.9 ps and 12 ps. `make signoff` has not yet run from a clean checkout, because one pass to GDS takes over two hours here.

### RTL freeze

The RTL is frozen as it stands since commit 3214f6c, the last commit that changed `rtl/` or `models/`. The runs and tests of the first full pass called for no RTL change: the only netlist fault (the widened memory) was fixed in the synthesis script. From here on an RTL change needs a reason from a report, a review or a failing test.

| item | value |
|---|---|
| synthesized cells | 49,695 (19.0% SLVT), 6,491.0 um2 |
| scan swap | 8,426 flops, +614.3 um2 |
| cells with ties and taps after the swap | 7,206.5 um2 |
| macros | 12 x `fakeregfile_128x64`, 3,370.8 um2 |
| outline at 52% and 4:1 | core 285.984 x 71.28 um (20,384.9 um2, 51.89%), die 302.4 x 75.6 um |

## Using the repository

`.ci/run` is the test command. It calls `make ci`, which runs `signoff run signoff/dir_slice.toml --only lock,design,bench,coverage,mutants` beside `make ci-flow` (synthesis, floorplan, placement with scan stitching, the floorplan check and `signoff run --early` on the placed database). A clean clone of commit e1c66b1 ran it green in about 13 minutes on 15 cores.

| target | what it does |
|---|---|
| `make bench` | the bench on the RTL through sign-off |
| `make model` | the Murphi models (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `fill`, `final`, `gds` | flow stages, each with its checkpoint under `build/flow/`; `DRT_END_ITERATION` bounds the router's rounds |
| `make signoff` | every stage to GDS, the hand-off views, the whole sign-off and the project's own checks |
| `make handoff`, `check-handoff` | GDS, netlists, LEF abstract, Liberty for each corner, SPEF and SDC in `build/handoff/`, and their check |
| `make checks`, `checks-cases` | scan shift, four-state reset, SLVT share, clock tree and bench figures, and their bad cases |
| `make check-floorplan`, `check-floorplan-cases` | the floorplan and scan check, on the design and on the bad cases in `tests/cases/` |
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
