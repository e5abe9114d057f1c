ECO stage: one routing attempt, and the paths that its repair starts from
========================================================================

The pause ECO is built on the routed base in three steps: ``flow/eco_pause.tcl``
adds the patch, places the new cells, joins the new flops to clock leaves and
chains, takes the wires off the changed nets and routes those nets globally;
``flow/eco_detail.tcl`` runs the detailed router over the whole block; and the
base's repair stage (``flow/eco.tcl``) swaps thresholds on extracted wires. In
``release-2`` the detailed router stopped twice with DRT-1231 and routed clean
at the third attempt, and the repair began at -91.8 ps at SS, where the base's
began at -6.3 ps. The runs below are named ``ecoa-N`` and all start from the
base of release 1.1 (``final.odb`` of ``release-2``).

Pins without an access point
----------------------------

``ecoa-1`` repeated the first attempt of ``release-2`` on its ``place.odb`` and
stopped on the same pin after 14.5 minutes (26.0 GB), at the same point of the
first pass::

    Completing 50% with 367 violations.
    [ERROR DRT-1231] Pin gemv_datapath.g_lane\[10\].row.g_slot\[1\].g_column\[0\].code\[0\]$_DFF_P_/SE does not have access point

The router's pin-access step had found access points for every pin
(``#stdCellPinNoAp = 0``), so the stop comes from a routing worker. Both pins
of ``release-2`` are on scan flops (``SDFHx1``, flipped rows), whose SE and SI
pins are M2 strips. No new cell lies within 3 µm of either pin (the nearest
sit by the selector, 60 µm and more away), and neither net
(``scan_en_leaf_168_net``, 27 pins, and ``_03333_``, 4 pins) was touched by
the patch or had metal over a new cell, so both kept the base's wires. What lies on the pins after the ECO's wires are taken off is the net's
own base wire, and in both cases it is split exactly on a gcell line inside
the pin:

.. list-table::
   :header-rows: 1

   * - pin
     - M2 pin strip (x, µm)
     - split point of the kept wire
     - gcell line
     - preferred access point
   * - ``code[0]`` SE
     - 50.863 to 51.881
     - M2 at x 51.870, wire running east
     - 91, the boundary of the first pass's workers (7 gcells of 0.57 µm)
     - M1 at x 50.877
   * - ``bank_word[1415]`` SI
     - 124.721 to 124.844
     - M2 at x 124.830, wire running east
     - 219, a boundary of the third pass (7-gcell workers offset by 5)
     - M2 at x 124.749

The detailed router leaves a break in a wire where the wire crossed one of
its workers' boundaries, as both wires show. When such a break falls on a pin,
a later run's worker on the far side of the line finds the wire's end on its
edge, takes the pin as a terminal and offers it only the access points inside
its own box, and here there were none east of the line. This is
the router's handling of its own wires, which we cannot change, so
``flow/eco_detail.tcl`` now takes the wire off every net that has a segment
end on a gcell line inside one of its pins, before it routes. In release 1.1
that is 77 nets (17 on M2 pins of scan flops, the rest on SRAM pins and
ports), the two pins above among them. ``ecoa-2`` routed the same
``place.odb`` with this check in one attempt to 0 markers (41 minutes, 26.9 GB
peak). ``flow/eco_detail.sh`` keeps its retry in case a new base shows a cause
that the check does not cover, and logs each attempt.

Setup before the repair
-----------------------

On ``route.odb`` and ``route.spef`` of ``release-2`` 127 endpoints failed setup
at SS. Their worst paths all start at a new flop (``pause_seen`` 115,
``block_open`` 12) and pass through the stall gating. On the base's
``final.odb`` and ``final.spef`` the same endpoints had +38.5 to +142.5 ps, a
loss of 78.8 to 154.5 ps (mean 131). We took the three suspects apart on the
ECO's own netlist and parasitics:

.. list-table::
   :header-rows: 1

   * - suspect
     - test
     - worst setup
     - endpoints it explains
   * - none
     - ``release-2`` as routed
     - -91.78 ps
     -
   * - rerouted neighbours
     - base parasitics for the 388 nets whose pins are unchanged but whose
       routes differ
     - -90.66 ps, each endpoint moves -2.2 to +2.0 ps
     - 0
   * - the new cells' places
     - no wire on the 71 new nets
     - -69.67 ps, each endpoint gains 22 to 206 ps
     - 1 (``block_open/D``, -80.1 to +125.4 ps)
   * - the patch itself
     - what is left
     -
     - 126

The uniform 22 ps of the second test is the wire of the stall term's own
nets, which join cells within about 10 µm, so we count it with the patch. Only
``block_open``'s input was misplaced: the AND4 that drives it sat at the
centroid of the selector's pins and one distant pin, 60 µm east of
``block_open``, so four of its nets were 65 to 80 µm long and driven at x1.

The worst endpoint (``_62987_/ENA``, a bank read-enable gate) shows what the
patch costs. In the base its path starts at ``entry_valid[0]`` (``SDFHx4``,
65.2 ps clock to output) and reaches the loop's first gate (``_33993_``) at
416.3 ps. In ``release-2`` the path starts at ``pause_seen`` (``SDFHx1``,
81.5 ps), passes an ``INVx2`` (29.6 ps) and the ``AO21x2`` that drives all
nine readers of the gated valid bit (53.4 ps, 7.8 fF), and reaches the same
gate 100.9 ps later. The base had split those nine readers, four on the flop
and five behind two buffers. Further on, the copied next-state cones load the
loop's own nets (``_14088_`` went from 2 to 5 loads and from 1.7 to 4.9 fF),
which cost another 28.8 ps along this path. With the new cells' timing
disabled, the base's own paths to 113 of the 126 endpoints still lost 28 to
51 ps, of which rerouting explains at most 2 ps.

The fixes are in the patch and the placement. ``scripts/eco_patch.py`` now
gives the two stall flops the valid bits' drive (``SDFHx4``) and the inverter
an ``INVx4``, feeds each reader that the base fed from a buffer of a valid bit
from a buffer of the gated bit (7 readers on 3 buffers, so the gate drives 6
loads), and buffers each base net that a copied cone reads, so that the cone
loads it with one input (53 buffers). The patch grows from 71 to 127 cells,
with the same 21 readers moved and 5 cells removed, and its own check still
finds 8,035 registers and 117 outputs equal on two draws. ``flow/eco_pause.tcl``
places a new cell at the median of the pins it connects to instead of their
centroid. The sizes alone, tried on ``release-2``'s parasitics, took the
worst setup from -91.8 to -55.3 ps. On global-route estimates the whole change
took it from -144.4 to -45.5 ps and the failing endpoints from 131 to 22.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - ``release-2``
     - ``ecoa-2``
     - ``ecoa-3``
   * - change
     - release 1.1
     - wires cut on a pin taken off
     - and the patch and placement above
   * - cells added, moved, removed
     - 71, 0, 5
     - 71, 0, 5
     - 127, 0, 5
   * - nets released by the ECO, cut on a pin
     - 293, none
     - 293, 77
     - 357, 77
   * - detailed-routing attempts, markers
     - 3, 0
     - 1, 0
     - 1, 0
   * - setup at SS before repair
     - -91.78 ps, 127 endpoints
     - -91.53 ps
     - -24.70 ps, 12 endpoints
   * - swaps (to SLVT, to RVT)
     - 320 (312, 8)
     - 324 (313, 11)
     - 85 (82, 3)
   * - setup at SS after repair
     - +6.22 ps
     - +6.60 ps
     - +21.06 ps
   * - hold at FF after repair
     - +2.66 ps
     - +2.66 ps
     - +2.61 ps
   * - selector loop at SS, final report
     - 80.1 ps
     - not built
     - 52.4 ps
   * - SLVT cells, final report
     - 396
     - not built
     - 166

The figures before and after the repair are the repair stage's own lines, for
example for ``ecoa-3``::

    eco: before, setup -24.70 ps at SS, hold 4.82 ps at SS and 2.16 ps at FF, 0 pins over 320 ps
    eco: after, setup 21.06 ps at SS, hold 4.82 ps at SS and 2.61 ps at FF, 0 pins over 320 ps
    eco: 85 swaps, 82 to SLVT and 3 to RVT, 112 s

The base's repair begins at -6.32 ps (``release-2``). ``ecoa-3`` misses the
goal of -10 ps or better before repair. All 12 failing endpoints start at ``pause_seen``,
and on the worst the inverter and the ``AO21`` of the stall term still add
53.4 ps ahead of a loop that had 38.5 ps in the base. That gate level is the
patch itself, and the rest of its cost is what the 85 swaps repair. The
selector loop keeps 52.4 ps after the ECO, less than the 80.1 ps of
``release-2``, which swapped 312 cells to SLVT.

Not run or not checked: sign-off of ``ecoa-2`` and ``ecoa-3`` (equivalence,
frozen, LVS, DRC, routing, gate-level runs), the project's own checks on the
ECO level, and the shift mode. The figures of the three suspects come from
our own STA sessions on ``release-2``'s databases, and the estimates from
global-route parasitics. Nothing here was run on a base other than release
1.1's.

On the base of the recovery flow
--------------------------------

``pause-13`` ran the stage with both fixes on ``final-5``, whose selector
loop has its ECO square beside it (run record *Base recovery: scan by leaf, a
shared clock trunk and hold margins by kind*). The patch added 124 cells, 121
of them aimed at an ECO square, and the new flops joined leaves and chains
beside their neighbours (``pause_seen`` and ``block_open`` on
``clknet_leaf_2_clk_regs``, ahead of two ``entry_index`` flops). The stage
released 92 nets cut on a pin, and the router ended its only attempt with no
marker::

    eco_detail: 92 nets released for a wire cut on one of their pins
    eco_detail: 0 router markers, 0 nets of two or more pins without a wire

The repair began at -22.85 ps at SS, with three endpoints below zero, all on
paths from ``entry_valid[1]`` through the stall term (``eco_cell_3``, an
AOI21x1, and ``eco_cell_4``, an OAI21x1, 62.9 ps together) into the enable of
a clock gate (``_62979_/ENA``). Those paths lie outside the selector loop, so
the base's 60 ps provision doesn't reach them, and the patch itself takes the
slack. 98 swaps (96 to SLVT) brought setup to +19.34 ps. The -10 ps aim is
missed after three attempts (``ecoa-2``, ``ecoa-3``, ``pause-13``). A fourth
would give the base margin on the clock-gate enables that ``entry_valid``
reaches, as it has on the loop.

.. list-table::
   :header-rows: 1

   * - figure
     - ``release-2``
     - ``ecoa-3``
     - ``pause-13``
   * - cells added, moved
     - 71, 0
     - 127, 0
     - 124, 0
   * - routing attempts, markers
     - 3, 0
     - 1, 0
     - 1, 0
   * - setup at SS before the swaps
     - -91.78 ps
     - -24.70 ps
     - -22.85 ps
   * - swaps
     - 320
     - 85
     - 98
   * - setup, hold at FF after
     - +6.22 ps, +2.66 ps
     - +21.06 ps, +2.61 ps
     - +19.34 ps, +2.89 ps
