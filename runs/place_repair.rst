Setup repair in placement
=========================

Runs ``place-2`` and ``place-3`` start from the same global placement, built
from synthesis input digest ``cbc229e2f013``. In ``place-2`` the placement step ran
``repair_design`` and legalization only, as first planned. Timing at SS, with
ideal clocks, scan flops, clock gates, the 5% and 10% derates and 27 ps of
uncertainty, came out as::

    setup WNS (SS, ps)        -142.2
    setup TNS (ps)            -1181.7
    selector loop slack (ps)  50.1

Every failing path started at ``act_store.read_pair``, the register that
selects the pair on the 256-bit activation read mux, and ended at the
selector's zero flags (``entry_pending``). The select net fans out to 256 mux
bits across the center channel, and ``repair_design`` had built it as a chain
of eight buffers (355 ps) before the first mux.

We added ``repair_timing -setup -setup_margin 60`` with LVT cells only
(``place-3``). The margin is the 60 ps that the selector loop must keep for the
pause ECO, so the repair also works on that loop.

.. list-table::
   :header-rows: 1

   * - figure
     - place-2
     - place-3
   * - setup WNS at SS (ps)
     - -142.2
     - 44.4
   * - setup TNS (ps)
     - -1181.7
     - 0.0
   * - selector loop slack (ps)
     - 50.1
     - 78.6
   * - hold WNS at FF, ideal clocks (ps)
     - -9.2
     - -9.2
   * - cells
     - 44,839
     - 44,903
   * - cell area (µm²)
     - 6,792.7
     - 6,806.6
   * - global route overflow
     - 0
     - 0

The repair rebuilt the select tree and resized 132 cells. The read_pair path
is still the worst one at 44.4 ps, with 355 ps of buffering before the mux, so
it is the first path to watch once the clock tree and extracted wires come
in. The selector loop (``entry_last[0]`` to ``entry_pending[5]``) runs through 15
gates, one of them a buffer, and arrives at 774.9 ps. No SLVT cell was needed.

Hold is not repaired here, because the clocks are still ideal.
