# Barwon-GEMV

Barwon-GEMV is a ternary-weight GEMV engine for an LLM decode accelerator,
one of 192 on the chip, built in ASAP7 for 1.1 GHz. It multiplies a tile of
16 rows by up to 4,096 columns of two-bit weights (0, +1, -1) with up to four
INT8 activation vectors and returns one BF16 result per row and vector. The
tile sits in eight 64x256 weight SRAMs and the vectors in four 256x128 SRAMs.
A skip selector drops all-zero activation groups and issues two groups a cycle
into 16 carry-save lanes, and one shared scaler applies the row and vector
scales. The block is placed flat as `gemv_engine`, with its 12 macros.

<img src="runs/gemv_engine_placed.png" alt="placed gemv_engine" width="240">

The design is **not signed off**. It is placed on its floorplan with both
clock trees built and globally routed. Detailed routing, the GDS and the full
sign-off run are still open (see *Status* below).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS | 1.1 GHz (0.909 ns) | WNS +3.4 ps, TNS 0 (global-route parasitics) | `grt-2`, 30902bd |
| hold at SS and FF | no violation | +15.7 ps at SS, +5.0 ps at FF (global-route parasitics) | `grt-2`, 30902bd |
| selector loop slack for the ECO | at least 60 ps | 69.3 ps after placement | `place-5`, 30902bd |
| dense tile, one vector | at most 300 cycles | 288 cycles | bench `+test=workload`, 31e5f5e |
| tile with half its groups zero | at most 184 cycles | 172 cycles | bench `+test=workload`, 31e5f5e |
| selection to accumulator update | at most 8 cycles | 6 cycles | `make latency`, f5029f4 |
| cells | about 48,000 | 44,470 after placement, 50,146 with trees and hold buffers (16 lanes) | `place-5`, `grt-2` |
| utilization at the floorplan | 56% | 55.9% (58.4% after global routing) | `place-5`, `grt-2` |
| outline | about 2:3, portrait | core 170.10 × 255.15 µm, die 172.26 × 257.31 µm | `place-3`, 4b58264 |
| SLVT share | at most 25% of cells | 0.04% (21 cells) | `grt-2`, 30902bd |
| tree insertion, clk against axi_clk | within 30 ps at SS | 326.6 and 325.9 ps mean | `grt-2`, 30902bd |
| clock-pin slew | at most 60 ps at TT | not measured at TT; 188.5 ps at SS at the activation SRAM clock pins, 14 pins over 60 ps | `cts-7`, 30902bd |
| global-route overflow | none | 0 | `grt-2`, 30902bd |
| static IR drop | at most 3% per rail | not yet run | |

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

It runs `signoff run signoff/gemv_engine.toml --only lock,design,bench,mutants`,
the flow through global placement with its gates (no unconstrained endpoint,
no constraint that matches nothing, legal macros, every supply pin connected),
`signoff run --early` on the placed database, and the floorplan and scan check
together with its demonstration on bad inputs.

Other targets: `make place` (synthesis to detailed placement, with reports and
a picture under `build/gemv_engine/reports/`), `make trace` (the RTL's port
trace against the reference model's), `make test-ci-checks` (the CI gates on
bad inputs). `build/` may be a link to a cache folder; every stage reruns when
the content of its inputs changes.

## Status

Open items, each with its figure, are listed in `signoff/pending`, and the run
table is `runs/runs.csv`. The flow has stages up to GDS (`make final`) and
`make signoff` runs the sign-off command and the project's own checks, but
neither has run to the end yet: the first detailed route (on the earlier
floorplan) converged to nine router markers and was stopped without a
database, and the fixed floorplan has been taken only through global routing. No routed timing, power, IR
drop, DRC or LVS figure exists yet. RTL freeze has not been declared.
