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

The design is **not signed off**. It is placed on its floorplan, and the
routed run and the full sign-off are still open (see *Status* below).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 1.1 GHz (0.909 ns) at SS | WNS +44.4 ps after placement, ideal clocks | `place-3`, 4b58264 |
| selector loop slack for the ECO | at least 60 ps | 78.6 ps after placement | `place-3`, 4b58264 |
| dense tile, one vector | at most 300 cycles | 288 cycles | bench `+test=workload`, 31e5f5e |
| tile with half its groups zero | at most 184 cycles | 172 cycles | bench `+test=workload`, 31e5f5e |
| cells | about 48,000 | 44,903 after placement (16 lanes) | `place-3`, 4b58264 |
| utilization at the floorplan | 56% | 55.9% | `place-3`, 4b58264 |
| outline | about 2:3, portrait | core 170.10 × 255.15 µm | `place-3`, 4b58264 |
| SLVT share | at most 25% of cells | 0% after placement | `place-3`, 4b58264 |
| global-route overflow | none | 0 | `place-3`, 4b58264 |
| hold at SS and FF | no violation | not yet judged (ideal clocks) | |
| static IR drop | at most 3% per rail | not yet run | |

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

Open items are listed in `signoff/pending`. Clock trees, routing, GDS and the
full sign-off run are not done yet, so no timing with propagated clocks, hold,
power, IR drop, DRC or LVS figure exists.
