# fsa_tile

`fsa_tile` is the flow-statistics accumulator tile of a data processing unit.
It counts packets, bytes, TCP flags and round-trip time for 1,024 flows in
each of two epoch memories, one record a cycle, and exports the retired
epoch as CRC-protected packets on a 128-bit stream. A 577-bit pass-through
stage of the host data bus crosses the tile. It is one flat level on ASAP7,
built for 1.1 GHz under the long-life set-up (6 % aging derate on 5 % OCV at
the slow corner), with eight 256x128 SRAMs.

![routed tile](runs/images/6_final.png)

## Status

The tile is **not signed off**. The last whole sign-off run is r14b's
(commit b0d762d), whose verdict was SIGNOFF FAIL on the VSS drop, with
transitions at the three corners and clock slew at the typical corner open
on their pending rows. Run r16 then rebuilt the tile from the power grid on
with three fixes at their stages: VSS vias along the rail under the macro
row, whose absence made r14b's drop; far clock sinks grouped by distance,
no dummy loads, and no tree buffer left without a load; and a second ECO
round that cuts the nets that the first round's extraction still finds
over the transition limit. The sign-off judged the drop and the clocks on
r16's tile before its ECO stage (``signoff run --only ir,clocks``): VSS
1.73 % and VDD 1.41 %, and no register clock pin over 60 ps at TT (worst
26.9 ps), so those two pending rows were removed. The detailed route of
r16's first ECO round stopped with DRT-1231 on a scan input in its third
iteration, and again on another one after a retry in the same session; a
third attempt did not converge (about 1,505 violations for 20 iterations)
and was stopped. So the second round, the final stage and the whole
sign-off of r16 did not run. The own
check of clock slew finds the upper ``core_clk`` tree worse in r16 (94 tree
pins over 60 ps at SS, worst 123.9 ps), which also keeps sign-off's
electrical check open. Every SRAM delay, power and drop figure rests on the
kit's typical-only view with a 10 % derate, so all slack, power and drop
figures are estimates.

The table gives each target with its figure from the sign-off run of r14b
unless another run is named.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, func (OCV, aging, uncertainty) | met | +7.9 ps; TT +152.6 ps, FF +210.4 ps | r14b |
| hold, func and shift | met | +19.5 ps SS, +17.5 ps TT, +8.8 ps FF | r14b |
| setup, shift | met | +4,186 ps SS | r14b |
| transition, data | 90 ps | 20 pins over at SS (worst 239 ps), 15 at TT, 12 at FF | r14b |
| transition, register clock pins | 60 ps | 0 over at TT, worst 26.9 ps (was 3 at 67.0 ps in r14b) | r16, swap-stage tile |
| clock tree pins (own check) | 60 ps | 94 over at SS (worst 123.9 ps), 27 at FF | r16, swap-stage tile |
| detailed-route violations | 0 | 0 after the ECO stage's route (15 iterations); DRC deck 0 | r14b |
| signal routing layers | M1 to M7, M8 and M9 supply | M2 to M7; M8 and M9 without signal wire | r14b |
| clock nets above the leaves on M6 and M7 | only | 95 of 509 nets have wire below M6 away from pins (own check) | r16, swap-stage tile |
| static IR drop | 3 % per rail | VDD 1.41 %, VSS 1.73 % (r14b: 1.48 % and 3.09 %) | r16, swap-stage tile |
| power at the workload (estimate, SRAM at typical) | . | 70.7 mW, 44.9 mW of it in the SRAMs | r14b |
| SLVT share of cells | at most 28 % | 2.60 % (2,069 of 79,610) | r14b |
| outline | rectangle 1.4:1, long side east-west | die 222.53 x 159.57 um, core 220.37 x 157.41 um, 1.400:1 | r14b |
| die area | at most 35,510 um2 | 35,509 um2 | r14b |
| starting utilization | 52 % | 52.07 % (floorplan check) | r05 |
| scan chains | 16, balanced within one flop | 16 of 543 or 544 flops; shift simulation passes through all 16 on the final netlist | r14b |
| sustained update rate | 1,000 per 1,000 cycles | 1,000 (bench `test=workload`) | r14b |
| placed instances | about 48,000, corrected to the measured size | 79,610 cells after routing; 52,285 instances in synthesis (specification, section 10) | r14b |
| bench, coverage, mutants | pass; 90 %; 85 % and 70 % | 17 of 17 items; 99.1 % lines, 97.3 % branches; 29 of 30 and 20 of 20 | r14b |
| gate simulation | pass | 24 of 24 from four starts each | r14b |
| equivalence, RTL match, structure, crossings, LVS, grid, macros | pass | pass | r14b |

Open: data transitions on long nets that the first ECO round's estimates
under-read (the second round is in the chain and not yet judged); the upper
``core_clk`` distribution, whose buffer inputs miss 60 ps and 90 ps; clock
nets that leave M6 and M7; about 4,800 hold buffers beyond need, because
the repair sessions load both corners and see more skew than the sign-off;
the placement buffers that the timing-driven placement keeps. The picture
shows the final tile of r14b.

## RTL freeze

The RTL is frozen at commit 2240ba7. Any later change to `rtl/` needs a
reason from a report, a review finding or a failing test. The die outline
that 52 % starting utilization and the 1.4:1 aspect fix is 222.53 um by
159.57 um, 35,509 um2 (core 220.37 um by 157.41 um, 34,688 um2).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, verification plan |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the project's SRAM model |
| `model/` | Python reference model, case generator, Rumur protocol models |
| `tests/` | generated directed cases, formal proof, floorplan check |
| `constraints/` | SDC by mode and the long-life grade script |
| `flow/` | synthesis settings and the Tcl stages of the physical flow |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | table of runs, run records, layout pictures and report excerpts |

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, SymbiYosys with Z3, KLayout with its Python
module, Python 3, `jq`, and for `make model` the Debian package `rumur`.
`make images` uses ImageMagick's `convert`.

## Use

The test command, which CI runs, is `make ci`. It runs the model self-test,
`signoff run signoff/fsa_tile.toml --only lock,design,bench,mutants,coverage`, the
saturation proof, the flow through placement with `signoff run --early` on
the placed database, and the floorplan check.

| target | result |
|---|---|
| `make model` | Rumur models of the cache with the pipes and of the epoch protocol |
| `make cases` | directed cases in `tests/cases/` from the reference model |
| `make bench` | testbench runs through `signoff` |
| `make formal` | saturation proof of the record merge (smtbmc on Z3) |
| `make synth`, `floorplan`, `pdn`, `scan`, `place`, `cts`, `grt`, `route`, `swap`, `eco`, `eco2`, `final` | flow stages, each saving a database in `build/fsa_tile/results/`; `swap` makes threshold swaps on the routed tile without touching a wire, and `final` fills and streams the GDS |
| `make eco`, `eco2` | the ECO stage's two rounds: transition, setup and hold repair with an incremental detailed route on the swapped tile and threshold swaps on its extraction, then chains of buffers on the nets that this extraction still finds over the transition limit, with another incremental route, extraction and swaps; in the chain to GDS, and `final` reads the second round's database |
| `make power-sources` | bump feed points of `signoff/fsa_tile_power.toml` from the power grid |
| `make handoff`, `handoff-bad` | GDS, abstract, late and early timing models, scan netlists, SPEF, the SDC of each mode with resolved copies for chip tools, and the clock insertion report of the final tile in `build/fsa_tile/handoff/`, the pin table of `doc/integration.rst`, and the checks of the abstract and the models (setup and hold), with their runs on faulty inputs |
| `make own-checks`, `own-checks-bad` | the project's own checks on the final tile, and their runs on faulty inputs |
| `make cell-classes`, `idle-cells`, `hold-paths` | reports on a finished build: instances and area by origin and stage, cells without function in the final tile, and hold buffers by the path that they repair (`REPORT_RESULTS` may name another build's results); `make cell-classes-bad` shows that the accounting stops on an instance of unknown origin |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make signoff` | the flow to GDS, `signoff run signoff/fsa_tile.toml`, every own check and the hand-off views with their checks (4 h 40 min on 14 threads with `make signoff THREADS=14` in run r12, before the ECO stage joined the chain; in r14 the stages to GDS took 2 h 52 min on 14 threads on an otherwise quiet machine, ECO stage 52 minutes, and the sign-off 17 minutes) |

`build/` may be a link to a cache folder. Every result is rebuilt by `make`
from committed files.
