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

The design is **not signed off**. It has been taken to GDS and through the
whole sign-off (run `signoff-2` on `route-3`); the misses stand in
`signoff/pending`, each with its figure (see *Status* below).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS | 1.1 GHz (0.909 ns) | WNS -19.2 ps on one endpoint (r_ready to a clock gate enable), extracted | `signoff-2` on `route-3`, b8a6113 |
| hold at SS and FF | no violation | -6.05 ps at FF on 48 endpoints, extracted | `signoff-2` on `route-3`, b8a6113 |
| selector loop slack for the ECO | at least 60 ps | 37.5 ps on extracted wires (69.3 ps after placement in `place-5`) | `make selector-loop` on `final-3` |
| dense tile, one vector | at most 300 cycles | 288 cycles, RTL and final netlist | bench `+test=workload`, `signoff-1` and `signoff-2` |
| tile with half its groups zero | at most 184 cycles | 172 cycles, RTL and final netlist | bench `+test=workload`, `signoff-1` and `signoff-2` |
| selection to accumulator update | at most 8 cycles | 6 cycles | `make latency` on c63f7ca |
| cells | about 48,000 | 36,959 synthesized, 49,843 placed without taps or fill (16 lanes) | `signoff-2`, b8a6113 |
| utilization | 56% at the floorplan | 55.9% at the floorplan, 58.8% routed | `place-11`, `signoff-2` |
| outline | about 2:3, portrait | core 170.10 × 255.15 µm, die 172.26 × 257.31 µm | `signoff-2`, b8a6113 |
| SLVT share | at most 25% of cells | 0.01% (6 cells) | `make vt-share` on `final-3` |
| tree insertion, clk against axi_clk | within 30 ps at SS | 315.9 and 337.3 ps mean, 21.4 ps apart, on extracted wires | `make clock-trees` on `final-3` |
| clock-pin slew | at most 60 ps at TT | 38.0 ps | `signoff-2` |
| static IR drop | at most 3% per rail | 2.72% (19.1 mV) | `signoff-2` |
| power on the workload | | 111.54 mW, 93.60 mW of it the macros' | `signoff-2` |
| router markers, DRC | none | 2 router markers, 37 M6.W.2 | `signoff-2` |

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
| `flow/` | synthesis, floorplan, power grid, placement and scan scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface, design review |
| `runs/` | the run table, run records and the layout picture |

## Tools

The project needs the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Only SIGNOFF PASS
from `signoff` counts as signed off.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/gemv_engine.toml --only
lock,design,bench,coverage,mutants` (coverage at 90% of lines and branches),
the flow through global placement with its gates (no unconstrained endpoint,
no constraint that matches nothing, legal macros, every supply pin connected),
`signoff run --early` on the legalized placement, the floorplan and scan
check together with its demonstration on bad inputs, and the latency and
four-state checks on the RTL.

Other targets: `make signoff` (every stage to GDS, the sign-off command, the
project's own checks and the port trace), `make final` (the routed database,
DEF and GDS), `make place` (synthesis to detailed placement, with reports and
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
synthesis kept as a constant. The layout of `route-3` is built from this RTL.

The outline is fixed with it: core 170.10 × 255.15 µm, die
172.26 × 257.31 µm (floorplan section of the specification).

## Status

The whole flow runs from a clean checkout with `make signoff`: every stage to
GDS, `signoff run signoff/gemv_engine.toml`, the project's own checks and the
port trace. Its last run on `route-3` (`signoff-2`) ends in SIGNOFF FAIL. Of
its failed checks, all but one are pending rows of the earlier state under
which nothing fails any more, and those rows are now removed. What does fail
stands in `signoff/pending`, each row with its figure: setup and hold slack,
port skew of the activation loader's write registers, ten signal pins over
Liberty's slew limit, two router markers and the short among them, and 37
M6 width markers in the SRAM grid. `runs/signoff_route2.rst` and
`runs/signoff_route3.rst` record both sign-off runs; the run table is
`runs/runs.csv`.

The project's own checks on the final netlist and database: the scan shift
through all eight chains, the four-state check on the RTL, synthesized and
final netlists, the SLVT share, the latency check and the clock-tree check
pass. The clock trees are judged on the routed database with the SPEF that
the flow extracted from it. On `final-3`, clk and axi_clk arrive at 315.9 and
337.3 ps on average at SS, 21.4 ps apart, with 151.5 and 12.7 ps of skew
across their registers. The selector loop check fails, because the loop keeps 37.5 ps of
setup slack at SS against the 60 ps that the ECO needs. That miss stands in
`signoff/pending`.
