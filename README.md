# fsa_tile

`fsa_tile` is the flow-statistics accumulator tile of a data processing unit.
It counts packets, bytes, TCP flags and round-trip time for 1,024 flows in
each of two epoch memories, one record a cycle, and exports the retired
epoch as CRC-protected packets on a 128-bit stream. A 577-bit pass-through
stage of the host data bus crosses the tile. It is one flat level on ASAP7,
built for 1.1 GHz under the long-life set-up (6 % aging derate on 5 % OCV at
the slow corner), with eight 256x128 SRAMs.

![routed tile](runs/images/r22_final.png)

## Status

The tile is **not signed off**. Release 1.0 is commit b3443c4 (run r19,
section below), whose whole run gave **SIGNOFF PASS** with one own check
failing (clock layers). The latest run is r22 (`runs/r22_repair_order_and_route_stop.rst`):
`make signoff THREADS=14 SIGNOFF_FLAGS=--record` of commit dad9732 in a
fresh clone whose build folder held run r21's databases up to the global
route, which none of the commit's changes feeds, so that its stages ran
from the detailed route on. Its verdict is **SIGNOFF PASS**, with 28 checks
passed and no electrical row pending: no pin over 90 ps at any corner,
setup +16.2 ps at SS and hold +9.1 ps at FF. It is not a run from a clean
checkout; the last of those, r21 of commit 1072aab, was **SIGNOFF OPEN**
on 2 output ports over 90 ps at SS, which the second ECO round now sizes.

Every own check of r22 passes except clock layers: 52 of 720 clock nets
above the leaves have wire below M6 away from their pins, where the
requirement puts them on M6 and M7 only. Four approaches have not closed
it (the clock layer range of the global route, the designed upper
distribution of r17, M6 and M7 guide twins from r18, and tree cells moved
clear of the supply straps from r21), and it stays open in
`signoff/pending` with its figure and cause. What is left is nets whose
pins lie a few microns apart, which have no wire on M6 or M7 at all, and
short pieces on M2 to M5 where the router changes track or leaves a pin;
the count moves with the route alone (r21: 68, r22: 52).

Every SRAM delay, power and drop figure rests on the kit's typical-only
view with a 10 % derate, so all slack, power and drop figures are
estimates.

The table gives each target with its figure from the sign-off of r22
(final tile) unless another run is named; r19 is the last clean-checkout
run that passed.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, func (OCV, aging, uncertainty) | met | +16.2 ps (`pt_in_data[159]`); TT +154.9 ps, FF +204.7 ps | r22 |
| hold, func and shift | met | +25.6 ps SS, +17.9 ps TT, +9.1 ps FF | r22 |
| setup, shift | met | +4,239.2 ps SS | r22 |
| transition, data | 90 ps | 0 over at SS, TT and FF; worst 89.4 ps at SS (r21: 2 over at SS) | r22 |
| transition, clock buffer inputs | 90 ps | 0 over at SS, TT and FF | r22 |
| transition, register clock pins | 60 ps | 0 over at TT, worst 26.2 ps | r22 |
| clock tree pins (own check) | 60 ps | 0 of 12,305 over; worst 52.4 ps SS, 40.6 ps FF | r22 |
| detailed-route violations | 0 | 0 after the second ECO round's route, which gives the final tile; DRC deck passes (the detailed-route stage stops after two router iterations, since the ECO rounds redraw the tile) | r22 |
| signal routing layers | M1 to M7, M8 and M9 supply | no signal net above M7; M8 and M9 without signal wire | r22 |
| clock nets above the leaves on M6 and M7 | only | 52 of 720 nets have wire below M6 away from pins (own check, open) | r22 |
| static IR drop | 3 % per rail | VDD 1.42 %, VSS 1.73 % | r22 |
| power at the workload (estimate, SRAM at typical) | . | 70.6 mW | r22 |
| SLVT share of cells | at most 28 % | 2.13 % (1,704 of 80,068) | r22 |
| outline | rectangle 1.4:1, long side east-west | die 222.53 x 159.57 um, core 220.37 x 157.41 um, 1.400:1 | r22 |
| die area | at most 35,510 um2 | 35,509.8 um2 | r22 |
| starting utilization | 52 % | 52.07 % (floorplan check) | r05 |
| scan chains | 16, balanced within one flop | 16 of 543 or 544 flops; shift simulation passes through all 16 on the final netlist | r22 |
| sustained update rate | 1,000 per 1,000 cycles | 1,000 (bench `test=workload`) | r19 |
| placed instances | about 48,000, corrected to the measured size | 80,068 standard cells after routing; 52,277 instances in synthesis (specification, section 10) | r22 |
| bench, coverage, mutants | pass; 90 %; 85 % and 70 % | 17 of 17 items; 99.1 % lines, 97.3 % branches; 29 of 30 and 20 of 20 (r22: bench, coverage and mutants pass) | r19 |
| gate simulation | pass | 24 of 24 from four starts each | r22 |
| equivalence, RTL match, structure, crossings, LVS, grid, macros | pass | pass | r22 |
| hand-off views | build and agree | abstract matches the database; timing models within 5 ps of flat timing at 58 port checks per corner | r22 |

Open: clock nets that leave M6 and M7 near their pins (own check); hold
buffers beyond need, because the repair sessions load both corners and see
more skew than the sign-off; the placement buffers that the timing-driven
placement keeps; no clean-checkout run of the current flow yet. From
commit dad9732 the repair sessions read the extraction before the
constraints, as the sign-off does, which took the worst setup at SS from
+1.8 ps (r21) to +16.2 ps (r22). The first ECO round's route stops after
two router iterations in the commit after r22's, not yet through a run; a
whole run should then take about 5 h 10 min on 14 threads (r21: 6 h 34
min). The picture shows the final tile of r22;
`runs/r22_signoff_excerpt.txt` holds the sign-off's items and the own
checks' summaries.

## Release 1.0

Release 1.0 is commit b3443c4, the files of run r19, whose tile the
hand-off views describe. On that run's build, `signoff run
signoff/fsa_tile.toml --release` (the release bars) gave **SIGNOFF PASS**
with 29 checks passed and only the clock layers row on the pending list. The tile is **not signed off**
nevertheless, because the own clock layer check fails (69 of 721 clock nets
above the leaves with wire below M6 away from their pins), and the release
carries that miss. `make handoff` builds its views from the final database
under `build/fsa_tile/handoff/`:

| view | file |
|---|---|
| GDS with fill, as sign-off reads it | `fsa_tile.gds` |
| LEF abstract, pins and obstructions, supply pins on M9 | `fsa_tile.lef` (pin table in `doc/integration.rst`) |
| Liberty models at SS and FF, late and early, with the long-life derates | `lib/` |
| scan netlists with and without physical cells, scan chain description | `netlist/` |
| SPEF of the routed tile for each sign-off corner | `spef/` |
| SDC by mode with the grade script | `sdc/` |

The views' own checks (timing models against flat timing at 58 port checks
per corner, abstract against the database) pass on r19 and fail on their
deliberate faults. Commits after b3443c4 change the clock-tree stage and
the second ECO round (trial r19b), and the repair sessions' reading order; runs r21 and r22 took them through the flow
(section Status), but the release views are those of r19. The release's
RTL inverts one bit of the code word on a double `ECC_INJECT` with equal
bit numbers, where the interface document asks for no change; 1b4338a
mends it.

## RTL freeze

The RTL is frozen at commit 2240ba7. Any later change to `rtl/` needs a
reason from a report, a review finding or a failing test. Two have been
made: 1682973 (a bench assertion outside synthesis) and 1b4338a (the bank
pipe's error-injection mask, on a failing `test=ecc`). The die outline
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
| `make eco`, `eco2` | the ECO stage's two rounds, each a repair session and a route session: transition, setup and hold repair on the swapped tile, a detailed route of the whole tile from the guides, stopped after two router iterations since the second round redraws the tile, and threshold swaps on its extraction; then chains of buffers and larger drivers on the nets that this extraction still finds over the transition limit, with another route from the guides, extraction and swaps; in the chain to GDS, and `final` reads the second round's database |
| `make power-sources` | bump feed points of `signoff/fsa_tile_power.toml` from the power grid |
| `make handoff`, `handoff-bad` | GDS, abstract, late and early timing models, scan netlists, SPEF, the SDC of each mode with resolved copies for chip tools, and the clock insertion report of the final tile in `build/fsa_tile/handoff/`, the pin table of `doc/integration.rst`, and the checks of the abstract and the models (setup and hold), with their runs on faulty inputs |
| `make own-checks`, `own-checks-bad` | the project's own checks on the final tile, and their runs on faulty inputs |
| `make signoff-excerpt RUN=... EXCERPT=...` | a short text of the last `make signoff` for `runs/`: the sign-off's verdict and items and the own checks' summaries |
| `make drop-maps` | pictures of the static drop of both rails from the last sign-off's voltage tables (`MAP_DIR` may name the folder) |
| `make cell-classes`, `idle-cells`, `hold-paths`, `corner-derates` | reports on a finished build: instances and area by origin and stage, cells without function in the final tile, hold buffers by the path that they repair, and setup at SS by path class with the repair sessions' corners and reading order against the sign-off's (`REPORT_RESULTS` may name another build's results); `make cell-classes-bad` shows that the accounting stops on an instance of unknown origin |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make signoff` | the flow to GDS, `signoff run signoff/fsa_tile.toml`, every own check and the hand-off views with their checks (4 h 40 min on 14 threads with `make signoff THREADS=14` in run r12, before the ECO stage joined the chain; in r14 the stages to GDS took 2 h 52 min on 14 threads on an otherwise quiet machine, ECO stage 52 minutes, and the sign-off 17 minutes; in r16 each ECO round's route took 57 minutes, and the sign-off 21; r18, from a fresh clone, took 5 h 14 min in all, with 62 minutes of detailed route, about 59 for each ECO route and 25 for the sign-off; r22 took 4 h 18 min from the detailed route on, with a detailed-route stage of 37 minutes and ECO routes of 82 and 96; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |

`build/` may be a link to a cache folder. Every result is rebuilt by `make`
from committed files.
