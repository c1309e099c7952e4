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

The tile is **not signed off**. The figures below come from run r13 in
`runs/`: the r07 placement and clock tree of commit 2240ba7, the r08 global
route, the r09 detailed route, the swap stage of commit 8a2ba48 (threshold
swaps that keep every wire: SLVT drivers for nets over their transition
limits, then SLVT cells on paths near a setup miss), fill and GDS, and one
whole `signoff run` of that GDS in both modes. Its verdict is SIGNOFF OPEN:
timing, routing, DRC, LVS, the drop and the gate simulations pass, and
transitions and clock slew at the typical corner fail on items that
`signoff/pending` lists, as do three own checks. The ECO stage that buffers
the slow nets ran through in r11 (0 routing violations) but is out of the
chain to GDS: its repairs judged the new nets without parasitics and cost
about 105 ps of setup, and the clock nets that it rerouted left M6 and M7
(r11, section 3). Every SRAM delay rests on the kit's typical-only view with
a 10 % derate, so all slack and power figures are estimates.

A whole `make signoff` from a clean checkout (run r12, commit 9a840eb, 14
threads, empty HOME) rebuilt the tile from the RTL: every database from
synthesis to the detailed route was byte-equal to the cached one that r13
starts from, but for the clock-tree stage's, which differs by one mirrored
cell that the next stage's legalisation removes, and its final database was
r10a's. Its sign-off verdict was
SIGNOFF OPEN (27 checks passed; clocks and electrical open on their pending
rows), and the same three own checks failed. The flow took 4 h 10 min and
the sign-off with the own checks beside it 29 minutes.

The table gives each target with its figure from the sign-off run of r13
unless another run is named.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, func (OCV, aging, uncertainty) | met | +7.0 ps; TT +136.5 ps, FF +188.2 ps | r13 |
| hold, func and shift | met | +7.9 ps SS, +11.3 ps TT, +1.8 ps FF | r13 |
| setup, shift | met | +4,182 ps SS | r13 |
| transition, data and clock | 90 ps and 60 ps | 411 data pins over at SS (worst 386 ps), 244 at TT, 217 at FF; 3 register clock pins at 67.2 ps at TT; own check 55 clock tree pins over 60 ps at SS (worst 97.4 ps) | r13 |
| detailed-route violations | 0 | 0 after 28 iterations; DRC deck 0 | r09, r13 |
| signal routing layers | M1 to M7, M8 and M9 supply | M2 to M7; M8 and M9 without signal wire | r13 |
| clock nets above the leaves on M6 and M7 | only | 95 of 556 nets have wire below M6 away from pins (own check) | r13 |
| static IR drop | 3 % per rail | VDD 1.48 %, VSS 2.97 % | r13 |
| power at the workload (estimate, SRAM at typical) | . | 70.7 mW, 44.9 mW of it in the SRAMs | r13 |
| SLVT share of cells | at most 28 % | 2.45 % (1,935 of 79,113) | r13 |
| outline | rectangle 1.4:1, long side east-west | die 222.53 x 159.57 um, core 220.37 x 157.41 um, 1.400:1 | r10a |
| starting utilization | 52 % | 52.07 % (floorplan check) | r05 |
| scan chains | 16, balanced within one flop | 16 of 543 or 544 flops; shift simulation passes through all 16 on the final netlist | r13 |
| sustained update rate | 1,000 per 1,000 cycles | 1,000 (bench `test=workload`) | r13 |
| placed instances | about 48,000 | 79,113 cells and 4,778 taps after routing; 47,291 logic cells in synthesis | r10a |
| bench, coverage, mutants | pass; 90 %; 85 % and 70 % | 17 of 17 items; 99.1 % lines, 97.3 % branches; 29 of 30 and 20 of 20 | r13 |
| gate simulation | pass | 24 of 24 from four starts each | r13 |
| equivalence, RTL match, structure, crossings, LVS, grid, macros | pass | pass | r13 |

Open: the transition misses on long M2 and M3 nets and SRAM inputs, which
need buffers that keep their setup (a repair at global route whose reroute
does not undo it, or a mended ECO stage), and clock slew, which needs a
change to the tree stage for the long upper clock nets; clock nets that leave
M6 and M7; 23 clock buffers that the tree builder left without a load; the
hold buffers (12.7 % of the cells) and the cell count against the planned
48,000; the VSS drop 0.03 points under its limit. The sign-off ran with the
configuration's paths pointed at a second build folder that holds the same
final database. The picture shows the final tile of r09, whose wires r13
keeps.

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
| `make synth`, `floorplan`, `pdn`, `scan`, `place`, `cts`, `grt`, `route`, `swap`, `final` | flow stages, each saving a database in `build/fsa_tile/results/`; `swap` makes threshold swaps on the routed tile without touching a wire, and `final` fills and streams the GDS |
| `make eco` | clock driver sizing and transition, setup and hold repair with an incremental detailed route on the swapped tile; not in the chain to GDS, because its repairs cost setup in run r11 |
| `make power-sources` | bump feed points of `signoff/fsa_tile_power.toml` from the power grid |
| `make own-checks`, `own-checks-bad` | the project's own checks on the final tile, and their runs on faulty inputs |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make signoff` | the flow to GDS, `signoff run signoff/fsa_tile.toml` and every own check (4 h 40 min on 14 threads with `make signoff THREADS=14`, run r12, which gave the same tile as eight threads) |

`build/` may be a link to a cache folder. Every result is rebuilt by `make`
from committed files.
