# Barwon-GEMV

Barwon-GEMV is a ternary-weight GEMV engine for an LLM decode accelerator,
one of 192 on the chip, built in ASAP7 for 1.1 GHz. It multiplies a tile of
16 rows by up to 4,096 columns of two-bit weights (0, +1, -1) with up to four
INT8 activation vectors and returns one BF16 result per row and vector. The
tile sits in eight 64x256 weight SRAMs and the vectors in four 256x128 SRAMs.
A skip selector drops all-zero activation groups and issues two groups a cycle
into 16 carry-save lanes, and one shared scaler applies the row and vector
scales. The block is placed flat as `gemv_engine`, with its 12 macros.

<img src="runs/gemv_engine_routed.png" alt="routed gemv_engine" width="240">

The design is signed off: `signoff run signoff/gemv_engine.toml` gives
SIGNOFF PASS on `final-4` (run `signoff-4`), with nothing in
`signoff/pending`, and the project's own checks pass on the same database.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS | 1.1 GHz (0.909 ns) | WNS +7.4 ps, extracted, both modes | `signoff-4` on `final-4` |
| hold at SS and FF | no violation | +3.4 ps at SS, +3.0 ps at FF, extracted | `signoff-4` |
| selector loop slack for the ECO | at least 60 ps | 91.1 ps at SS on extracted wires | `make selector-loop` on `final-4` |
| dense tile, one vector | at most 300 cycles | 288 cycles, RTL and final netlist | bench `+test=workload`, `signoff-4` |
| tile with half its groups zero | at most 184 cycles | 172 cycles, RTL and final netlist | bench `+test=workload`, `signoff-4` |
| selection to accumulator update | at most 8 cycles | 6 cycles | `make latency` |
| cells | about 48,000 | 37,098 synthesized, 49,146 placed without taps or fill (16 lanes) | `signoff-4` |
| utilization | 56% at the floorplan | 57.1% after placement, 58.6% routed | `place-12`, `signoff-4` |
| outline | about 2:3, portrait | core 170.10 × 255.15 µm, die 172.26 × 257.31 µm | `signoff-4` |
| SLVT share | at most 25% of cells | 0.2% (75 cells) | `make vt-share` on `final-4` |
| tree insertion, clk against axi_clk | within 30 ps at SS | 321.7 and 336.4 ps mean, 14.6 ps apart, on extracted wires | `make clock-trees` on `final-4` |
| port skew | 5% of the period | 20.2 ps on `clk` (limit 45.5 ps), 4.4 ps on `axi_clk` | `signoff-4` |
| clock-pin slew | at most 60 ps at TT | 32.0 ps | `signoff-4` |
| signal slew | Liberty's 320 ps | 305.3 ps at SS | `signoff-4` |
| static IR drop | at most 3% per rail | 2.62% on VDD (18.3 mV), 2.31% on VSS | `signoff-4` |
| power on the workload | | 112.09 mW, 93.61 mW of it the macros' | `signoff-4` |
| router markers, DRC, LVS | none | none | `route-4`, `signoff-4` |

Runs are named by stage and number in `runs/runs.csv`. `final-4` is built
from the flow as committed in 25b0e42, unchanged since, with the RTL of c63f7ca.

The first global route (`grt-1`) missed setup by 122.9 ps on the paths from
the activation SRAMs' read pins, which lay at the bottom of the macros, to the
selector's zero flags. Turning the SRAMs so their read data leaves at the top
fixed it (`grt-2`); `runs/floorplan_fixes.rst` has the figures before and
after.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the engine, one module per file |
| `sim/` | plain simulation models of the two SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the cycle-level reference model and the workload generator |
| `tests/` | test inputs (`tests/cases/`) and the port-trace comparison (`tests/trace/`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, power grid, placement, scan, clock tree, routing and repair scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, limits and open items |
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

It runs `signoff run signoff/gemv_engine.toml --only
lock,design,bench,coverage,mutants` (coverage at 90% of lines and branches),
the flow through global placement with its gates (no unconstrained endpoint,
no constraint that matches nothing, legal macros, every supply pin connected),
`signoff run --early` on the legalized placement, the floorplan and scan
check together with its demonstration on bad inputs, and the latency and
four-state checks on the RTL.

Other targets: `make signoff` (every stage to GDS, the sign-off command, the
project's own checks and the port trace), `make eco` (the repair stage on the
routed database, which swaps threshold flavours on extracted wires and
changes no wire), `make final` (filler, the final database, DEF and GDS), `make place` (synthesis to detailed placement, with reports and
a picture under `build/gemv_engine/reports/`), `make trace` (the RTL's port
trace against the reference model's), `make test-ci-checks` (the CI gates on
bad inputs). `build/` may be a link to a cache folder; every stage reruns when
the content of its inputs changes.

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

`make signoff` runs every stage to GDS, `signoff run
signoff/gemv_engine.toml`, the project's own checks and the port trace. On
`route-4`, repaired by `eco-7`, it ends in SIGNOFF PASS (`signoff-4`). The
first run on that database (`signoff-3`) failed only on pending rows under
which nothing failed any more and on the figures recorded for `route-3`. The
rows were removed and the figures recorded again. `runs/closure_route4.rst`
gives each fix against the misses of `signoff-2`, and `runs/eco.rst` the
repair stage.

The database of `signoff-4` was built by `make` stage by stage from the
committed files. `make signoff` in a clean clone of dbe5bd1, from synthesis on,
also ends in SIGNOFF PASS with the own checks and the port trace passing
(`signoff-5`: setup +5.8 ps, hold +2.8 ps at FF, selector loop 89.1 ps). Its
router took a slightly different course (13,400 markers after the first pass
against 13,322), so its figures differ from `signoff-4` within the recorded
limits.

The project's own checks pass on `final-4`: the scan shift through all eight
chains, the four-state check on the RTL, synthesized and final netlists, the
SLVT share, the latency check, the selector loop (91.1 ps), the floorplan,
pin-side and scan-chain check (`make floorplan-final`, added to the own checks
after `signoff-3` and run on its database) and the clock-tree check on the
routed database with its own SPEF. clk and axi_clk arrive at
321.7 and 336.4 ps on average at SS, 14.6 ps apart, with 75.3 and 10.7 ps of
skew across their registers.

Open weaknesses, none of them a miss: the repair stage cannot place new cells,
because rerouting the nets that they change did not converge (`runs/eco.rst`),
and the pause ECO will need that. Hold repair still takes about 5,500 buffers,
most on scan paths whose neighbours sit on different clock leaves. The free
and gated clock trees part just after the port buffer, which costs about
15 ps of derate on paths between them (`runs/closure_route4.rst`).
