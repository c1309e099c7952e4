# fsa_tile

`fsa_tile` is the flow-statistics accumulator tile of a data processing unit.
It counts packets, bytes, TCP flags and round-trip time for 1,024 flows in
each of two epoch memories, one record a cycle, and exports the retired
epoch as CRC-protected packets on a 128-bit stream. A 577-bit pass-through
stage of the host data bus crosses the tile. It is one flat level on ASAP7,
built for 1.1 GHz under the long-life set-up (6 % aging derate on 5 % OCV at
the slow corner), with eight 256x128 SRAMs.

![routed tile](runs/images/r18_final.png)

## Status

The tile is **not signed off**, and release 1.0 has not been made. The last
whole sign-off run is r18: one `make signoff THREADS=14
SIGNOFF_FLAGS=--record` from a fresh clone with an empty build folder, whose
files at every stage equal those of commit 6c9cf3c (`runs/r18_clean_checkout.rst`
says how two commits reached the clone while it ran). Its verdict was
**SIGNOFF OPEN**: 27 checks pass, and the electrical check fails only on its
pending row, at 7 pins over 90 ps at SS (worst `pt_out_ecc[22]` at 97.95 ps):
five output ports of the pass-through ECC bus, the output of one of their
port buffers, and one hold buffer's output. TT and FF pass. Setup, hold,
the drop of both rails, the clocks, DRC, LVS, equivalence and the gate
simulations pass.

The designed clock distribution of the clock-tree stage (run r17) closes
the clock slew: the own check finds 0 of 12,311 clock tree pins over 60 ps
(worst 51.0 ps at SS, 39.7 ps at FF), where r16 had 49. Two own checks stay
open on their pending rows: transition (the 7 data pins at SS) and clock
layers (65 of 723 clock nets above the leaves with wire below M6 away from
their pins; guide twins on M6 and M7 took the detailed route's count from
108 to 62).

Every SRAM delay, power and drop figure rests on the kit's typical-only
view with a 10 % derate, so all slack, power and drop figures are
estimates.

The table gives each target with its figure from the sign-off run of r18
(final tile) unless another run is named.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, func (OCV, aging, uncertainty) | met | +3.8 ps; TT +143.9 ps, FF +197.9 ps | r18 |
| hold, func and shift | met | +23.2 ps SS, +14.3 ps TT, +7.8 ps FF | r18 |
| setup, shift | met | +4,241.0 ps SS | r18 |
| transition, data | 90 ps | 7 pins over at SS (worst 97.95 ps at `pt_out_ecc[22]`), 0 at TT and FF | r18 |
| transition, clock buffer inputs | 90 ps | 0 over at SS, TT and FF (r16: 21 at SS) | r18 |
| transition, register clock pins | 60 ps | 0 over at TT, worst 26.1 ps | r18 |
| clock tree pins (own check) | 60 ps | 0 of 12,311 over; worst 51.0 ps SS, 39.7 ps FF | r18 |
| detailed-route violations | 0 | 0 after the detailed route and after each ECO round's route; DRC deck passes | r18 |
| signal routing layers | M1 to M7, M8 and M9 supply | M2 to M7; M8 and M9 without signal wire | r18 |
| clock nets above the leaves on M6 and M7 | only | 65 of 723 nets have wire below M6 away from pins (own check) | r18 |
| static IR drop | 3 % per rail | VDD 1.41 %, VSS 1.74 % | r18 |
| power at the workload (estimate, SRAM at typical) | . | 70.8 mW | r18 |
| SLVT share of cells | at most 28 % | 2.26 % (1,823 of 80,616) | r18 |
| outline | rectangle 1.4:1, long side east-west | die 222.53 x 159.57 um, core 220.37 x 157.41 um, 1.400:1 | r18 |
| die area | at most 35,510 um2 | 35,509.8 um2 | r18 |
| starting utilization | 52 % | 52.07 % (floorplan check) | r05 |
| scan chains | 16, balanced within one flop | 16 of 543 or 544 flops; shift simulation passes through all 16 on the final netlist | r18 |
| sustained update rate | 1,000 per 1,000 cycles | 1,000 (bench `test=workload`) | r18 |
| placed instances | about 48,000, corrected to the measured size | 80,616 standard cells after routing; 52,277 instances in synthesis (specification, section 10) | r18 |
| bench, coverage, mutants | pass; 90 %; 85 % and 70 % | 17 of 17 items; 99.1 % lines, 97.3 % branches; 29 of 30 and 20 of 20 | r18 |
| gate simulation | pass | 24 of 24 from four starts each | r18 |
| equivalence, RTL match, structure, crossings, LVS, grid, macros | pass | pass | r18 |
| hand-off views | build and agree | abstract matches the database; timing models within 5 ps of flat timing at 58 port checks per corner | r18 |

Open: the 7 slew misses at SS (the second ECO round now sizes slow port
drivers, tried in its repair session on r18's tile but not yet through a
route and sign-off); clock nets that leave M6 and M7 near
their pins; hold buffers beyond need, because the repair sessions load both
corners and see more skew than the sign-off; the placement buffers that the
timing-driven placement keeps; release 1.0, which needs SIGNOFF PASS from a
clean checkout. The picture shows the final tile of r18;
`runs/r18_signoff_excerpt.txt` holds the sign-off's items.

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
| `make signoff` | the flow to GDS, `signoff run signoff/fsa_tile.toml`, every own check and the hand-off views with their checks (4 h 40 min on 14 threads with `make signoff THREADS=14` in run r12, before the ECO stage joined the chain; in r14 the stages to GDS took 2 h 52 min on 14 threads on an otherwise quiet machine, ECO stage 52 minutes, and the sign-off 17 minutes; in r16 each ECO round's route took 57 minutes, and the sign-off 21; r18, from a fresh clone, took 5 h 14 min in all, with 62 minutes of detailed route, about 59 for each ECO route and 25 for the sign-off; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |

`build/` may be a link to a cache folder. Every result is rebuilt by `make`
from committed files.
