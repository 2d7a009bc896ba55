# Pecos-DIR directory slice

`dir_slice` is the region-coherence directory slice of the home agent in each tile of a 64-tile server processor. It takes coherence requests and invalidate acks from the mesh router on its south edge, looks each line up in a 6-way directory of 256 sets held in twelve 128x64 two-port SRAM macros (`fakeregfile_128x64`), sends one multicast invalidate flit for each mesh row that holds a sharer, answers the requester, and orders fetches and write-backs from the LLC slice on its north edge. A register port on its own clock programs the coherency regions of up to 16 tiles. The block is built on ASAP7 for 800 MHz in a fixed 4:1 strip, and one layout serves all 64 tiles.

![Closure pass to GDS](runs/closure_pass.png)

The picture is the final layout of the closure pass, fillers in dark grey: the macro row along the north edge, each way's two banks facing across the channel that holds its comparator.

## Targets and results

The design is **not signed off**. Its RTL is frozen (see RTL freeze below). The latest results come from the closure pass: `make signoff THREADS=12` in a fresh clone of commit c85b680 with an empty build folder, which built every stage to GDS and the hand-off views. The sign-off and the project's own checks then ran on that build from commit 45928eb, whose flow scripts are those of c85b680, with the request window as the power window and the pending list brought to the pass (`signoff run signoff/dir_slice.toml -j 12 --record`). Its verdict was SIGNOFF FAIL with 26 checks passed: `electrical` failed only under pending rows and `clocks` on a clock pin slew that the list did not yet hold. The whole sign-off ran again on the same build from commit 9e913c0, which adds that row, with the verdict SIGNOFF OPEN: 26 checks passed, and `clocks` and `electrical` failed only under rows of the pending list (record: Closure pass). Every figure that passes through an SRAM macro rests on its typical-only view, and every power and IR figure on the abstract macro model, so both are estimates. Every miss is listed in `signoff/pending`.

| target | specification | measured | source |
|---|---|---|---|
| throughput | at least 1000 lookups a kilocycle | 1000 in the mixed window; 1000 in the request window, one request looked up in every cycle | bench `+test=workload`, sign-off `bench` and `goals` |
| latency, accepted request to first flit | at most 8 cycles | 7 | same |
| cells | about 50,000 | 49,696 synthesized, 8,426 flops; 54,172 placed, fillers aside | sign-off `size`, `placement` |
| utilization | 52% at the start | 51.90% at floorplan, 54.5% routed | floorplan check, sign-off `placement` |
| aspect ratio, outline | 4:1, die at most 22,861.5 um2 | die 302.4 x 75.6 um (22,861.4 um2, 4.00:1), core 285.768 x 71.28 um | sign-off `goals`, floorplan check |
| clk_core setup, SS 0.63 V 100 C, 5% OCV | met | met, worst +32.5 ps | sign-off `slack` |
| hold at SS and FF, both modes | met | met, worst +7.4 ps at FF | sign-off `slack` |
| SLVT share | at most 35% of cells | 19.1% synthesized, 16.1% final | `check-slvt` |
| clock skew and insertion, clk_core registers | at most 60 ps and 400 ps | 76.3 ps; 307.8 to 384.1 ps | `check-clock-tree`, extracted |
| clock pin slew at TT | at most 60 ps | 89.1 ps at 7 of 8,426 pins | sign-off `clocks` |
| slew at SS | at most 320 ps | 321.9 ps at 2 pins | sign-off `electrical` |
| signal routing | M2 to M7 | M2 to M7, 466,831 um; no router marker | sign-off `routing` |
| static IR drop | 2% per rail; the plan gives the block 0.5% | 0.656% (4.59 mV) at one request lookup a cycle | sign-off `ir` |
| power | none set | 22.78 mW at TT over the request window, of which 15.17 mW macros | sign-off `power` |
| DRC, LVS | clean | clean | sign-off `drc`, `lvs` |
| coverage | 90% of lines and branches | 100% of lines and branches | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | sign-off `mutants` |

## Status

Closed: the interface specification and plan, the protocol model check (`make model`), the full RTL and its testbench (eleven runs, passing on the RTL and on the synthesized and final netlists), coverage, mutants, the flow from synthesis through scan stitching, clock tree, routing, ECO, fill and GDS (as run in the closure pass; the ECO's routing is open, below), the hand-off views, and these project checks: scan shift through all 16 chains of the final netlist, the four-state reset simulation, the SLVT share, and the floorplan check. In the closure pass the detailed router reached no marker, and setup, hold, routing, DRC, LVS, IR drop against the 2% limit, power and every other sign-off check pass, except those below. The sign-off command judges both bench figures against the specification's limits, so the project no longer checks them itself.

Open:

- the clock tree's skew is 76.3 ps against its 60 ps target (the insertion delay meets its 400 ps), in `signoff/pending`;
- the block's IR drop, 0.656% at the sustained rate, is over the 0.5% share that the plan gives it, in `signoff/pending`; grid variants solved on two layouts reach about 0.49% at best, for half of M6 (record: Release pass);
- the closure pass's seven clock pins at 89.1 ps of slew at TT and its two pins at 321.9 ps at SS. The flow now moves clock leaf buffers onto their registers and repairs slew and capacitance with a 10% margin (commit b52c64d), so these rows left the pending list; no sign-off has judged a layout built with those fixes yet;
- release 1.0. The release pass (`make signoff THREADS=12` from a clean clone of commit f4e4f24, continued at commit 6b667f8) routed with no marker, but the ECO stage's routing of its edits stopped with the router's DRT-1231 on pins of cells that the ECO had not touched, twice on different pins, and was in its third session when the working session ended. There is no release database, GDS, sign-off or hand-off from it, no `v1.0` tag, and the design is not signed off (record: Release pass).

### Release 1.0

Not yet released. The views that integration receives are built by `make handoff` into `build/handoff/` (page Hand-off views): GDS, the netlists with and without supplies, the DEF, the LEF abstract, a Liberty timing model for each of the slow and fast corners, SPEF for both and the SDC of each mode. The next pass routes the ECO's edits without DRT-1231, then runs `make signoff` and `signoff run signoff/dir_slice.toml --release` from a clean clone of the release commit.

A walk through the README as a new user, in a fresh clone with an empty home folder at commit 6ebf235: `make bench` gave the expected SIGNOFF PARTIAL with lock, design and bench passing (15 of 15 bench items), and `make model` passed every model. `.ci/run` ran green in the CI dry run below. `make signoff` is the release pass itself.

### RTL freeze

The RTL is frozen as it stands since commit 3214f6c, the last commit that changed `rtl/` or `models/`. No run or test since called for an RTL change. Synthesis now maps memories word by word (commit 96840e9), which gave one cell more and a core 4 sites narrower; the die is unchanged. An RTL change needs a reason from a report, a review or a failing test.

| item | value |
|---|---|
| synthesized cells | 49,696 (19.1% SLVT), 6,485.5 um2 |
| scan swap | 8,426 flops to `SDFHx1`, +614.3 um2 |
| cells with ties and taps after the swap | 7,201.1 um2 |
| macros | 12 x `fakeregfile_128x64`, 3,370.8 um2 |
| outline at 52% and 4:1 | core 285.768 x 71.28 um (20,369.5 um2, 51.90%), die 302.4 x 75.6 um |

## Using the repository

`.ci/run` is the test command. It calls `make ci`, which runs `signoff run signoff/dir_slice.toml --only lock,design,bench,coverage,mutants` beside `make ci-flow` (synthesis, floorplan, placement with scan stitching, the floorplan check and `signoff run --early` on the placed database). A clean clone of commit f4e4f24, run as CI runs it with an empty home folder, was green in about 5 minutes on 15 cores. Later commits change only the ECO stage, which CI does not run, and documents and records.

| target | what it does |
|---|---|
| `make bench` | the bench on the RTL through sign-off |
| `make model` | the Murphi models (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `fill`, `final`, `gds` | flow stages, each with its checkpoint under `build/flow/`; `DRT_END_ITERATION` bounds the router's rounds, which are unbounded by default |
| `make signoff` | every stage to GDS, the hand-off views, the whole sign-off and the project's own checks |
| `make handoff`, `check-handoff` | GDS, netlists, LEF abstract, Liberty for each corner, SPEF and SDC in `build/handoff/`, and their check |
| `make checks`, `checks-cases` | scan shift, four-state reset, SLVT share and clock tree, and their bad cases |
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
