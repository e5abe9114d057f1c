# Barwon-GEMV

Barwon-GEMV is a ternary-weight GEMV engine for an LLM decode accelerator,
one of 192 on the chip, built in ASAP7 for 1.1 GHz. It multiplies a tile of
16 rows by up to 4,096 columns of two-bit weights (0, +1, -1) with up to four
INT8 activation vectors and returns one BF16 result per row and vector. The
tile sits in eight 64x256 weight SRAMs and the vectors in four 256x128 SRAMs.
A skip selector drops all-zero activation groups and issues two groups a cycle
into 16 carry-save lanes, and one shared scaler applies the row and vector
scales. The block is placed flat as `gemv_engine`, with its 12 macros.

From release 1.3 on, three revisions ship, told apart by `INFO[15:8]`
(`REVISION`). The base (`gemv_engine`, 0x00) is the block above, with spare
cells and a revision ID whose bits a metal change can flip. Its metal fix
(`gemv_engine_metal`, 0x01) adds `STATUS.RESULT_HELD` in metal and via layers
alone, from spare cells. The stepping (`gemv_engine_eco`, 0x10) adds
`CTRL.PAUSE` and `STATUS.HALTED` for the next stepping's debug firmware, by a
script on the metal fix's routed database that keeps its pins, outline, macros
and clock tree (specification, sections Spare cells, Revisions and Pause ECO;
interface, sections Result held and Pause).

<img src="runs/gemv_engine_routed.png" alt="routed gemv_engine, run basefix-1" width="240">

All three levels of release 1.3 are built on the registered resets and
signed off with `--release`: the base (`signoff-19` and `signoff-20`), the
metal fix (`signoff-22` and `signoff-23`) and the stepping (`signoff-25` and
`signoff-26`). They were built stage by stage, and `make signoff` has not
been run as one command. The state of each level is under Status.

## Targets and results

The specification's targets for the base of release 1.3 (run `basefix-1`,
sign-off `signoff-19` and `signoff-20`), the metal fix (run `metal-6`,
sign-off `signoff-22` and `signoff-23`) and the stepping (run `pause-15`,
sign-off `signoff-25` and `signoff-26`), with the base of release 1.2
(`release-3`) beside them:

| target | specification | base, release 1.3 | metal fix, release 1.3 | stepping, release 1.3 | base, release 1.2 | run |
|---|---|---|---|---|---|---|
| core clock, setup at SS | 1.1 GHz (0.909 ns) | WNS +17.3 ps | +17.3 ps | +17.0 ps | +17.1 ps | sign-off |
| hold at SS and FF | no violation | +19.2 ps SS, +3.7 ps FF | +19.0 ps, +3.6 ps | +19.2 ps, +2.9 ps | +18.3 ps, +6.2 ps | sign-off |
| selector loop at SS, extracted | at least 60 ps | 81.8 ps | 81.8 ps | 68.2 ps | 108.3 ps | `make selector-loop` |
| dense tile, one vector | at most 300 cycles | 288 cycles | 288 cycles | 288 cycles | 288 cycles | bench `+test=workload` |
| tile with half its groups zero | at most 184 cycles | 172 cycles | 172 cycles | 172 cycles | 172 cycles | bench `+test=workload` |
| selection to accumulator update | at most 8 cycles | 6 cycles | 6 cycles | 6 cycles | 6 cycles | `make latency` |
| cells | about 48,000 (sign-off's size check: at most 72,000 synthesized) | 37,168 synthesized, 45,907 placed | 37,085 synthesized, 45,907 placed (the base's) | 37,139 synthesized, 46,021 placed | 37,098 and 44,810 | sign-off |
| metal fix: cells added, removed, moved or resized | 0 | | 0 (18 spare gates, 3 spare flops, 5 spare delay cells used) | | | `frozen` |
| stepping: cells added or moved, against the metal fix | at most 300 | | | 123 added, 0 moved (9 removed, 142 resized by the swaps) | | `frozen` |
| utilization | 56% at the floorplan | 58.3% routed | 58.3% (the base's) | 58.3% | 57.9% | sign-off |
| outline | about 2:3, portrait | die 172.26 × 257.31 µm | the same (frozen) | the same (frozen) | the same | |
| SLVT share | at most 25% of cells | 0.8% | 0.8% | 1.1% | 0.7% | `make vt-share` |
| tree insertion, clk against axi_clk | within 30 ps at SS | 322.5 and 336.0 ps, 13.5 ps apart | 322.4 and 336.0 ps, 13.6 ps apart | 322.5 and 336.2 ps, 13.7 ps apart | 11.7 ps apart | `make clock-trees` |
| port skew | 5% of the period (45.5 ps) | 39.4 ps | 39.5 ps | 40.1 ps | 34.9 ps | sign-off |
| clock-pin slew | at most 60 ps at TT | 52.5 ps | 52.5 ps | 52.5 ps | 38.5 ps | sign-off |
| static IR drop | at most 3% per rail | 2.74% | 2.74% | 2.74% | 2.30% | sign-off |
| power on the workload (estimate) | | 112.20 mW, 93.61 mW of it the macros' | 112.20 mW | 112.22 mW | 111.84 mW | sign-off |
| routing markers, DRC, LVS | none | none | none | none | none | sign-off |

Release 1.2's recovery pass set targets of its own:

| figure | target | release 1.2 (`release-3`) | base, release 1.3 | run |
|---|---|---|---|---|
| hold buffers, all stages | at most 2,000 | 1,283 | 1,468 (1,347 at the trees, 121 at global route) | `spare-2` |
| setup WNS at SS, extracted | at least +15 ps | +17.1 ps | +17.3 ps | `signoff-19` |
| hold WNS at FF, extracted | at least +5 ps | +6.2 ps | +3.7 ps, missed | `signoff-19` |
| standard-cell power on the workload | lower | 18.23 mW | 18.59 mW, with 660 spare cells | `signoff-19` |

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
surviving mutants and their demonstration on caught ones, the latency and
four-state checks on the RTL, and the simulation of an AXI reset against the
take of a start on the synthesized netlist with cell delays (`make
reset-take`), with its demonstration on the RTL from before the reset
registers (`make test-reset-take`). On a clean clone of 51c1da2 it took
13 min 49 s (`ci-19`), with a sign-off run beside it.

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
extracted wires and changes no wire), `make fix` (the base's closing ECO after
the swaps, which buffers a wire whose far pin is over the slew limit and takes
out a clock slew buffer that holds port registers late, then routes the block
again), `make place` (synthesis to detailed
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

Release 1.3 changes the RTL after the freeze twice. `INFO[15:8]` becomes the
revision ID (`rtl/revision_id.sv`, read by the register file), because three
revisions will ship and no register told them apart. The base reads 0x00, so
the locked bench passes unchanged. And each reset synchronizer's output is now
registered once on its own clock before any logic reads it, because an AXI
reset that fell just before the edge that takes a start could split the take
and hang the engine (`make test-reset-take` shows it on the earlier RTL; run
record `runs/reset_registers.rst`). The ports still drop their ready and valid
at the first edge after a reset asserts, and release timing is unchanged.

The outline is fixed with it: core 170.10 × 255.15 µm, die
172.26 × 257.31 µm (floorplan section of the specification).

## Status

The builds of release 1.3 ran in one clean clone, with an empty build folder,
an empty HOME and the locked limits beside it, stage by stage with `make`, and
the clone was brought forward to each later commit by `git pull`, so that each
stage reran only where its inputs had changed. The base was built from
synthesis at 7a2c6bd (`spare-2`) and closed at 6f3a430 by the
scripted ECO after the swaps (`basefix-1`; run record
`runs/reset_registers.rst`). Its sign-off gave SIGNOFF PASS with `--record`
(`signoff-19`, 28 checks) and then with `--release` (`signoff-20`, 29 checks,
lock and record included), and the project's own checks, the port trace and
the mutant proofs passed. The integration notes' clock and supply figures are still
release 1.2's (`release-3`). `make signoff` was not run as one command.

The base keeps its 660 spare cells in 41 clusters (1.44% of the placed cells,
no row site farther than 21.9 µm from a cluster) and its revision ID. Its
first sign-off (`signoff-18`) failed on one pin's slew (329.3 ps against
320 ps, at the end of a long wire) and on one port register that the trees'
clock slew pass had put 61.9 ps after the port registers' mean. The closing
ECO put a buffer halfway along that wire and took that slew buffer out, and
the detailed router ended with no marker in 35 minutes.

The metal fix (`metal-6`, d851006) is built on that base and signed off with
`--record` (`signoff-22`, SIGNOFF PASS, 29 checks, among them `frozen`,
`equiv` and `rtl`), and then with `--release` (`signoff-23`, 30 checks, lock
and record included). Its own checks, the port trace of its copy and its
mutant proofs passed. It uses 18 spare gates, 3 spare flops and 5
spare delay cells and adds, removes, moves or resizes no cell, and the fix's
own paths have at least +102.3 ps of setup and +44.3 ps of hold on extracted
wires. Two earlier builds on this base failed: `metal-4` in `equiv` and `rtl`
at `s_axi_rdata[12]`, whose patch had read an address decode through base nets
that matched on two random draws but not on every input, and `metal-5`, whose
exact copy down to registers and ports missed setup by 142.5 ps. The patch
now takes a base logic net only if it also matches on eight more draws (run
record `runs/spares_metal.rst`).

The stepping (`pause-15`, 7cbf0f3) is built on that metal fix and signed off
with `--record` (`signoff-25`, SIGNOFF PASS, 29 checks, among them `frozen`,
`equiv` and `rtl`), and then with `--release` (`signoff-26`). Its own checks
(`REVISION` 0x10) and the port trace of its copy passed. Its netlist patch
adds 123 cells, moves 19 readers of the valid bits and removes 9 dead cells,
and the detailed router ended with no marker in 37 minutes. Its first build
on `metal-6` (`pause-14`) failed `equiv` and `rtl` at
`gemv_datapath.selector.block_open` (`signoff-24`): the copied cone of that
register had taken a base net that matched on two random draws only. The
patch now takes a base net only if it also matches on eight more draws, as the
metal patch does, and checks the result on 18. The metal patch stage reads the
same script, so the metal fix was built again (`metal-7`); its final
database, DEF, netlist, SPEF and GDS came out byte-identical to `metal-6`'s,
so its sign-off stands (run record `runs/stepping_metal.rst`).

`make handoff-views` built and checked the views of all three levels, and the
integration notes' port figures were written again from them (`handoff-8`,
HANDOFF PASS on each level; the metal fix's figures lie at most 10.5 ps above
the base's, the stepping's at most 13.2 ps).

Open items, listed in `tb/pending`:
- Holding M6, M7 and their vias in the metal fix. The second attempt
  (`metal-4`), in which cut nets with metal on M6 or M7 keep their wires,
  held M7 and V6 but changed 9 nets on M6, 7 of them the fix's own. The first
  (`metal-1`) had changed 35 nets on M6 and 12 on M7. One attempt remains, one
  that keeps the fix's own nets below M6.
- The stepping's setup before its swaps: -55.65 ps at SS in `pause-15`
  against -10 ps (-16.38 ps in `release-3`), on the stall term's path into a
  clock-gate enable; +17.02 ps after the swaps. Three attempts of release 1.2
  missed it.

Other weaknesses: hold at FF in the base is +3.7 ps, 1.3 ps short of the
5 ps that release 1.2 set itself, on the input path from `a_data[107]`, where
the swaps found no cell to slow; in the stepping it is +2.9 ps (+6.1 ps in
`release-3`). Port skew is 39.4 ps in the base and 40.1 ps in the stepping,
against 45.5 ps. The
hand-off views are written without derates, and the figures that the chip
must add stand in the integration notes. The SRAMs' figures in the views are
typical at every corner. Mutants 3, 107 and 12 survive in the base's mutation
run (93.3% and 95.0% caught, limits 85% and 70%), and each was proved
equivalent to the RTL at the ports of its module by a formal miter
(`mutproof-11`, `make mutant-proofs`; *Barwon-GEMV verification*, section
Survivors). The metal fix and the stepping leave 3 and 107 (96.7% and 95.0%
caught in `signoff-22` and `signoff-25`). The netlist patches of both
revisions judge a base net by simulation on random draws, not by proof; a net
that differs on fewer patterns than the draws cover can still be taken, and
sign-off's `equiv` and `rtl` checks are what catch it.

Release 1.2 is commit 0fb0f9c for the layout and commit 6d13ea0 for the
hand-off, built from a clean clone in `release-3` (run record
`runs/base_recovery.rst`). It was a recovery pass on release 1.1: scan chains
restitched by clock leaf after the trees, the free clock tree hung on the
gated trunk, hold margins by endpoint kind, the selector loop's ECO square
beside the loop, and a sturdier ECO stage. Release 1.1 is commit b91e437 (run
`release-2`) and release 1.0 commit 2e7b361 (run `release-1`, the base alone).
