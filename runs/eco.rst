Repair stage on the routed database
===================================

``route-3`` left one setup miss, 48 hold misses at FF and ten pins over
Liberty's 320 ps slew limit (``signoff-2``). We now repair such misses on the
routed database with ``flow/eco.tcl``, which ``make`` runs between detailed
routing and filler. It reads ``route.odb`` with the SPEF that
``flow/extract.tcl`` wrote from it in a session of its own, and it changes
cells only by their threshold flavour. A flavour swap keeps the footprint and
every pin shape, so no wire changes and the extracted parasitics stay valid:

- each pin over 304 ps at SS (5% under the limit) gets its driver in SLVT;
- each cell on a path under 5 ps of setup at SS goes to SLVT, unless hold at
  FF through it would fall under 10 ps;
- each endpoint under 3 ps of hold at SS or FF gets one cell of its path in
  RVT, the one with the most setup slack through it (at least 40 ps). On a
  scan path, where nothing stands between the registers, that is the launch
  register.

Our extraction agreed with sign-off's within 0.3 ps on ``route-3``, so the
hold margin of 3 ps only covers that. The stage reports any miss that is left, and
lists the endpoints that had no cell to slow.

Routing the changed nets
------------------------

The first plan was a repair with new buffers and a reroute of the nets that it
changed. ``eco-1`` (the previous attempt) sent the router over every net, with
1.5 million markers at 60% of its first pass. Two faults were found:

- ``extract_parasitics`` rewrites the wire of every net in its session. We
  decoded every wire of ``route.odb`` before and after: the 88,823 patches of
  the router were gone and each wire was reordered into one path. A database
  written after an extraction in the same session hands the router changed
  wires on all 52,742 routed nets. Extraction now has its own session.
- ``global_route -start_incremental`` must come before the first edit, so that
  only the touched nets get new guides.

With both fixed, the router still visited the whole block in each pass at the
time and memory of a full route, and did not converge:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - first pass
     - second pass
     - third pass
   * - ``eco-2`` (stopped)
     - one flop resized, 5 nets
     - 375 markers, 13.1 min, 25.9 GB
     - stopped
     -
   * - ``eco-4`` (stopped)
     - 241 cells added, 511 nets
     - 1,264 markers, 12.5 min
     - 399 markers, 13.0 min
     - DRT-1231 on a pin of a net that no repair touched
   * - ``eco-5`` (killed)
     - the same and that net, 512 nets
     - 1,264 markers, 14.5 min
     - 399 markers, 13.4 min
     - 397 markers at 40%, killed at 28.2 GB

The repair itself (``eco-3``, stopped after legalization) added 14 slew
buffers, one setup buffer and 226 hold buffers and took 2.5 minutes. The
threshold swaps reach the same figures without a new cell or wire, so the
stage uses them. A change that needs new cells, such as the pause ECO, still
needs the rerouting above to converge, and that is open.

Swaps on route-3
----------------

``eco-6`` ran the stage on ``route.odb`` of ``route-3`` (RTL c63f7ca). It made
174 swaps, 14 to SLVT and 160 to RVT, in 99 s at 4 threads. One hold endpoint
(``gemv_datapath.selector.entry_valid[0]$_SDFF_PP0_/SI``) had no cell with
40 ps of setup slack on its path and kept 0 to 3 ps. The figures are our own,
on the SPEF of ``route.odb``::

    eco: before, setup -18.89 ps at SS, hold 6.77 ps at SS and -6.05 ps at FF, 10 pins over 320 ps
    eco: after, setup 5.99 ps at SS, hold 9.27 ps at SS and 2.99 ps at FF, 0 pins over 320 ps
    eco: 174 swaps, 14 to SLVT and 160 to RVT, 99 s

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-3``
     - ``eco-6``
   * - setup WNS at SS (ps)
     - -18.89
     - +5.99
   * - hold WNS at SS (ps)
     - +6.77
     - +9.27
   * - hold WNS at FF (ps)
     - -6.05
     - +2.99
   * - pins over 320 ps at SS
     - 10
     - 0
   * - cells swapped
     -
     - 174
   * - nets rerouted
     -
     - 0

The RVT cells need their LEF in the stage, their Liberty wherever the final
database is timed (``flow/rvt_views.tcl``, the clock-tree and selector checks)
and their layouts in ``flow/stream_gds.py``. The legalizer in ``flow/final.tcl``
wants RVT filler beside them.
