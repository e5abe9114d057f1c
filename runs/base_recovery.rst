Base recovery: scan by leaf, a shared clock trunk and hold margins by kind
=========================================================================

Release 1.1 (``release-2``) closed the base with about 5,500 hold buffers, 11%
of the placed cells, and thin margins (setup +5.8 ps at SS, hold +2.8 ps at
FF). Three causes stood out in its records. The scan chains were stitched by
location before the trees existed, so at FF 1,616 of the 2,412 endpoints under
5 ps before repair were scan inputs between flops on different leaves
(``cts-19``). The tree builder gave the free registers of ``clk`` their own
tree behind about 155 ps of delay buffers from the root, so free-to-gated paths
shared only the port buffer, and the worst setup path of ``signoff-4`` was such
a path (+7.4 ps, CRPR 6.1 ps). Hold was repaired to a flat 5 ps, plus a BUFx2
in front of every port endpoint under 25 ps at global route (835 buffers in
``grt-6``). The selector's ECO square also lay about 125 µm from the loop.
The runs below start from the same synthesis (RTL frozen at c63f7ca).

Scan chains by leaf
-------------------

``flow/scan_restitch.tcl`` runs in the tree stage after the trees, the slew
buffers and the balancing, before any repair. It groups the scan flops of
each clock by the leaf that drives their clock pin, cuts the leaves of each
clock into as many strips as that clock has chains (by the x of their
centroid, whole leaves only), and runs each chain down the west half of its
strip and back up the east half. Within a leaf the flops follow a nearest
neighbour walk. The chain end keeps its old rule (a flop with a synchronous
reset on an ungated clock that drives no port), and since ``cts-21`` ended
chain 0 on ``selector.reserved``, no selector register may end a chain. The
buffers that repair had put on the old links are removed with them.

::

    scan: chains by location, 8020 links between flops, 27443 um from output to scan input, 5783 of them change leaf
    scan: chains by leaf, 8020 links between flops, 21777 um from output to scan input, 623 of them change leaf

Shared trunk
------------

The tree stage now hangs the free tree's root on the gates' trunk. It takes the
net whose arrival comes closest below the root's aim (its own arrival plus the
gap between the gated and free register means), with 0.3 ps a micron for the
distance, puts a BUFx12f tap beside that net's driver, and removes the delay
chain. Buffers below the tap then bring the two means within 11 ps (a BUFx2
takes about 22 ps, and in ``cts-21`` one took a 10.9 ps gap to -11.4 ps).

::

    cts: free tree root at 213.6 ps, gated registers 2.3 ps later than free ones
    cts: free tree root hung on clknet_1_1__leaf_clk (182.3 ps at its loads, aim 195.9 ps), 6 delay buffers removed
    cts: 974 free and 6696 gated registers, gated 10.9 ps later at SS

Hold margins by kind
--------------------

The margins come from the loss between each stage's estimate and extracted
wires, measured on release 1.1's databases (run record *Hold steps from stage
estimates to extracted wires*), at the 90th percentile plus 5 ps. The 99th
percentile would have left fewer endpoints for the swaps after routing, for
about 600 more buffers. The chain heads take their worst loss (35 and 37 ps),
which replaces the port pass of global route. Hold repair may now use the
delay cells HB1xp67 to HB4xp67. In ``cts-21``, without them, the same margins
took 2,441 buffers, and in ``cts-22``, with them, 1,228.

::

    cts: before hold repair, fast: endpoints under 5 ps: sram 4 scan_input 118 port 396 data 366 (693 below zero)
    cts: 1228 hold buffers
    global_route: 44 hold buffers

ECO square
----------

A square moved in the floorplan to just east of where ``release-2`` put the
loop moved the loop 40 µm south instead (``place-13``). Clearing a square at
the loop after global placement with an incremental pass cost 11% of the
wirelength (``place-14``). A hard blockage that the legalizer clears works,
but laid over the loop it cost the loop 200 ps at 16 µm (``place-15``) and
69 ps at 8 µm (``place-16``, against 61.3 ps without it in ``place-17``).
``flow/eco_room.tcl`` therefore puts the 8 µm square at the nearest spot that
covers none of the 189 cells on the loop's 50 worst paths, 9 µm east of the
loop's registers, and the loop keeps 61.5 ps at placement (``place-18``).

Routing and sign-off
--------------------

``grt-7`` was routed to no marker in eight passes (``route-5``, 13,463 markers
after the first, 54 minutes at 8 threads, 24.5 GB peak). The swap stage, which
now aims at 17 ps of setup and 6 ps of hold, began at +0.42 ps of setup at SS
(release-2: -6.32 ps) and made 254 swaps, 246 to SLVT (``eco-8``)::

    eco: before, setup 0.42 ps at SS, hold 6.55 ps at SS and -0.50 ps at FF, 0 pins over 320 ps
    eco: after, setup 17.96 ps at SS, hold 6.63 ps at SS and 2.02 ps at FF, 0 pins over 320 ps
    eco: no cell to slow on 1 hold endpoints: {gemv_datapath.g_lane[5].row.g_slot[0].g_column[5].code[0]$_DFF_P_/SI}

That endpoint is a scan link from ``steering.slot_valid[0]``, which also
starts the worst setup path, so its launch flop can't be slowed, and a scan
link has no other cell. It stays at +2.0 ps at FF, against the +5 ps aim, and
the next endpoint has +6.7 ps. The scan inputs were repaired to 8 ps at global
route, the 90th percentile of their loss. This one stood at +12.2 ps there, so
it was not repaired, and lost 10.2 ps on extracted wires. Sign-off of
``final-5`` failed only on the record (cell area 3.9% and wire length 2.7%
under release 1.1's, ``signoff-6``), passed after ``--record`` (``signoff-7``)
and then with ``--release`` (``signoff-8``, 29 checks). The own checks and the
port trace pass.

The common clock path of the worst paths, from ``make final`` (the CRPR lines
of its path reports, read by ``scripts/crpr_summary.py``):

.. list-table::
   :header-rows: 1

   * - path
     - ``release-2``
     - ``final-5``
   * - worst setup at SS
     - +5.8 ps, common to the clk port buffer (23 ps after the port), CRPR 6.1 ps
     - +18.0 ps, common to ``clkbuf_1_1__f_clk`` (114 ps), CRPR 19.0 ps
   * - worst hold at FF
     - +2.8 ps, common to the clk port buffer (11 ps), CRPR 2.7 ps
     - +2.0 ps, common to ``clkbuf_0_clk`` (45 ps), CRPR 8.1 ps

Clock trees on the routed database (``make clock-trees``, ``make
clock-trees-ff``), register insertion of ``clk`` and ``axi_clk``:

.. list-table::
   :header-rows: 1

   * - corner
     - ``release-2``
     - ``final-5``
   * - SS, clk
     - 301.4 to 377.4 ps, mean 321.7 ps, skew 76.0 ps
     - 268.8 to 361.9 ps, mean 307.5 ps, skew 93.1 ps
   * - SS, axi_clk
     - mean 336.4 ps, skew 10.5 ps
     - mean 319.3 ps, skew 11.7 ps
   * - FF, clk
     - 181.6 to 233.5 ps, mean 193.9 ps, skew 52.0 ps
     - 163.0 to 219.8 ps, mean 185.4 ps, skew 56.8 ps
   * - FF, axi_clk
     - mean 195.9 ps, skew 4.0 ps
     - mean 186.4 ps, skew 4.6 ps

The register skew of ``clk`` grew by 17 ps at SS, and port skew at sign-off
from 19.7 to 35.1 ps (limit 45.5 ps). The free registers now follow the
gated trunk's arrival, and the delay chain that had matched their mean no
longer stands in front of them. Neither was traced further.

Hold at FF, second attempt
--------------------------

Run record *Hold steps from stage estimates to extracted wires*, section The
new base, measured the loss on this layout (``holdstep-3``). Of the scan
inputs under 25 ps at FF at global route, 19 have a launch register with under
50 ps of setup slack through it, which the swap stage will not slow. Global
route now repairs those to 20 ps, as the kind ``scan_critical``
(``flow/hold_kinds.tcl``). Nothing else changed, and the tree stage's database
is the same as before (1,228 hold buffers). In the clean build ``release-3``
global route repaired 11 of them and added 55 hold buffers in all::

    hold: 19 scan inputs under 25 ps at FF with under 50 ps of setup through the launch register
    hold: pass 1 at 20 ps, visible, fast: endpoints under 20 ps: sram 0 scan_input 0 port 0 data 0 scan_critical 11 (0 below zero)
    global_route: 55 hold buffers

Detailed routing took 66 minutes to no marker. The swap stage began at -6.25 ps
of setup at SS (+0.42 ps on ``final-5``; the routed wires differ, since the
router's result follows every cell) and made 284 swaps, 275 to SLVT::

    eco: before, setup -6.25 ps at SS, hold 8.17 ps at SS and -1.45 ps at FF, 2 pins over 320 ps
    eco: after, setup 17.09 ps at SS, hold 18.33 ps at SS and 6.16 ps at FF, 0 pins over 320 ps

No endpoint was left without a cell to slow. The worst hold path at FF is now
a functional one, ``act_address[2]`` to ``fetch.word_index[2]`` (+6.2 ps), and
the scan link of ``final-5`` is no longer among the ten worst at FF (all above
+8.0 ps).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``release-2``
     - ``final-5``
     - ``release-3``
   * - hold buffers, tree stage and global route
     - 4,830 + 835 at the ports
     - 1,228 + 44, all HB cells
     - 1,228 + 55, all HB cells
   * - FF endpoints under 5 ps before tree-stage repair (scan input, data, port, SRAM)
     - 1,616, 386, 400, 10
     - 118, 366, 396, 4
     - 118, 366, 396, 4
   * - scan links that change leaf
     - not counted
     - 623 of 8,020
     - 623 of 8,020
   * - setup WNS at SS, sign-off
     - +5.8 ps
     - +18.0 ps
     - +17.1 ps
   * - hold WNS at FF, sign-off
     - +2.8 ps
     - +2.0 ps
     - +6.2 ps
   * - setup WNS at SS before the swaps
     - -6.32 ps
     - +0.42 ps
     - -6.25 ps
   * - standard-cell power on the workload
     - 18.48 mW
     - 18.23 mW
     - 18.23 mW
   * - placed cells, sign-off
     - 49,146
     - 44,799
     - 44,810
   * - selector loop at SS, extracted
     - 89.1 ps
     - 109.0 ps
     - 108.3 ps

``make handoff`` built and checked both levels' views of this layout
(``handoff-5``), after ``make handoff-doc`` had written the port figures of
the integration notes again. ``release-3`` is the clean build of the flow with
the second hold attempt, from an empty build folder, and its views were
checked in ``handoff-6``.
