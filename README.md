# fsa_tile

`fsa_tile` is the flow-statistics accumulator tile of a data processing unit.
It counts packets, bytes, TCP flags and round-trip time for 1,024 flows in
each of two epoch memories, one record a cycle, and exports the retired
epoch as CRC-protected packets on a 128-bit stream. A 577-bit pass-through
stage of the host data bus crosses the tile. It is one flat level on ASAP7,
built for 1.1 GHz under the long-life set-up (6 % aging derate on 5 % OCV at
the slow corner), with eight 256x128 SRAMs.

![routed tile](runs/images/r25_final.png)

## Status

The sign-off command gives **SIGNOFF PASS** on run r25, the first of the
current RTL from a clean checkout, but the tile is **not signed off**: the
own clock layer check fails (42 of 701 clock nets above the leaves with
wire below M6), and it stays on the pending list. The RTL was mended after
release 1.0 (commit 1b4338a: a double `ECC_INJECT` with equal bit numbers
now leaves the word clean). r25 (`runs/r25_clean_checkout.rst`) was `make
signoff THREADS=14 SIGNOFF_FLAGS=--record` of f859f03 from a fresh clone
with an empty build folder, in 4 h 01 min. Its sign-off gave **SIGNOFF
PASS** with 28 checks and only the clock layer row on the pending list:
setup +14.3 ps at SS, +149.2 ps at TT and +203.6 ps at FF; hold in both
modes +22.0 / +16.9 / +8.3 ps; die area 35,509.8 um2 (the outline fixed
at RTL freeze); port skew 24.1 ps for `core_clk` (at most 45.45) and
24.6 ps for `fabric_clk` (at most 50); no pin over 90 ps at any corner;
and the own clock slew and transition checks pass (0 of 12,349 clock tree
pins over 60 ps, worst 53.6 ps at SS).

Against r24, the run before it, the flow ends its chain on the routed
tile with a closing stage (`make close`, specification section 10): a
clock gate whose enable misses setup takes the next faster threshold view,
and the paths that its earlier gated clock shortens take SLVT views, with
no wire touched. In r25 it gave two pass-through data gate copies LVT
views in place of RVT and 16 cells SLVT views, which closed r24's one miss
(setup -2.5 ps at SS on `pt_in_valid` to a gate copy's enable). Every
database of r25 up to the second ECO round is byte for byte r24's, and its
final database is byte for byte that of r24b (`runs/r24b_closing_stage.rst`),
the same stage run on r24's databases.

The own checks of r25 pass except clock layers: 42 of 701 clock nets above
the leaves have wire below M6 away from their pins, where the requirement
puts them on M6 and M7 only (r23: 51 of 681). Four approaches have not
closed it (the clock layer range of the global route, the designed upper
distribution, M6 and M7 guide twins, and tree cells clear of the supply
straps). What is left is nets whose pins lie a few microns apart, with no
wire on M6 or M7 at all, and short pieces on M2 to M5 where the router
changes track or leaves a pin; the count moves with the route alone.

Every SRAM delay, power and drop figure rests on the kit's typical-only
view with a 10 % derate, so all slack, power and drop figures are
estimates.

The table gives each target with its figure from the sign-off of r25
(final tile) unless another run is named.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, func (OCV, aging, uncertainty) | met | +14.3 ps SS, +149.2 ps TT, +203.6 ps FF | r25 |
| hold, func | met | +22.0 ps SS, +16.9 ps TT, +8.3 ps FF | r25 |
| hold, shift | met | +22.0 ps SS, +16.9 ps TT, +8.3 ps FF | r25 |
| setup, shift | met | +4,250.0 ps SS | r25 |
| transition, data | 90 ps | 0 of 239,824 pins over at SS and FF (own check); worst 87.9 ps at SS (sign-off) | r25 |
| transition, clock buffer inputs | 90 ps | 0 over at SS, TT and FF | r25 |
| transition, register clock pins | 60 ps | 0 over at TT, worst 24.0 ps | r25 |
| clock tree pins (own check) | 60 ps | 0 of 12,349 over; worst 53.6 ps SS, 44.8 ps FF | r25 |
| skew at port registers | 45.45 ps `core_clk`, 50 ps `fabric_clk` | `core_clk` 24.1 ps SS, 15.4 ps TT, 12.2 ps FF; `fabric_clk` 24.6 ps SS | r25 |
| detailed-route violations | 0 | 0 after the second ECO round's route, which gives the final tile; DRC deck passes (the detailed-route stage and the first round's route stop after two router iterations, since the second round redraws the tile) | r25 |
| signal routing layers | M1 to M7, M8 and M9 supply | routing check passes: no signal net above M7 | r25 |
| clock nets above the leaves on M6 and M7 | only | **missed**: 42 of 701 nets have wire below M6 away from pins (own check) | r25 |
| static IR drop | 3 % per rail | VDD 1.42 %, VSS 1.74 % | r25 |
| power at the workload (estimate, SRAM at typical) | . | 70.6 mW | r25 |
| SLVT share of cells | at most 28 % | 2.14 % (1,732 of 80,927) | r25 |
| outline | rectangle 1.4:1, long side east-west | die 222.53 x 159.57 um, core 220.37 x 157.41 um, 1.400:1 | r25 |
| die area | at most 35,510 um2 | 35,509.8 um2 | r25 |
| starting utilization | 52 % | 52.2 % in the outline fixed at RTL freeze | r25 |
| scan chains | 16, balanced within one flop | 16 of 543 or 544 flops; shift simulation passes through all 16 on the final netlist | r25 |
| sustained update rate | 1,000 per 1,000 cycles | 1,000 (bench `test=workload`) | r25 |
| placed instances | about 48,000, corrected to the measured size | 80,927 standard cells after routing; 52,650 instances in synthesis (specification, section 10, from r22) | r25 |
| bench, coverage, mutants | pass; 90 %; 85 % and 70 % | 17 of 17 items; 99.1 % lines, 97.3 % branches; 29 of 30 mutants caught, both mutant items pass | r25 |
| gate simulation | pass | 24 of 24 from four starts each | r25 |
| equivalence, RTL match, structure, crossings, LVS, grid, macros | pass | pass | r25 |
| hand-off views | build and agree | abstract matches the database; timing models within 5 ps of flat timing at 58 port checks per corner | r25 |

Open: clock layers; hold buffers beyond need, because the repair sessions
load both corners and see more skew than the sign-off; the placement
buffers that the timing-driven placement keeps. A whole run takes about
4 h on 14 threads. The picture shows the final tile of r25;
`runs/r25_signoff_excerpt.txt` holds the sign-off's items and the own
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
the second ECO round (trial r19b), the repair sessions' reading order,
the fixed outline, the held clock tree and the closing stage; runs r21 to r25 took them through the flow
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
| `make synth`, `floorplan`, `pdn`, `scan`, `place`, `cts`, `grt`, `route`, `swap`, `eco`, `eco2`, `close`, `final` | flow stages, each saving a database in `build/fsa_tile/results/`; `swap` makes threshold swaps on the routed tile without touching a wire, `close` gives faster threshold views to clock gates whose enable misses setup and to the paths that their earlier clock shortens, again without touching a wire, and `final` fills and streams the GDS |
| `make eco`, `eco2` | the ECO stage's two rounds, each a repair session and a route session: transition, setup and hold repair on the swapped tile, a detailed route of the whole tile from the guides, stopped after two router iterations since the second round redraws the tile, and threshold swaps on its extraction; then chains of buffers and larger drivers on the nets that this extraction still finds over the transition limit, with another route from the guides, extraction and swaps; in the chain to GDS, and `close` reads the second round's database |
| `make power-sources` | bump feed points of `signoff/fsa_tile_power.toml` from the power grid |
| `make handoff`, `handoff-bad` | GDS, abstract, late and early timing models, scan netlists, SPEF, the SDC of each mode with resolved copies for chip tools, and the clock insertion report of the final tile in `build/fsa_tile/handoff/`, the pin table of `doc/integration.rst`, and the checks of the abstract and the models (setup and hold), with their runs on faulty inputs |
| `make own-checks`, `own-checks-bad` | the project's own checks on the final tile, and their runs on faulty inputs |
| `make signoff-excerpt RUN=... EXCERPT=...` | a short text of the last `make signoff` for `runs/`: the sign-off's verdict and items and the own checks' summaries |
| `make drop-maps` | pictures of the static drop of both rails from the last sign-off's voltage tables (`MAP_DIR` may name the folder) |
| `make cell-classes`, `idle-cells`, `hold-paths`, `corner-derates` | reports on a finished build: instances and area by origin and stage, cells without function in the final tile, hold buffers by the path that they repair, and setup at SS by path class with the repair sessions' corners and reading order against the sign-off's (`REPORT_RESULTS` may name another build's results); `make cell-classes-bad` shows that the accounting stops on an instance of unknown origin |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make signoff` | the flow to GDS, `signoff run signoff/fsa_tile.toml`, every own check and the hand-off views with their checks (4 h 40 min on 14 threads with `make signoff THREADS=14` in run r12, before the ECO stage joined the chain; in r14 the stages to GDS took 2 h 52 min on 14 threads on an otherwise quiet machine, ECO stage 52 minutes, and the sign-off 17 minutes; in r16 each ECO round's route took 57 minutes, and the sign-off 21; r18, from a fresh clone, took 5 h 14 min in all, with 62 minutes of detailed route, about 59 for each ECO route and 25 for the sign-off; r22 took 4 h 18 min from the detailed route on, with a detailed-route stage of 37 minutes and ECO routes of 82 and 96; r23, from a fresh clone, took 3 h 36 min in all, with a detailed-route stage of 27 minutes, ECO routes of 30 and 55 and a sign-off of 23; r24, from a fresh clone beside a CI rehearsal, took 4 h 40 min, with a detailed-route stage of 37 minutes, ECO routes of 42 and 73 and a sign-off of 31; r25, from a fresh clone, took 4 h 01 min, with a detailed-route stage of 29 minutes, ECO routes of 31 and 61, a closing stage of 2 and a sign-off of 26; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |

`build/` may be a link to a cache folder. Every result is rebuilt by `make`
from committed files.
