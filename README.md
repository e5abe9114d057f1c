# Barwon-GEMV

Barwon-GEMV is a ternary-weight GEMV engine for an LLM decode accelerator,
one of 192 on the chip, built in ASAP7 for 1.1 GHz. It multiplies a tile of
16 rows by up to 4,096 columns of two-bit weights (0, +1, -1) with up to four
INT8 activation vectors and returns one BF16 result per row and vector. The
tile sits in eight 64x256 weight SRAMs and the vectors in four 256x128 SRAMs.
A skip selector drops all-zero activation groups and issues two groups a cycle
into 16 carry-save lanes, and one shared scaler applies the row and vector
scales. The block is placed flat as `gemv_engine`, with its 12 macros.

Two revisions ship in release 1.2. The base (`gemv_engine`) is the block
above. The ECO revision (`gemv_engine_eco`) adds `CTRL.PAUSE` and
`STATUS.HALTED` for the next stepping's debug firmware. It is made by a script
on the routed base database and keeps its pins, outline, macros and clock tree
(specification, section Pause ECO; interface, section Pause).

From release 1.3 on, three revisions ship, told apart by `INFO[15:8]`
(`REVISION`). The base carries spare cells and a revision ID whose bits a
metal change can flip. Its metal fix, `gemv_engine_metal`, adds
`STATUS.RESULT_HELD` in metal and via layers alone, from spare cells, and
reads 0x01. The stepping, `gemv_engine_eco`, is then made from the metal fix's
routed database and reads 0x10 (specification, sections Spare cells and
Revisions; interface, section Result held). Release 1.3 is not yet built; its
state is under Status.

<img src="runs/gemv_engine_routed.png" alt="routed gemv_engine, run release-3" width="240">

Release 1.2 is commit 0fb0f9c for the layout and commit 6d13ea0 for the
hand-off. The second changes no source, constraint or flow script, only
documents, run records and the list of open items, among them the integration
notes' port figures written from the views of this layout. `make signoff` in a
clean clone of 0fb0f9c, with an empty build folder and an empty HOME
(`release-3`), built both levels from synthesis to GDS and ended with exit 0
after 210 minutes. `signoff run --release` gave SIGNOFF PASS for the base,
`gemv_engine` (28 checks), and for the ECO revision, `gemv_engine_eco` (29
checks), and the project's own checks and the port trace passed on both. The
lock check was not applicable there, since the clone had no locked limits
beside it. With the limits beside the same clone, `signoff run --record`
renewed `runs/signoff.csv` for both levels (`signoff-12` at 0fb0f9c,
`signoff-13` at 6d13ea0; the renewed file is committed after 6d13ea0), and at
6d13ea0, with that record, `signoff run --release` gave SIGNOFF
PASS with the lock check (`signoff-14`, 29 checks, and `signoff-15`,
30 checks). `make handoff` built and checked both levels' views in that clone at
6d13ea0 (`handoff-6`). Release 1.1 is commit b91e437 (run `release-2`) and
release 1.0 commit 2e7b361 (run `release-1`, the base alone).

Release 1.2 is a recovery pass on the RTL, outline, pins and limits of
release 1.1: scan chains restitched by clock leaf after the trees, the free
clock tree hung on the gated trunk, hold margins by endpoint kind, the
selector loop's ECO square set beside the loop, a sturdier ECO stage, and
hand-off notes that give the derate and uncertainty that the timing views
leave out.

## Targets and results

The specification's targets in release 1.2 (`release-3`), with release 1.1's
figures (`release-2`) beside them:

| target | specification | base, release 1.2 | ECO, release 1.2 | release 1.1, base and ECO | run |
|---|---|---|---|---|---|
| core clock, setup at SS | 1.1 GHz (0.909 ns) | WNS +17.1 ps | WNS +20.4 ps | +5.8 ps, +6.2 ps | `release-3` |
| hold at SS and FF | no violation | +18.3 ps SS, +6.2 ps FF | +18.2 ps SS, +6.1 ps FF | +2.8 ps FF, +2.7 ps FF | `release-3` |
| selector loop at SS, extracted | base at least 60 ps, ECO meets setup | 108.3 ps | 44.8 ps (limit: meets setup) | 89.1 ps, 80.1 ps | `release-3`, `make selector-loop` |
| dense tile, one vector | at most 300 cycles | 288 cycles | 288 cycles, PAUSE clear | the same | bench `+test=workload` |
| tile with half its groups zero | at most 184 cycles | 172 cycles | 172 cycles, PAUSE clear | the same | bench `+test=workload` |
| selection to accumulator update | at most 8 cycles | 6 cycles | 6 cycles | the same | `make latency` |
| cells | about 48,000 | 37,098 synthesized, 44,810 placed | 37,071 synthesized, 44,930 placed | 49,146 and 49,212 placed | `release-3` |
| ECO cells added or moved | at most 300 | | 124 added, 0 moved (4 removed, 71 resized, 686 nets rerouted) | 71 added, 0 moved | `release-3`, `frozen` |
| utilization | 56% at the floorplan | 57.9% routed | 58.0% routed | 58.6% | `release-3` |
| outline | about 2:3, portrait | die 172.26 × 257.31 µm | the same (frozen) | the same | |
| SLVT share | at most 25% of cells | 0.7% | 0.9% | 0.2%, 0.8% | `release-3`, `make vt-share` |
| tree insertion, clk against axi_clk | within 30 ps at SS | 307.5 and 319.2 ps, 11.7 ps apart | 307.7 and 319.5 ps, 11.9 ps apart | 321.7 and 336.4 ps | `release-3`, `make clock-trees` |
| port skew | 5% of the period (45.5 ps) | 34.9 ps | 35.0 ps | 19.7 ps, 19.8 ps | `release-3` |
| clock-pin slew | at most 60 ps at TT | 38.5 ps | 38.5 ps | 31.5 ps | `release-3` |
| static IR drop | at most 3% per rail | 2.30% | 2.30% | 2.61%, 2.62% | `release-3` |
| power on the workload (estimate) | | 111.84 mW, 93.61 mW of it the macros' | 111.86 mW, 93.61 mW of it the macros' | 112.09 mW, 112.12 mW | `release-3` |
| routing markers, DRC, LVS | none | none | none | none | `release-3` |

The recovery pass set targets of its own:

| figure | release 1.1 (`release-2`) | target | release 1.2 | run |
|---|---|---|---|---|
| hold buffers, all stages | 5,665 | at most 2,000 | 1,283 (1,228 at the trees, 55 at global route) | `release-3` |
| setup WNS at SS, extracted, base | +5.8 ps | at least +15 ps | +17.1 ps | `release-3` |
| hold WNS at FF, extracted, base | +2.8 ps | at least +5 ps | +6.2 ps | `release-3` |
| standard-cell power on the workload | 18.48 mW | lower | 18.23 mW base, 18.25 mW ECO | `release-3` |
| ECO detailed routing | three attempts | one attempt, no marker | one attempt, no marker | `release-3` |
| ECO setup WNS at SS before its repair | -91.8 ps | -10 ps or better | -16.38 ps, missed (open item) | `release-3` |
| base setup WNS at SS before its repair | -6.32 ps | | -6.25 ps | `release-3` |

Runs are named by stage and number in `runs/runs.csv`. The macro figures rest
on the SRAMs' typical-only models, so the power and IR figures are estimates.
The standard-cell power is the sign-off total less the macros' 93.61 mW.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the engine, one module per file |
| `sim/` | plain simulation models of the two SRAM macros |
| `tb/` | the self-checking top-level testbench and the list of open sign-off items (`tb/pending`) |
| `model/` | the cycle-level reference model and the workload generator |
| `tests/` | test inputs (`tests/cases/`) and the port-trace comparison (`tests/trace/`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, power grid, placement, scan, clock tree, routing and repair scripts |
| `scripts/` | the project's own checks |
| `metal/` | the metal fix: RTL and bench patches and its make stages |
| `eco/` | the pause ECO: RTL and bench patches and its make stages |
| `signoff/` | sign-off configuration and limits of the three levels |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table, run records and the layout picture |

## Tools

The project needs the `signoff` command (the project's sign-off), Yosys with
`read_slang`, SymbiYosys (`sby`, for the mutant proofs), OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Only SIGNOFF PASS
from `signoff` counts as signed off.

## Building and testing

The test command, which CI runs, is:

    make -j3 ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on the base
and the stepping, and `--only lock,design,bench,coverage` on the metal fix
(coverage at 90% of lines and branches; the later levels on their patched
copies of the sources; the metal fix's mutants run in `make signoff`), the
flow through global placement with its gates (no unconstrained endpoint, no
constraint that matches nothing, legal macros, every supply pin connected),
`signoff run --early` on the legalized placement and on the stepping's
synthesized netlist, the floorplan, spare-cell and revision-tie checks on the
placement with their demonstrations on bad inputs, the formal proofs of the
surviving mutants and their demonstration on caught ones, and the latency and
four-state checks on the RTL. On a clean clone of 191a41e it took 9 min 44 s
(`ci-16`), and on a4056b9 13 min 46 s with a detailed route running beside it.

`make signoff` builds the three levels to GDS from the committed files, runs
`signoff run --release` on `signoff/gemv_engine.toml`,
`signoff/gemv_engine_metal.toml` and `signoff/gemv_engine_eco.toml`, and then
the project's own checks, the port trace and the mutant proofs on each level.
`make handoff` writes the hand-off views of the three levels under
`build/handoff/LEVEL/`, with a map of the spare cells (`gemv_engine.spares`): GDS, a LEF abstract, Liberty at SS, TT
and FF (each from a session with that corner alone, and from the functional
SDC without its driving cell and output loads), the netlist, SPEF, a
standalone SDC for each mode and corner with the port delays as numbers, and
the pin order, checked against each other. `write_timing_model` applies
neither the 5% derates nor the clock uncertainty, so each port's flat timing
is compared with its arc, and the figures that the chip must add stand in the
integration notes (section Timing views). The check fails when those figures
no longer match the views, and `make handoff-doc RUN=NAME` writes them again. `make handoff-views LEVEL=NAME` does the same for one
level from its final files as they stand, and `make test-handoff-check` runs
that check on bad views.

The metal fix lives in `metal/`: `metal/rtl.patch` and `metal/bench.patch`,
applied by `make metal-src` to a copy in `build/gemv_engine_metal/src`, and
`metal/metal.mk` with its stages (`metal-synth`, `metal-patch`, `metal-place`,
`metal-route`, `metal-final`, `metal-layers`, `metal-own-checks`). The patch
maps the change onto the base's spare cells, and the stages add, remove, move
and resize no cell.

The pause ECO lives in `eco/`: `eco/rtl.patch` and `eco/bench.patch`, which
`make eco-src` applies to a copy in `build/gemv_engine_eco/src`, and
`eco/eco.mk` with its stages (`eco-synth`, `eco-patch`, `eco-place`,
`eco-route`, `eco-repair`, `eco-final`, `eco-own-checks`). From release 1.3 on
its copy takes the metal fix's patches first, and it starts from the metal
fix's final database. The base's sources, constraints and flow scripts are not
touched by either, so `make` still rebuilds the base exactly.

Other targets: `make final` (the base's filler, final database, DEF and GDS),
`make eco` (the base's repair stage, which swaps threshold flavours on
extracted wires and changes no wire), `make place` (synthesis to detailed
placement, with reports and a picture under `build/gemv_engine/reports/`),
`make trace` (the RTL's port trace against the reference model's; with
`TRACE_SRC=build/gemv_engine_eco/src` on the ECO's copy), `make
test-ci-checks` (the CI gates on bad inputs). `build/` may be a link to a
cache folder; every stage reruns when the content of its inputs changes.

## RTL freeze

RTL freeze is declared at commit c63f7ca. The RTL in `rtl/` and the macro
models in `sim/` stand as they were there, and an RTL change from here on
needs a reason from a report, a review or a failing test. The last change
before the freeze came from the first full sign-off run (`signoff-1`): the
fetch unit stored a bit that is always 1 in a register without reset, which
synthesis kept as a constant. The layouts of `route-3` and `route-4` are built
from this RTL.

Release 1.3 changes the RTL after the freeze once: `INFO[15:8]` becomes the
revision ID (`rtl/revision_id.sv`, read by the register file), because three
revisions will ship and no register told them apart. The base reads 0x00, so
the locked bench passes unchanged.

The outline is fixed with it: core 170.10 × 255.15 µm, die
172.26 × 257.31 µm (floorplan section of the specification).

## Status

Release 1.1 was closed in runs `route-4`, `eco-7` and `final-4` (run records
`runs/closure_route4.rst` and `runs/eco.rst`), signed off in `signoff-4`, and
rebuilt from clean clones in `signoff-5`, `release-1` and `release-2`.

Release 1.2 was worked out in the working build (run record
`runs/base_recovery.rst`) and built from a clean clone in `release-3`. The
scan chains are stitched again by clock leaf once the trees are built, so 623
of the 8,020 links change leaf, against 5,783 when stitched by location. The
free registers' tree hangs on the gated trunk 182 ps after the port at SS, in
place of about 155 ps of its own delay buffers. Hold is repaired with a margin
for each kind of endpoint, taken from the measured loss between each stage's
estimate and extracted wires (run record `runs/hold_steps.rst`), and may use
the HB delay cells. Scan links whose launch register has under 50 ps of setup
slack through it are repaired to 20 ps at global route, since the swaps after
routing cannot slow that register; in the first build of the flow (`final-5`)
one such link had missed the hold target at +2.0 ps. Hold buffers fell from
5,665 to 1,283, setup at SS rose to +17.1 ps and hold at FF to +6.2 ps, and
the standard-cell power on the workload fell from 18.48 to 18.23 mW.

The selector loop's ECO square is set after global placement, at the nearest
spot beside the loop's registers that covers none of the cells on its worst
paths, 9 µm from them (specification, section Floorplan). The ECO aims 121 of
its 124 cells at the two squares. Its detailed routing ends in one attempt
with no marker (`pause-13`, `release-3`). The stops of release 1.1 came from
base wires that the router had cut exactly on a worker boundary inside a pin,
and the stage now takes such wires off before routing (run record
`runs/eco_start.rst`). The retry on DRT-1231 stays as a fallback. `make
handoff` built and checked both levels' views (`handoff-6`; `r_valid`
clock-to-output at SS, TT and FF: 433.5, 317.1 and 250.6 ps for the base,
433.8, 317.4 and 250.8 ps for the ECO revision).

Release 1.3 is under way (run record `runs/spares_metal.rst`). The base with
spare cells and the revision ID was built in the working build (`spare-1`)
and gave SIGNOFF PASS there (`signoff-16`, 29 checks): setup +21.7 ps at SS,
hold +6.2 ps at FF, 1,548 hold buffers and a selector loop of 97.1 ps, with
660 spare cells in 41 clusters (1.45% of 45,631 placed cells) and no row site
farther than 21.9 µm from a cluster. The metal fix's first build (`metal-1`)
used 19 spare gates and 3 spare flops and changed no cell, but missed hold at
FF by 4.1 ps on its own path from `r_ready`, which timing on global-route
estimates had given +27.9 ps. The second (`metal-2`) times the new paths on
the base's extracted parasitics and puts five spare delay cells in front of
four endpoints. It meets setup and hold (+21.4 ps at SS, +5.1 ps at FF on a
base path, the fix's own paths at least +23.2 ps at FF), and in sign-off
(`signoff-17`) 28 checks pass, `frozen`, `equiv`, `lvs`, `drc` and `slack`
among them, but `electrical` fails, since the patch had tapped
`s_axi_wdata[12]` and `s_axi_wstrb[1]` at the ports, ahead of their buffers,
and `record` has no row for the new level yet. The patch now takes only driven nets, and
the fix has not been built again with it.
The stepping has not yet been built from the metal fix, and the clean build
of all three levels with `--release`, their hand-off views and the two
remaining attempts at holding M6 and M7 are still to come.

| figure | release 1.2 (`release-3`) | release 1.3 so far | run | target |
|---|---|---|---|---|
| spare cells | none | 660 cells, 41 clusters, 1.45% of placed cells, farthest site 21.9 µm | `spare-1` | 1% to 2%, every site within 25 µm |
| base setup at SS, hold at FF | +17.1 ps, +6.2 ps | +21.7 ps, +6.2 ps | `spare-1` | at least +15 ps, +5 ps |
| base hold buffers | 1,283 | 1,548 | `spare-1` | at most 2,000 |
| selector loop at SS, base | 108.3 ps | 97.1 ps | `spare-1` | at least 60 ps |
| metal fix: cells added, removed, moved, resized | | 0 (19 spare gates, 3 spare flops and 5 spare delay cells used) | `metal-2`, `frozen` | 0 |
| metal fix: layers that differ from the base | | V1 to M7 (35 nets on M6, 12 on M7) in attempt 1; 34 and 11 in `metal-2` | `metal-1`, `metal-2` | M6, M7 and their vias held |
| metal fix: sign-off | | fails `electrical` (two taps ahead of port buffers), patch fixed, not rebuilt | `signoff-17` | SIGNOFF PASS with `--release` |
| stepping: cells added or moved against the metal fix | 124 and 0 (against the base) | not built yet | | at most 300 |
| mutants 3 and 105 | argued | proved equivalent (`mutproof-1`), as are the revision ID's 12 and 20 | `mutproof-1`, `-5`, `-10` | proved, or listed |

Open items, listed in `tb/pending`:
- Holding M6, M7 and their vias in the metal fix: the first attempt
  (`metal-1`) missed, since the detailed router over the whole block rerouted
  about 360 nets, the fix's 47, 99 whose wires it had cut on a pin, and
  neighbours.
- The ECO's setup before its swaps is -16.38 ps at SS in `release-3`,
  against -10 ps. The stall term's two gates behind `entry_valid[1]` add
  60 ps ahead of a base path into the clock-gate enable of `_62979_`, which
  the base's 60 ps provision on the selector loop does not cover. Three
  attempts (`ecoa-2`, `ecoa-3`, `pause-13`) missed it. The swaps then need 73
  cells, against 320 in release 1.1.

Other weaknesses: port skew rose from 19.7 to 34.9 ps (limit 45.5 ps),
because the free registers now follow the gated trunk's arrival. The swap
stage's start in the base moves with the detailed router's result: -6.25 ps
in `release-3` against +0.42 ps in `final-5`, from a netlist that differs by
11 hold buffers. The hand-off views are written without derates, and the
figures the chip must add stand in the integration notes, written from this
layout (`release-3`). The SRAMs' figures in the views are typical at every
corner. Mutants 3 and 105 survive in both levels' mutation runs (96.7% and
95.0% caught, limits 85% and 70%); both were proved equivalent to the
RTL at the ports of their modules by formal miters (`mutproof-1`, `make mutant-proofs`;
*Barwon-GEMV verification*, section Survivors).
