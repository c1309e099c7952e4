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

The tile is **not signed off**. The last whole sign-off run is r16's
(commit 97dc3c4, `make signoff THREADS=14 SIGNOFF_FLAGS=--record`), whose
verdict was **SIGNOFF OPEN**: 27 checks pass, and the electrical check
fails only on its pending row, at 21 inputs of the tree builder's upper
`core_clk` buffers (worst 116.2 ps at SS against 90 ps; 2 at TT, 1 at FF).
No data pin is over 90 ps at any corner. Setup, hold, the drop of both
rails, the clocks at the typical corner, DRC, LVS, equivalence and the gate
simulations pass. Three own checks stay open on their pending rows: clock
slew (49 tree pins over 60 ps at SS, 30 at FF), the clock part of
transition (the same pins), and clock layers (87 of 509 upper clock nets
with wire below M6). All are the clock tree's.

Run r17 changed the clock-tree stage for that cause: clock nets that the
stage's own estimate finds over 50 ps are cut by copies of their drivers,
the buffers above the gates and group buffers are replaced by a designed
distribution, and the top sinks are balanced to within 30 ps. On r16's
placement, routed to the swap stage, the own check then finds no clock
tree pin over 60 ps on the extraction (worst 51.9 ps at SS, 40.3 ps at
FF), and sign-off's electrical check no clock pin over 90 ps; its data
pins (238 at SS) wait for the ECO stage, as r16's 401 did. The tree costs
11 % more hold buffers at the global route, and 108 of its 723 upper nets
leave M6 and M7. Its first ECO round routed clean (setup +5.7 ps, hold
+4.7 ps on the flow's extraction, 14 data pins left in the flow's report
at SS, none on a clock); its second round and whole sign-off have not run
yet.

Every SRAM delay, power and drop figure rests on the kit's typical-only
view with a 10 % derate, so all slack, power and drop figures are
estimates.

The table gives each target with its figure from the sign-off run of r16
(final tile) unless another run is named.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, func (OCV, aging, uncertainty) | met | +9.2 ps; TT +157.0 ps, FF +210.4 ps | r16 |
| hold, func and shift | met | +16.9 ps SS, +15.5 ps TT, +6.8 ps FF | r16 |
| setup, shift | met | +4,278.8 ps SS | r16 |
| transition, data | 90 ps | 0 pins over at SS, TT and FF | r16 |
| transition, clock buffer inputs | 90 ps | 21 over at SS (worst 116.2 ps), 2 at TT, 1 at FF | r16 |
| transition, register clock pins | 60 ps | 0 over at TT, worst 25.8 ps | r16 |
| clock tree pins (own check) | 60 ps | 49 over at SS (worst 116.2 ps), 30 at FF; 0 over on r17's routed swap-stage tile (worst 51.9 ps SS, 40.3 ps FF) | r16, r17 |
| detailed-route violations | 0 | 0 after each ECO round's route (iteration 28); DRC deck passes (74 of 368 windows drawn) | r16 |
| signal routing layers | M1 to M7, M8 and M9 supply | M2 to M7; M8 and M9 without signal wire | r16 |
| clock nets above the leaves on M6 and M7 | only | 87 of 509 nets have wire below M6 away from pins (own check) | r16 |
| static IR drop | 3 % per rail | VDD 1.41 %, VSS 1.73 % | r16 |
| power at the workload (estimate, SRAM at typical) | . | 70.0 mW, 44.9 mW of it in the SRAMs | r16 |
| SLVT share of cells | at most 28 % | 2.57 % (2,031 of 79,167) | r16 |
| outline | rectangle 1.4:1, long side east-west | die 222.53 x 159.57 um, core 220.37 x 157.41 um, 1.400:1 | r16 |
| die area | at most 35,510 um2 | 35,509 um2 | r16 |
| starting utilization | 52 % | 52.07 % (floorplan check) | r05 |
| scan chains | 16, balanced within one flop | 16 of 543 or 544 flops; shift simulation passes through all 16 on the final netlist | r16 |
| sustained update rate | 1,000 per 1,000 cycles | 1,000 (bench `test=workload`) | r16 |
| placed instances | about 48,000, corrected to the measured size | 79,167 cells after routing; 52,277 instances in synthesis (specification, section 10) | r16 |
| bench, coverage, mutants | pass; 90 %; 85 % and 70 % | 17 of 17 items; 99.1 % lines, 97.3 % branches; 29 of 30 and 20 of 20 | r16 |
| gate simulation | pass | 24 of 24 from four starts each | r16 |
| equivalence, RTL match, structure, crossings, LVS, grid, macros | pass | pass | r16 |
| hand-off views | build and agree | abstract matches the database; timing models within 5 ps of flat timing at 58 port checks per corner | r16 |

Open: r17's second ECO round and whole sign-off, which judge the electrical,
clock-slew and transition checks with the new tree; clock
nets that leave M6 and M7; hold buffers beyond need, because the repair
sessions load both corners and see more skew than the sign-off; the
placement buffers that the timing-driven placement keeps; release 1.0,
which needs SIGNOFF PASS from a clean checkout. The picture shows the final
tile of r16; `runs/r16_signoff_excerpt.txt` holds the sign-off's items.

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
| `make eco`, `eco2` | the ECO stage's two rounds, each a repair session and a route session: transition, setup and hold repair on the swapped tile, a detailed route of the whole tile from the guides and threshold swaps on its extraction; then chains of buffers on the nets that this extraction still finds over the transition limit, with another route from the guides, extraction and swaps; in the chain to GDS, and `final` reads the second round's database |
| `make power-sources` | bump feed points of `signoff/fsa_tile_power.toml` from the power grid |
| `make handoff`, `handoff-bad` | GDS, abstract, late and early timing models, scan netlists, SPEF, the SDC of each mode with resolved copies for chip tools, and the clock insertion report of the final tile in `build/fsa_tile/handoff/`, the pin table of `doc/integration.rst`, and the checks of the abstract and the models (setup and hold), with their runs on faulty inputs |
| `make own-checks`, `own-checks-bad` | the project's own checks on the final tile, and their runs on faulty inputs |
| `make signoff-excerpt RUN=... EXCERPT=...` | a short text of the last `make signoff` for `runs/`: the sign-off's verdict and items and the own checks' summaries |
| `make drop-maps` | pictures of the static drop of both rails from the last sign-off's voltage tables (`MAP_DIR` may name the folder) |
| `make cell-classes`, `idle-cells`, `hold-paths` | reports on a finished build: instances and area by origin and stage, cells without function in the final tile, and hold buffers by the path that they repair (`REPORT_RESULTS` may name another build's results); `make cell-classes-bad` shows that the accounting stops on an instance of unknown origin |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make signoff` | the flow to GDS, `signoff run signoff/fsa_tile.toml`, every own check and the hand-off views with their checks (4 h 40 min on 14 threads with `make signoff THREADS=14` in run r12, before the ECO stage joined the chain; in r14 the stages to GDS took 2 h 52 min on 14 threads on an otherwise quiet machine, ECO stage 52 minutes, and the sign-off 17 minutes; in r16 each ECO round's route took 57 minutes, and the sign-off 21; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |

`build/` may be a link to a cache folder. Every result is rebuilt by `make`
from committed files.
