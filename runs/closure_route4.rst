Closure: route-4 to SIGNOFF PASS
================================

``signoff-2`` on ``route-3`` failed in six checks and one of our own. We fixed
each class at its cause, ran the flow again from synthesis (``place-12`` to
``route-4``), repaired the routed database with threshold swaps (``eco-7``)
and signed off the result: ``signoff-4`` ends in SIGNOFF PASS for
``gemv_engine`` with an empty pending list, and the own checks pass on
``final-4``. ``signoff-3`` ran the same database through ``make signoff``
before the pending rows were removed and failed only on those rows and on the
recorded figures of ``route-3``.

.. list-table::
   :header-rows: 1

   * - check
     - ``signoff-2`` (``route-3``)
     - ``signoff-4`` (``route-4``, ``eco-7``)
   * - setup at SS
     - -19.2 ps
     - +7.4 ps
   * - hold at FF
     - -6.05 ps on 48 endpoints
     - +3.0 ps
   * - port skew at SS
     - 101.4 ps (limit 45.5)
     - 20.2 ps
   * - pins over 320 ps at SS
     - 10, worst 330.5 ps
     - 0, worst 305.3 ps
   * - router markers, LVS shorts
     - 2, 1
     - 0, 0
   * - DRC markers beyond a stock block's
     - 37 of M6.W.2
     - 0
   * - IR drop, VDD and VSS
     - 2.72%, 2.48%
     - 2.62%, 2.31%
   * - clock-pin slew at TT
     - 38.0 ps
     - 32.0 ps
   * - power on the workload
     - 111.54 mW
     - 112.09 mW
   * - selector loop slack at SS
     - 37.5 ps
     - 91.1 ps
   * - rows over 30 µm from a tap, early run
     - 6.9%
     - none

The checks of ``signoff-4``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 16 s
    PASS  coverage     3 of 3 items passed, 27 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    7 of 7 items passed, 40 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    4 of 4 items passed, 75 s
    PASS  equiv        6 of 6 items passed, 84 s
    PASS  placement    4 of 4 items passed, 161 s
    PASS  grid         7 of 7 items passed, 204 s
    PASS  parasitics   3 of 3 items passed, 242 s
    PASS  electrical   13 of 13 items passed, 243 s
    PASS  slack        42 of 42 items passed, 244 s
    PASS  lvs          7 of 7 items passed, 246 s
    PASS  corners      11 of 11 items passed, 246 s
    PASS  rtl          6 of 6 items passed, 382 s
    PASS  macros       11 of 11 items passed, 428 s
    PASS  routing      6 of 6 items passed, 507 s
    PASS  gatesim      24 of 24 items passed, 551 s
    PASS  power        4 of 4 items passed, 591 s
    PASS  clocks       16 of 16 items passed, 634 s
    PASS  constrained  19 of 19 items passed, 634 s
    PASS  exceptions   3 of 3 items passed, 634 s
    PASS  sdc          21 of 21 items passed, 635 s
    PASS  ir           2 of 2 items passed, 798 s
    PASS  mutants      2 of 2 items passed, 903 s
    PASS  drc          3 of 3 items passed, 906 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gemv_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup
-----

The miss ran from ``r_ready`` to the enable of the clock gate in front of
``r_data``. ``r_ready`` arrives 500 ps into the cycle, and the gate's enable is
timed against the gate's own clock, which arrived at 237.6 ps against 331.4 ps
at the port reference register. Three hold buffers and the port buffer stood on
the way::

    0.5000    0.8314 ^ input external delay
    ...
              1.0910   data arrival time
              1.0718   data required time
             -0.0192   slack (VIOLATED)

Synthesis now leaves ``r_data`` and the buffer's second entry without a clock
gate (``dffunmap -ce-only`` on their flops before ``clockgate``), so their
setup is timed against the registers' own clock. This adds 139 cells
(37,110). The port hold pass at global route also skips any endpoint with less
than 60 ps of setup (none in ``grt-6``). At global route ``r_valid`` and
``r_data`` led the setup list (-10.5 ps), and after routing the worst setup
slack was -7.2 ps. ``eco-7`` put the cells of every path under 5 ps in SLVT. The worst path of ``signoff-4`` runs from
the steering's slot flags to a lane's partial sum at +7.4 ps.

Hold and slew
-------------

``eco-7`` repairs both on the SPEF of ``route.odb`` by threshold swaps alone,
so no wire changes (``runs/eco.rst``). Hold at FF went from -5.06 to +3.01 ps
with 148 cells in RVT, 57 of them launch registers of scan paths, and the ten
pins over 320 ps went to none with their drivers in SLVT. Global route had read
+5.0 ps at FF, so the step from its estimates to extracted wires was about
10 ps on these paths.

Port skew
---------

The eleven late registers were write-data registers of the activation loader.
Timing-driven global placement had put 14 of them in the window level with the
W0 clock pin (at about 41, 48 µm), 150 µm from their ``a_data`` pins and beside
the write pins of A0. Their clock leaf then broke the slew limit, and the slew
pass stacked four buffers in front of them. The windows are now soft
blockages, so global placement keeps out and the legalizer still places the
clock buffers there. In ``signoff-4`` the 537 port registers of ``clk`` lie
within 20.2 ps of the mean at SS.

Router markers, LVS and DRC
---------------------------

Both markers of ``route-3`` were M3 wires against the pads of M2 to M7 via
stacks, which were as wide as the 0.544 µm M7 strap (0.49 µm on M3). With three
columns of cuts the pads are 0.18 µm wide, and ``route-4`` reached zero
markers in its seventh pass. The SRAM grid's M5 to M8 stacks left M6 pads 1.5 µm
tall under the 1.6 µm M8 straps. With seven rows of cuts they are 0.52 µm, and
the tallest M6 shape of the whole grid is 0.522 µm (read from the floorplan
database of this run). The deck of ``signoff-4`` ran on 94 of the 468 windows
(its default sample) and found nothing beyond a stock block's classes. A
second draw of 94 windows (``--seed 7``, ``--only drc`` on the same database)
passed as well. The
narrower stacks were first tried on ``route-3``'s power: 2.84% on VDD and
2.70% on VSS, against 2.72% and 2.48%. The final drop is 2.62% and 2.31%.

Own clock-tree check
--------------------

It crashed on ``final.odb`` because the timer had not built its graph when the
first arrival was read. It now updates the timing first and reads the SPEF that
the flow extracted from the same database (``runs/own_checks_final3.rst``). On
``final-4``: clk at 321.7 ps and axi_clk at 336.4 ps mean at SS, 14.6 ps apart
(limit 30), with 75.3 and 10.7 ps of skew.

Taps
----

The side-gap blockages now stop at the endcaps of the rows under them, so every
row keeps its taps. ``signoff run --early`` on the legalized placement of
``place-12`` passes its placement check, and CI runs it with no pending row.

Clock trees
-----------

The first two tree runs of this pass stopped in hold repair at 9,445 buffers
(RSZ-0060). SRAM feeds hung straight on leaves of the clock gates' tree broke
those leaves' slew, and the slew pass stacked buffers in front of them, so 304
registers came 70 to 100 ps late at SS (hold WNS -147.6 ps at FF in ``cts-17``).
Each SRAM feed now has a tap buffer beside the driver of its tree net, each
over-slew pin gets a buffer of its own, and two buffers in front of the free
registers' root bring their mean to the gated registers' (16.8 ps early
before). The register spread at SS on extracted wires fell from 148.3 ps
(``final-3``) to 73.4 ps (``final-4``).

The worst setup path of ``signoff-4`` launches from a free register at
359.8 ps and is captured behind a clock gate at 282.4 ps. The two branches part
right after the port buffer, so only 33.5 ps is common and the pessimism credit
is 6.1 ps. The free registers' tree begins with eight delay buffers (about
155 ps at SS) that balance it against the gated tree. Were those shared by both
trees, with the split further down, about 15 ps of derate (5% early and late on
155 ps) would come back on every path between free and gated registers. We did
not build that tree in this pass. Every target is met without it.

Hold buffers
------------

Hold endpoints under the 5 ps margin before the tree stage's repair
(``cts-19``):

.. list-table::
   :header-rows: 1

   * - corner
     - scan input
     - functional data
     - port
     - SRAM pin
     - below zero
   * - SS
     - 628
     - 325
     - 396
     - 0
     - 1,072
   * - FF
     - 1,616
     - 386
     - 400
     - 10
     - 1,744

.. list-table::
   :header-rows: 1

   * - stage
     - ``route-3``
     - ``route-4``
   * - tree stage
     - 4,250
     - 4,624
   * - global route
     - not counted
     - 63
   * - port hold pass
     - 902
     - 835
   * - after routing
     - none (misses left)
     - 148 RVT swaps, no buffer

Scan inputs at FF are most of the misses. The chains are stitched by location
after global placement, before the trees exist, so neighbours on a chain often
sit on different leaves. Restitching by leaf after the trees would remove most
of them. That was not done. The port hold pass keeps its 25 ps threshold,
since we measured the step from global route to extracted wires only on
internal paths (about 10 ps).

scan_en
-------

Timing-driven placement had hung 174 buffers on ``scan_en``, and repair had
made a chain of 64 of them. The placement stage now takes them off and builds
a tree of 374 leaf, 30 branch and 6 trunk buffers (bins of 6, 30 and 90 µm).
``test_mode`` reaches five pins and needs none. The worst arrival at a scan
flop's SE pin was 452.2 ps at SS on placement estimates (``place-12``). It was
not measured on extracted wires, since both modes hold the port constant.

Not checked
-----------

- The DRC deck ran on two draws of 94 windows each, not on all 468.
- ``route-4`` ran with its router paused for about 18 minutes while another
  session held the memory. ``make signoff`` in a clean clone of dbe5bd1
  (``signoff-5``) rebuilt every stage and also ended in SIGNOFF PASS, with the
  own checks and the port trace passing (setup +5.8 ps, hold +2.8 ps at FF,
  selector loop 89.1 ps). Its global placement database differs from ours byte
  for byte, though every figure of placement, the trees and global route
  matched, and its router left 13,400 markers after the first pass against
  13,322. The cause of that difference was not found.
- ``make floorplan-final`` joined the own checks after ``signoff-3`` and was
  run by hand on ``final-4``, not in ``signoff-5``.
