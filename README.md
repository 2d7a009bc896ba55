# Pecos-DIR directory slice

`dir_slice` is the region-coherence directory slice of the home agent in each tile of a 64-tile server processor. It takes coherence requests and invalidate acks from the mesh router on its south edge, looks each line up in a 6-way directory of 256 sets held in twelve 128x64 two-port SRAM macros (`fakeregfile_128x64`), sends one multicast invalidate flit for each mesh row that holds a sharer, answers the requester, and orders fetches and write-backs from the LLC slice on its north edge. A register port on its own clock programs the coherency regions of up to 16 tiles. The block is built on ASAP7 for 800 MHz in a fixed 4:1 strip, and one layout serves all 64 tiles.

![Placed trial netlist](runs/trial_place.png)

The picture is the placed trial netlist: the macro row along the north edge, each way's two banks facing across the channel that holds its comparator.

## Targets and results

The design is **not signed off**. It has been taken through placement; clock tree, routing, GDS and the whole sign-off run are still to come. Figures come from commit 4bda8ca, run in a clean clone as CI runs it (`make ci`: the sign-off bench and mutant checks, and the flow through placement). Its flow figures are the same as those of commit 90214d6, which has the same RTL and flow. Every figure that passes through an SRAM macro rests on its typical-only view and is an estimate.

| target | specification | measured | source |
|---|---|---|---|
| throughput | at least 1000 lookups a kilocycle | 1000 (about half of them requests, the rest completion passes) | bench `+test=workload`, sign-off bench check |
| latency, accepted request to first flit | at most 8 cycles | 7 | bench `+test=workload` |
| placed cells | about 50,000 | 50,855 (taps excluded), 49,695 synthesized, 8,426 flops | trial netlist placement |
| `PTT_ENTRIES` | 16 to 48, nearest 50,000 cells | 16 | Sizing runs |
| starting utilization | 52% | 51.89% at floorplan, 52.28% placed | trial netlist placement |
| aspect ratio | 4:1 | die 302.4 x 75.6 um (4.00:1), core 285.984 x 71.28 um | trial netlist placement |
| clk_core setup, SS 0.63 V 100 C, 5% OCV | met | WNS 0 ps, TNS 0 ps, worst +42.2 ps at placement, ideal clocks (estimate) | trial netlist placement |
| hold at FF, 8 ps uncertainty | met | not run (placement shows -7.7 ps at SS before the clock tree) | open |
| SLVT share | at most 35% of cells | 19.0% synthesized, 14.6% placed | trial netlist placement |
| signal routing | M2 to M7 | set in the flow, not routed yet | floorplan check |
| static IR drop | 2% per rail | not run | open |
| DRC, LVS | clean | not run | open |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | sign-off mutant check in CI |

## Status

Closed for the trial netlist: the interface specification and plan, the protocol model check (`make model`), the full RTL, the reference model and the self-checking testbench (eleven runs, all passing on the RTL in the sign-off bench check), constraints for both modes, and the flow through synthesis, floorplan and placement with the floorplan and early sign-off checks.

Open: coverage and gate simulation (from RTL freeze), scan chain stitching, clock tree, routing, GDS, the whole sign-off run in both modes at both corners, power and IR, DRC and LVS, and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC), which have no make target yet. None of these has been run, so `signoff/pending` has no rows yet; the first whole sign-off run will list every miss there. The bench's victim-pointer check is exact only in the directed `+test=evict`, because after random traffic it accepts any idle way, and four mutants survive, for reasons given in the record of the mutant slot-write fault.

## Using the repository

`.ci/run` is the test command. It calls `make ci`, which runs `signoff run signoff/dir_slice.toml --only lock,design,bench,mutants` beside `make ci-flow` (synthesis, floorplan and placement, the floorplan check and `signoff run --early` on the placed database). It took 10 min 48 s on 15 cores for commit 4bda8ca.

| target | what it does |
|---|---|
| `make bench` | the bench on the RTL through sign-off |
| `make model` | the Murphi models (outside CI) |
| `make synth`, `floorplan`, `place` | flow stages, each with its checkpoint under `build/flow/` |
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
| `flow/`, `scripts/` | the flow, the SRAM view script, the floorplan check and the layout picture |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | interface specification, plan, design review, integration notes, rebank note, model check |
| `runs/` | the run table and the records of runs that decided something |
| `tests/cases/` | bad inputs for the project's own checks |
