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

<img src="runs/gemv_engine_routed.png" alt="routed gemv_engine" width="240">

Release 1.1 is commit b91e437, and both levels are signed off there. `make
signoff` in a clean clone of it (`release-2`) built both levels to GDS, and
`signoff run --release` gives SIGNOFF PASS for the base, `gemv_engine` (28
checks), and for the ECO revision, `gemv_engine_eco` (29 checks). The
project's own checks pass on both. `make handoff` in the same clone wrote the
hand-off views of both levels and cross-checked them (clock-to-output of
`r_valid` at SS, TT and FF: 492.0, 357.7 and 281.7 ps for the base, 492.4,
358.0 and 282.0 ps for the ECO revision).

Release 1.0 (commit 2e7b361, run `release-1`) signed off the base alone. Its
ECO revision failed on routing, DRC and LVS where the new routes met base
wires that had been held in place. Release 1.1 routes the ECO with the global
router's ECO round and the detailed router over the whole block, and leaves
the base's files and figures as they were.

## Targets and results

Figures are from `release-2`: `make signoff` in a clean clone of release 1.1.
The clone's base stages were built from synthesis on (`signoff-5`), and
their inputs are unchanged since. Its ECO stages were built at the release
commit.

| target | specification | base `gemv_engine` | ECO `gemv_engine_eco` | run |
|---|---|---|---|---|
| core clock, setup at SS | 1.1 GHz (0.909 ns) | WNS +5.8 ps | WNS +6.2 ps | `release-2`, sign-off |
| hold at SS and FF | no violation | +5.2 ps SS, +2.8 ps FF | +6.2 ps SS, +2.7 ps FF | `release-2`, sign-off |
| selector loop at SS, extracted | base at least 60 ps, ECO meets setup | 89.1 ps | 80.1 ps (limit: meets setup) | `release-2`, `make selector-loop` |
| dense tile, one vector | at most 300 cycles | 288 cycles | 288 cycles, PAUSE clear | bench `+test=workload` |
| tile with half its groups zero | at most 184 cycles | 172 cycles | 172 cycles, PAUSE clear | bench `+test=workload` |
| selection to accumulator update | at most 8 cycles | 6 cycles | 6 cycles | `make latency` |
| cells | about 48,000 | 37,098 synthesized, 49,146 placed | 37,071 synthesized, 49,212 placed | `release-2` |
| ECO cells added or moved | at most 300 | | 71 added, 0 moved (5 removed, 310 resized, 571 nets rerouted) | `release-2`, `frozen` |
| utilization | 56% at the floorplan | 58.6% routed | 58.6% routed | `release-2` |
| outline | about 2:3, portrait | die 172.26 × 257.31 µm | the same (frozen) | `release-2` |
| SLVT share | at most 25% of cells | 0.2% | 0.8% | `release-2`, `make vt-share` |
| tree insertion, clk against axi_clk | within 30 ps at SS | 321.7 and 336.4 ps, 14.7 ps apart | 322.0 and 336.8 ps, 14.8 ps apart | `release-2`, `make clock-trees` |
| port skew | 5% of the period (45.5 ps) | 19.7 ps | 19.8 ps | `release-2`, sign-off |
| clock-pin slew | at most 60 ps at TT | 31.5 ps | 31.5 ps | `release-2`, sign-off |
| static IR drop | at most 3% per rail | 2.61% | 2.62% | `release-2`, sign-off |
| power on the workload (estimate) | | 112.09 mW, 93.61 mW of it the macros' | 112.12 mW, 93.61 mW of it the macros' | `release-2`, sign-off |
| routing markers, DRC, LVS | none | none | none | `release-2`, sign-off |

Runs are named by stage and number in `runs/runs.csv`. The macro figures rest
on the SRAMs' typical-only models, so the power and IR figures are estimates.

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
SDC without its driving cell), the netlist, SPEF, a standalone SDC for each
mode and corner with the port delays as numbers, and the pin order, checked
against each other. `make handoff-views LEVEL=NAME` does the same for one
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

The base was closed in runs `route-4`, `eco-7` and `final-4` (run records
`runs/closure_route4.rst` and `runs/eco.rst`) and signed off in `signoff-4`.
`signoff-5`, `release-1` and `release-2` rebuilt it from a clean clone with
the same figures within the recorded limits.

The pause ECO is specified in the interface (section Pause) and the
specification (section Pause ECO), reviewed (design review, rows P-1 to P-6),
and verified on the patched copy by the bench (`+test=pause` and the pause
runs of `+test=mixed`, on the RTL and on both netlists), by the port trace
with and without pauses, and by mutants (29 of 30, 19 of 20). Its netlist
change is derived from the patched synthesis by `scripts/eco_patch.py`: 71
cells, 21 base readers moved onto the gated valid bits, 5 dead cells removed,
and sign-off proves the result equal to the patched netlist. The new flops sit
on existing clock leaves and in existing scan chains, and the clock tree, pins
and outline are unchanged (`frozen` passes).

The ECO's routing was open in release 1.0. There only the changed nets were
routed, with every other net held as fixed metal, and the router takes no
corner spacing against that metal. Three ways round it failed (the router over
every net, stopped in its first pass; held routing; and held routing with
rounds chosen by a whole-die check). The fourth, now the stage that make runs,
keeps every unchanged net's global route through the global router's ECO
round and runs the detailed router over the whole block. In `release-2` the
router stopped twice on a pin without an access point (DRT-1231), on nets
that the ECO had not touched. The stage then takes the wire off each such
net and routes again, in up to three attempts, and the third ended with no
marker; sign-off found none either (`runs/eco_pause.rst`). A rebuild on
another base database may need more attempts than three.

Other weaknesses, none of them a miss of the base: hold repair still takes
about 5,500 buffers, most on scan paths whose neighbours sit on different
clock leaves. The free and gated clock trees part just after the port buffer,
which costs about 15 ps of derate on paths between them. The floorplan's ECO
square beside the selector lay about 125 µm from where global placement put
the selector's loop, so the ECO's cells went beside the loop instead. The
hand-off Liberty views carry no derate or uncertainty, and the SRAMs'
figures in them are typical at every corner.
