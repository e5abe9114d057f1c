# Barwon-GEMV

Barwon-GEMV is a ternary-weight GEMV engine for an LLM decode accelerator,
one of 192 on the chip, built in ASAP7 for 1.1 GHz. It multiplies a tile of
16 rows by up to 4,096 columns of two-bit weights (0, +1, -1) with up to four
INT8 activation vectors and returns one BF16 result per row and vector. The
tile sits in eight 64x256 weight SRAMs and the vectors in four 256x128 SRAMs.
A skip selector drops all-zero activation groups and issues two groups a cycle
into 16 carry-save lanes, and one shared scaler applies the row and vector
scales. The block is placed flat as `gemv_engine`, with its 12 macros.

Two revisions ship. The base (`gemv_engine`) is the block above. The ECO
revision (`gemv_engine_eco`) adds `CTRL.PAUSE` and `STATUS.HALTED` for the
next stepping's debug firmware. It is made by a script on the routed base
database and keeps its pins, outline, macros and clock tree (specification,
section Pause ECO; interface, section Pause).

<img src="runs/gemv_engine_routed.png" alt="routed gemv_engine, run final-5" width="240">

Release 1.1 is commit b91e437, and both levels are signed off there. `make
signoff` in a clean clone of it (`release-2`) built both levels to GDS, and
`signoff run --release` gives SIGNOFF PASS for the base, `gemv_engine` (28
checks), and for the ECO revision, `gemv_engine_eco` (29 checks). The
project's own checks pass on both. Release 1.0 (commit 2e7b361, run
`release-1`) signed off the base alone.

Main now carries the flow of release 1.2, a recovery pass on the same RTL,
outline, pins and limits: scan chains restitched by clock leaf after the
trees, the free clock tree hung on the gated trunk, hold margins by endpoint
kind, the selector loop's ECO square set beside the loop, a sturdier ECO
stage, and hand-off notes that give the derate and uncertainty that the
timing views leave out. Its figures below come from the working build of that
flow (runs `place-18` to `signoff-7`, and `pause-13` for the ECO). Release 1.2
itself, `make signoff` and `make handoff` in a clean clone from synthesis, has
not been run yet.

## Targets and results

The specification's targets, from the working build of the release 1.2 flow,
with release 1.1's figures (`release-2`) beside them:

| target | specification | base, release 1.2 flow | ECO, release 1.2 flow | release 1.1, base and ECO | run |
|---|---|---|---|---|---|
| core clock, setup at SS | 1.1 GHz (0.909 ns) | WNS +18.0 ps | WNS +19.3 ps | +5.8 ps, +6.2 ps | `signoff-6`, `signoff-9` |
| hold at SS and FF | no violation | +6.6 ps SS, +2.0 ps FF | +7.5 ps SS, +2.9 ps FF | +2.8 ps FF, +2.7 ps FF | `signoff-6`, `signoff-9` |
| selector loop at SS, extracted | base at least 60 ps, ECO meets setup | 109.0 ps | 62.4 ps (limit: meets setup) | 89.1 ps, 80.1 ps | `signoff-8`, `pause-13`, `make selector-loop` |
| dense tile, one vector | at most 300 cycles | 288 cycles | 288 cycles, PAUSE clear | the same | bench `+test=workload` |
| tile with half its groups zero | at most 184 cycles | 172 cycles | 172 cycles, PAUSE clear | the same | bench `+test=workload` |
| selection to accumulator update | at most 8 cycles | 6 cycles | 6 cycles | the same | `make latency` |
| cells | about 48,000 | 37,098 synthesized, 44,799 placed | 37,071 synthesized, 44,919 placed | 49,146 and 49,212 placed | `signoff-6`, `signoff-9` |
| ECO cells added or moved | at most 300 | | 124 added, 0 moved (4 removed, 96 resized, 697 nets rerouted) | 71 added, 0 moved | `signoff-9`, `frozen` |
| utilization | 56% at the floorplan | 57.9% routed | 58.0% routed | 58.6% | `signoff-6` |
| outline | about 2:3, portrait | die 172.26 × 257.31 µm | the same (frozen) | the same | |
| SLVT share | at most 25% of cells | 0.7% | 0.9% | 0.2%, 0.8% | `final-5`, `pause-13` |
| tree insertion, clk against axi_clk | within 30 ps at SS | 307.5 and 319.3 ps, 11.8 ps apart | 308.3 and 319.5 ps, 11.2 ps apart | 321.7 and 336.4 ps | `make clock-trees` |
| port skew | 5% of the period (45.5 ps) | 35.1 ps | 34.7 ps | 19.7 ps, 19.8 ps | `signoff-6`, `signoff-9` |
| clock-pin slew | at most 60 ps at TT | 38.5 ps | 38.5 ps | 31.5 ps | `signoff-6`, `signoff-9` |
| static IR drop | at most 3% per rail | 2.29% | 2.29% | 2.61%, 2.62% | `signoff-6`, `signoff-9` |
| power on the workload (estimate) | | 111.84 mW, 93.61 mW of it the macros' | 111.86 mW, 93.61 mW of it the macros' | 112.09 mW, 112.12 mW | `signoff-6`, `signoff-9` |
| routing markers, DRC, LVS | none | none | none | none | `signoff-6`, `signoff-9` |

The recovery pass set targets of its own:

| figure | release 1.1 (`release-2`) | target | release 1.2 flow | run |
|---|---|---|---|---|
| hold buffers, all stages | 5,665 | at most 2,000 | 1,272 | `cts-22`, `grt-7` |
| setup WNS at SS, extracted, base | +5.8 ps | at least +15 ps | +18.0 ps | `signoff-6` |
| hold WNS at FF, extracted, base | +2.8 ps | at least +5 ps | +2.0 ps, missed on one scan link | `signoff-6` |
| standard-cell power on the workload | 18.48 mW | lower | 18.23 mW | `signoff-6` |
| ECO detailed routing | three attempts | one attempt, no marker | one attempt, no marker | `pause-13` |
| ECO setup WNS at SS before its repair | -91.8 ps | -10 ps or better | -22.85 ps, missed (open item) | `pause-13` |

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
| `eco/` | the pause ECO: RTL and bench patches and its make stages |
| `signoff/` | sign-off configuration and limits of both levels |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table, run records and the layout picture |

## Tools

The project needs the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Only SIGNOFF PASS
from `signoff` counts as signed off.

## Building and testing

The test command, which CI runs, is:

    make -j3 ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels (coverage at 90% of lines and branches; the ECO level on the patched
copy of the sources), the flow through global placement with its gates (no
unconstrained endpoint, no constraint that matches nothing, legal macros,
every supply pin connected), `signoff run --early` on the legalized placement
and on the ECO's synthesized netlist, the floorplan and scan check together
with its demonstration on bad inputs, and the latency and four-state checks on
the RTL.

`make signoff` builds both levels to GDS from the committed files, runs
`signoff run --release` on `signoff/gemv_engine.toml` and
`signoff/gemv_engine_eco.toml`, and then the project's own checks on each
level and the port trace. `make handoff` writes the hand-off views of both
levels under `build/handoff/LEVEL/`: GDS, a LEF abstract, Liberty at SS, TT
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

The pause ECO lives in `eco/`: `eco/rtl.patch` and `eco/bench.patch`, which
`make eco-src` applies to a copy in `build/gemv_engine_eco/src`, and
`eco/eco.mk` with its stages (`eco-synth`, `eco-patch`, `eco-place`,
`eco-route`, `eco-repair`, `eco-final`, `eco-own-checks`). The base's sources, constraints
and flow scripts are not touched, so `make` still rebuilds the base exactly.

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

The outline is fixed with it: core 170.10 × 255.15 µm, die
172.26 × 257.31 µm (floorplan section of the specification).

## Status

Release 1.1 was closed in runs `route-4`, `eco-7` and `final-4` (run records
`runs/closure_route4.rst` and `runs/eco.rst`), signed off in `signoff-4`, and
rebuilt from clean clones in `signoff-5`, `release-1` and `release-2`.

The release 1.2 flow was run once in the working build (run record
`runs/base_recovery.rst`). The scan chains are stitched again by clock leaf
once the trees are built, so 623 of the 8,020 links change leaf, against 5,783
when stitched by location. The free registers' tree hangs on the gated trunk
182 ps after the port at SS, in place of about 155 ps of its own delay
buffers. Hold is repaired with a margin for each kind of endpoint, taken from
the measured loss between each stage's estimate and extracted wires (run
record `runs/hold_steps.rst`), and may use the HB delay cells. Hold buffers
fell from 5,665 to 1,272 (`cts-22`, `grt-7`), setup at SS rose to +18.0 ps,
and the standard-cell power on the workload fell from 18.48 to 18.23 mW. The
base's sign-off passed with `--release` (`signoff-8`, 29 checks, after
`signoff-7` renewed the record), and so did the project's own checks and the
port trace.

The selector loop's ECO square is set after global placement, at the nearest
spot beside the loop's registers that covers none of the cells on its worst
paths, 10 µm from them (`place-18`, specification, section Floorplan). The ECO
aimed 121 of its 124 cells at the two squares. Its detailed routing ended in one
attempt with no marker (`pause-13`). The stops of release 1.1 came from base
wires that the router had cut exactly on a worker boundary inside a pin, and
the stage now takes such wires off before routing (run record
`runs/eco_start.rst`). The retry on DRT-1231 stays as a fallback. ECO
sign-off passed on every check but the record (`signoff-9`), which was then
renewed (`signoff-10`), and then with `--release` (`signoff-11`, 30 checks),
and the ECO's own checks pass (selector loop 62.4 ps,
from `pause_seen`). `make handoff` built and checked both levels' views
(`handoff-5`; `r_valid` clock-to-output at SS, TT and FF: 433.7, 317.2 and
250.6 ps for the base, 435.1, 318.4 and 251.8 ps for the ECO revision).

Open items, listed in `tb/pending`:
- Hold at FF is +2.0 ps in the base, against the recovery target of +5 ps.
  One scan link misses it, from the flop that starts the worst setup path,
  where the threshold swaps find no cell to slow. The next endpoint has
  +6.7 ps. This is the first attempt.
- The ECO's setup before its swaps is -22.85 ps at SS, against -10 ps. The
  stall term's two gates behind `entry_valid[1]` add about 60 ps ahead of
  base paths into clock-gate enables, which the base's 60 ps provision on the
  selector loop does not cover. Three attempts (`ecoa-2`, `ecoa-3`,
  `pause-13`) missed it. The swaps then need 98 cells, against 320 in
  release 1.1.

Other weaknesses: port skew rose from 19.7 to 35.1 ps (limit 45.5 ps),
because the free registers now follow the gated trunk's arrival. The hand-off
views are written without derates, and the figures the chip must add stand in
the integration notes, written again from this layout (`handoff-5`). The
pin, supply, clock and scan tables of the integration notes are still
release 1.1's (`final-4`). The SRAMs' figures in the views are typical at every
corner. Release 1.2 itself, a clean `make signoff` and `make handoff` from
synthesis, has not been run.
