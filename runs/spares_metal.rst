Spare cells, the revision ID and the metal fix
==============================================

Release 1.3 gives the base what a metal-only change of its silicon needs:
spare cells, and a revision ID that a metal change can flip. The metal fix
(``gemv_engine_metal``) then uses them for ``STATUS.RESULT_HELD``, and the
stepping (``gemv_engine_eco``) is built on the metal fix. The runs below were
made in the working build.

The base with spares
--------------------

``flow/spare_cells.tcl`` runs after global placement (specification, section
Spare cells). In ``place-19`` it set 41 clusters, 38 of them on the 30 µm grid,
one added for a gap and two in the register file's region, 660 cells in all.
That run was stopped at the tree stage: the selector's ECO square, set by
``flow/eco_room.tcl`` at the nearest spot that covers no loop cell, stood
wholly over bank W6 and its halo, where it holds no site. The script never
looked at macros, and in ``release-3`` the nearest spot happened to be clear.
It now keeps the square off macros and their halos, and in ``spare-1`` the
square stands 11.8 µm north of the loop.

``spare-1`` is ``make final`` from synthesis with the spares and the revision
ID. The revision ID adds 24 cells. The spares took the same places as in
``place-19``, and the check on the final database reads:

::

   spares: 41 clusters, 660 cells, 1.45% of 45631 placed cells (fill, taps and decaps not counted), 84.0 um2
   spares: 41 of 41 clusters whole (full mix, within 10.0 um, placed)
   spares: register file region (94.07 230.75) to (119.28 254.81) um, clusters centered in it: 2
   spares: 1552038 sites in 1264 rows; the farthest site is 21.89 um from spare.c00, at (45.66, 24.16) um in row ROW_85_2
   revision: reads 0x00 from the ties

Sign-off of the base in the working build (``signoff-16``) gave SIGNOFF PASS
with 29 checks, and the own checks passed.

.. list-table::
   :header-rows: 1

   * - figure
     - ``release-3``
     - ``spare-1``
   * - setup WNS at SS
     - +17.1 ps
     - +21.7 ps
   * - hold WNS at SS and FF
     - +18.3 ps, +6.2 ps
     - +21.0 ps, +6.2 ps
   * - hold buffers (trees, global route)
     - 1,228 + 55
     - 1,494 + 54
   * - selector loop at SS
     - 108.3 ps
     - 97.1 ps
   * - placed cells
     - 44,810
     - 45,619
   * - cell area
     - 6,971.2 µm²
     - 7,098.6 µm²
   * - utilization at the floorplan, placed, routed
     - 54.4%, 57.9% routed
     - 54.4%, 57.3%, 58.2%
   * - swaps after routing
     - 284 from -6.25 ps
     - 733 from -16.04 ps
   * - SLVT share
     - 0.7%
     - 1.6%
   * - mean tree insertion at SS, clk and axi_clk
     - 307.5 ps, 319.2 ps
     - 334.5 ps, 354.3 ps
   * - port skew
     - 34.9 ps
     - 30.8 ps
   * - clock-pin slew at TT
     - 38.5 ps
     - 51.8 ps
   * - static IR drop
     - 2.30%
     - 2.81%
   * - power on the workload (standard cells)
     - 111.84 mW (18.23 mW)
     - 112.21 mW (18.60 mW)

The floorplan's utilization is the placer's effective figure, and the spares
come after it. Every target of the specification holds, and so do release
1.2's recovery figures (setup at least +15 ps, hold at FF at least +5 ps, at
most 2,000 hold buffers, a selector loop of at least 60 ps).

Three figures moved for the worse. The worst clock-pin slew is now a spare
flop's, ``spare.c02.flop_clk_0``, which stands in the hard-blocked gap beside bank
W0, in the window level with its clock pin, away from the leaves that serve
the logic. The worst IR
drop moved to the tops of the two gaps: VDD at (36.9, 96.9) µm and VSS at
(135.3, 88.0) µm, near clusters c04 and c07 and the SRAM clock buffers. Both stay under their limits (60 ps and 3%), and neither was traced
further. The swaps after routing start lower and take 733 cells, against 284;
the netlist differs from ``release-3`` by the spares, the revision ID and 266
more hold buffers at the trees, and the router's result moves with every cell
(release 1.2's weaknesses). The standard-cell power rose by 0.37 mW. The run
has 86 more clocked flops and 410 more SLVT cells, and we did not break the
rise down further.

The mutation run drew one new survivor in the base, mutant 12: the revision
ID's ``read_info`` inverted at bit 6's read gate. The gate reads its tie-low,
so its output is 0 either way. ``make mutant-proofs`` proves it with the
revision ID's miter (*Barwon-GEMV verification*, section Survivors).

The metal fix, first build
--------------------------

``make metal-final`` on ``spare-1``'s final database is ``metal-1``. The patch
(``scripts/metal_patch.py``) found three new registers and two changed ones:

::

   new registers: axi_regfile.clear_held job_control.held_set job_control.result_held
   revision: axi_regfile.revision_id.revision_bit[0].read_gate/A to axi_regfile.revision_id.revision_bit[0].high
   registers whose next state changes: job_control.clear_seen s_axi_rdata[12]
   changed register s_axi_rdata[12] keeps its cone, with about 5 gates more
   copied gates: 9, mapped onto 19 spare gates
   seed 1: 8035 registers and 117 outputs checked, 0 and 0 mismatching
   seed 2: 8035 registers and 117 outputs checked, 0 and 0 mismatching
   spares used: 2 AOI21x1_ASAP7_75t_L, 4 INVx1_ASAP7_75t_L, 9 NAND2x1_ASAP7_75t_L, 4 NOR2x1_ASAP7_75t_L, 3 SDFHx1_ASAP7_75t_L

A first version of the patch matched each tapped net to the copy deepest
behind the base's buffers, to borrow their hold delay. On the global route of
``spare-1`` that put ``r_ready`` behind its hold buffers and left the set
event's flop at -104.7 ps of setup at SS; from the port it had +115.7 ps, so
the patch now takes the copy nearest the source and lets the fix's stage mend
hold with spare delay cells.

``flow/metal_fix.tcl`` made 61 connections on 25 cells and touched 47 nets
(the new ones, the tapped ones and the clusters' tie nets). Timed on
global-route parasitics with a 20 ps margin at FF, only the clear flop took a
spare delay cell. The detailed router took 99 more nets whose wires it had
cut on a pin, ran over the whole block for 54 minutes and ended with no
marker. The cell count stayed at the base's.

Setup at SS was +21.4 ps, but hold at FF was -4.1 ps on the fix's own path,
``r_ready`` through a base NOR2 and the spare NAND2 and inverter into the set
event's flop ``spare.c25.flop_clk_1``. The global-route estimate had given that
endpoint +27.9 ps. The input's delay is counted from the clock of a port
register on the gated tree, and the flop is clocked from the free tree, so
we take the estimate's clock wires for the likely cause. The 32 ps were not
split further. The fix's
stage now times the new paths on the base's extracted SPEF, which gives both
trees as sign-off sees them. The new nets are missing from it and count as
wires of no length, which makes the data early and the estimate safe for
hold, so the margin is 12 ps (metal-2).

The layers that differ from the base's, from ``scripts/metal_layers.py`` on
the two DEFs (shapes of the signal nets):

::

   layer start_only fix_only nets
   V1 396 417 265
   M2 1060 1119 358
   V2 1307 1399 347
   M3 1208 1393 360
   V3 410 615 253
   M4 452 593 264
   V4 170 215 125
   M5 187 231 137
   V5 62 87 35
   M6 59 70 35
   V6 21 16 12
   M7 15 12 12

So the first attempt at holding M6, M7 and their vias missed: 35 nets changed
on M6 and 12 on M7. The 47 nets of the fix and the 99 cut nets were routed
again, and the router moved about 360 nets in all, most of them neighbours on
M2 and M3.

The metal fix, second build
---------------------------

``metal-2`` is the same patch with the fix's stage timed on the base's
SPEF. Five spare delay cells went in front of four endpoints in two rounds:

::

   metal: hold round 1, spare.c25.flop_clk_1/D behind spare.c25.delay_0
   metal: hold round 1, spare.c39.flop_axi_1/D behind spare.c39.delay_0
   metal: hold round 1, s_axi_rdata\[12\]$_SDFF_PP0_/D behind spare.c34.delay_0
   metal: hold round 1, spare.c30.flop_clk_1/D behind spare.c30.delay_0
   metal: hold round 2, spare.c39.flop_axi_1/D behind spare.c29.delay_0

The detailed router again ended with no marker after about 55 minutes. On the
fix's extracted SPEF its five endpoints read:

=============================================  ============  ===========  ===========
endpoint                                       setup at SS   hold at FF   hold at SS
=============================================  ============  ===========  ===========
``spare.c25.flop_clk_1`` (set event)           +132.4 ps     +31.8 ps     +73.8 ps
``spare.c30.flop_clk_1`` (flag)                +445.8 ps     +79.8 ps     +171.8 ps
``spare.c39.flop_axi_1`` (clear)               +284.7 ps     +86.2 ps     +182.3 ps
``s_axi_rdata[12]``                            +141.7 ps     +99.4 ps     +189.0 ps
``clear_seen``                                 +577.1 ps     +23.2 ps     +74.5 ps
=============================================  ============  ===========  ===========

The SPEF estimate had given the set event +22.0 ps at FF, so it erred on the
safe side, as intended. The block reads setup +21.4 ps at SS and hold
+21.6 ps at SS and +5.1 ps at FF, the last on a base path
(``scaler.product_s2[0]`` to ``result_buffer.data_second[9]``, +6.2 ps in the
base), which the reroute moved by 1.1 ps. M6 and M7 changed on 34 and 11 nets,
about as in ``metal-1``.

Sign-off of ``metal-2`` in the working build (``signoff-17``) ended in
SIGNOFF FAIL with 28 checks passed, among them ``frozen`` (the same cells in
the same places, fill included, with the clock tree, pins, their order and
the outline), ``equiv`` against the patched RTL's synthesis, ``rtl``, ``lvs``,
``drc``, ``slack``, ``gatesim`` and ``mutants``. ``record`` failed because
``runs/signoff.csv`` has no row for the new level yet, which ``--record``
writes once the level passes, and ``electrical`` failed:

::

   fail port_buffers: 2 ports meet logic with no buffer or pad between: s_axi_wdata[12], s_axi_wstrb[1]

The patch had matched the clear's inputs to the ports' own nets, which the
depth rule takes as the nearest copy. A port's net must hold its buffer alone,
so the patch now matches only driven nets. On ``spare-1``'s netlist it then
takes ``net12142`` and ``net14179``, the outputs of the two port buffers, and
changes nothing else. The metal fix has not been built again with that patch.

The project's own checks on ``metal-2`` passed but two. The spare check counts
what the fix used, and the revision check reads the new value:

::

   spares: used/free by master: AO21x1_ASAP7_75t_L 0/41, AOI21x1_ASAP7_75t_L 2/39, BUFx8_ASAP7_75t_L 0/41, HB4xp67_ASAP7_75t_L 5/36, INVx1_ASAP7_75t_L 4/78, NAND2x1_ASAP7_75t_L 9/73, NOR2x1_ASAP7_75t_L 4/78, OAI21x1_ASAP7_75t_L 0/41, SDFHx1_ASAP7_75t_L 3/83, TIEHIx1_ASAP7_75t_L 0/41, TIELOx1_ASAP7_75t_L 0/41, XNOR2x2_ASAP7_75t_L 0/41
   revision: reads 0x01 from the ties
   CLOCKS PASS at SS the mean register insertion of clk (345.9 ps) and axi_clk (362.9 ps) differ by 17.0 ps, limit 30 ps
   SELECTOR PASS at SS the selector loop has 97.3 ps of setup slack, limit 60 ps

The latency and four-state checks on the metal RTL did not compile: Icarus
refuses the genvar in the read gate's port expression (``.A(b == 0 ? high :
low)``), which Verilator and Yosys take. The patches now choose the tie with a
``localparam``, and both checks pass on the metal and the stepping copies,
with the same synthesized connection (``revision_bit[0].read_gate/A`` on
``revision_bit[0].high``). ``metal-2`` was built from the earlier text, whose
logic is the same.

The stepping has not been built from the metal fix yet. Its netlist patch ran
once on a development netlist of the metal fix (149 cells added, 9 dead ones
removed, 16 readers moved, checked on two states), and its first build on
``metal-1``'s database stopped at once: ``eco_pause.tcl`` moved a revision
read gate's input without lifting ``dont_touch`` (ODB-0370), which it now
does.

``metal-3`` ran only the fix's placement stage with the corrected patch. The
clear now reads the two port buffers' outputs, takes one delay cell instead of
two, and four delay cells go in all. On the base's SPEF its endpoints read at
least +152.6 ps of setup at SS and +15.0 ps of hold at FF. It was not routed.

The metal fix on the registered resets
--------------------------------------

``metal-4`` is ``make metal-final`` in the clean clone at 6f3a430, on
``basefix-1``'s final database, and the second attempt at holding M6 and M7:
a net that the router would split on a pin now keeps its wire if it has metal
on M6 or M7 (1990474). A test on the base's global-route database had shown
that the global router's ECO round is not the cause, since 40 nets with M6 or
M7 guides, made dirty by a removed pin, came back on M1 to M5 alone.

::

   copied gates: 9, mapped onto 18 spare gates
   spares used: 2 AOI21x1_ASAP7_75t_L, 5 INVx1_ASAP7_75t_L, 7 NAND2x1_ASAP7_75t_L, 3 NOR2x1_ASAP7_75t_L, 1 OAI21x1_ASAP7_75t_L, 3 SDFHx1_ASAP7_75t_L
   metal: 5 spare delay cells in front of endpoints for hold
   eco_detail: 36 nets released for a wire cut on one of their pins
   eco_detail: 33 cut nets kept for their wires on M6 M7
   eco_detail: 0 router markers, 0 nets of two or more pins without a wire

The router took 35 minutes, with no stop on a kept net's pin. On the fix's
extracted SPEF its five endpoints have at least +102.4 ps of setup and
+44.3 ps of hold, each at its worst corner, and the block reads setup
+17.3 ps at SS and hold +19.0 ps at SS and +3.6 ps at FF.

=========  ===================  ===================
layer      ``metal-2``, nets    ``metal-4``, nets
=========  ===================  ===================
M5         137 (``metal-1``)    48
V5         35 (``metal-1``)     9
M6         34                   9
V6         12 (``metal-1``)     0
M7         11                   0
=========  ===================  ===================

M7 and V6 are now as in the base, but M6 still differs on 9 nets, so the
second attempt missed as well. ``make metal-layers`` sorts them: 7 are nets
of the fix (``_00692_``, ``_01775_``, ``_10185_``, ``metal_01``, ``metal_03``,
``metal_07`` and ``metal_o_0``), and 2 are neighbours that the router moved
(``_00967_`` and the clock net ``clknet_0__33948_``). The third attempt would
keep the fix's own nets below M6 in detailed routing; it was not run, because
the stepping is built on this database.

Sign-off of ``metal-4`` (``signoff-21``, ``--record``) ended in SIGNOFF FAIL
with 27 checks passed, ``frozen`` among them. ``equiv`` and ``rtl`` failed on
one register:

::

   fail registers: 1 of 8203 registers' next states differ from the RTL: s_axi_rdata[12]

The patch reads STATUS bit 12 through the register's own next state and one
more term, and it had built that term from two of the base's address-decode
nets, ``_09503_`` and ``_13558_``. Both matched the wanted functions on the
search's 4,096 patterns and on the second draw. Rerun on 24 draws, the same
mapping mismatched on 7 of them, and on 3 of 4 draws of 32,768 patterns, since
the search takes the cheapest of many near matches.

``metal-5`` (ebca57b) copied every cone down to registers, ports, ties and
SRAM outputs, which is exact. It took 89 spare gates, 77 of them for the read
of bit 12, and routed with no marker, but the clear's address decode now ran
through weak spares in five clusters (``spare.c21``, ``c30``, ``c26``, ``c22``
and ``c29``, slews up to 317 ps), and setup at SS fell to -142.5 ps
(``s_axi_awaddr[4]`` to ``axi_regfile.clear_held``, TNS -246.6 ps). It was
not signed off.

``metal-6`` (d851006) allows any driven base net again, but one that is not a
source must also match on eight draws that the search never sees, and the
gate-and-net pairs of new registers take sources only. The patch is back to
18 spare gates and 3 spare flops, and the read of bit 12 takes ``_34016_``
where ``metal-4`` took ``_09503_``. The result matched the patched netlist on
24 draws before it was built.

``metal-6`` routed in 40 minutes with no marker, again with no stop on a kept
net's pin (36 cut nets released, 33 kept). The block reads setup +17.3 ps at
SS and hold +19.0 ps at SS and +3.6 ps at FF, and the fix's five endpoints
have at least +102.3 ps of setup and +44.3 ps of hold on extracted wires, each
at its worst corner. Its sign-off with ``--record`` (``signoff-22``) gave
SIGNOFF PASS with 29 checks, ``equiv``, ``rtl`` and ``frozen`` (base layers,
clock tree, pins, pin order, outline) among them. The metal level's own
checks, the port trace of its copy and its mutant proofs passed, and
``REVISION`` reads 0x01 from the ties.

M6 still differs on 8 nets, 6 of them the fix's own (``_01775_``,
``_10185_``, ``metal_01``, ``metal_03``, ``metal_07``, ``metal_o_0``) and two
neighbours (``_00967_`` and the clock net ``clknet_0__33948_``), and V6 and M7
are as in the base, as in ``metal-4``. This is the second attempt's result on
the final patch.
