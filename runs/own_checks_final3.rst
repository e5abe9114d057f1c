Own checks on final-3: clock trees and selector loop
====================================================

The clock-tree check (``make clock-trees``) passed on the tree stage's
database of ``cts-16`` but stopped on the routed database of ``final-3``
right after it had extracted the layout and read its own SPEF back::

    clocks: SS, build/gemv_engine/final.odb, wires extracted from the routing, largest clock net fanout 18
    Signal 11 received
     2# sta::Graph::pinVertices(sta::Pin const*, sta::Vertex*&, sta::Vertex*&) const
     3# sta::Properties::pinArrival(sta::Pin const*, sta::RiseFallBoth const*, sta::MinMax const*)

Cause
-----

The crash is in the first ``get_property ... arrival_max_rise`` on a register
clock pin, while the timer has no graph yet. Extraction plays no part in it.
With the flow's ``final.spef`` read instead of a new extraction, and with no
SPEF at all, the same query on ``final.odb`` crashes in the same way. The
earlier script, extraction included, runs through and gives the figures below
once a timing report stands before the query. On ``cts.odb`` the check estimates the wires with
``estimate_parasitics -placement``, which builds the graph, so it never met
the fault there. ``flow/report_final.tcl`` asks for paths first, which also
builds it.

Fix
---

The check now updates the timing (``sta::find_timing``) before it reads any
pin. A routed database is timed on the SPEF of the same name beside it, the
one that ``flow/report_final.tcl`` extracted, so the check no longer extracts
again. A missing SPEF fails the check, as does a SPEF
that names nets the database lacks. ``make test-clock-check`` has a new case
for the missing SPEF.

.. list-table::
   :header-rows: 1

   * - database, corner
     - before
     - after
   * - ``cts-16``, SS (estimated wires)
     - 337.7 and 346.2 ps, 8.5 ps apart
     - unchanged
   * - ``final-3``, SS (extracted wires)
     - signal 11
     - 315.9 and 337.3 ps, 21.4 ps apart, skew 151.5 and 12.7 ps
   * - ``final-3``, FF (extracted wires)
     - signal 11
     - 189.7 and 196.3 ps, 6.6 ps apart, skew 98.1 and 5.1 ps

The routed trees use 21.4 of the 30 ps allowed between the two clocks' mean
insertion, where the tree stage's estimate had shown 8.5 ps. On the routed
layout clk arrives 21.8 ps earlier than that estimate and axi_clk 8.9 ps.

Selector loop
-------------

``make selector-loop`` times the selector's register to register paths at SS
on ``final-3`` with its SPEF and fails, as the flow's own report had shown::

    selector: slack   37.5 ps from gemv_datapath.selector.entry_last[0]$_DFF_P_/QN to gemv_datapath.selector.entry_pending[13]$_DFF_P_/D
    selector: slack   37.6 ps from gemv_datapath.selector.entry_last[0]$_DFF_P_/QN to gemv_datapath.selector.entry_pending[12]$_DFF_P_/D
    selector: slack   38.6 ps from gemv_datapath.selector.entry_last[0]$_DFF_P_/QN to gemv_datapath.selector.entry_index[23]$_DFF_P_/D
    SELECTOR FAIL at SS the selector loop has 37.5 ps of setup slack, limit 60 ps, on the path from gemv_datapath.selector.entry_last[0]$_DFF_P_/QN to gemv_datapath.selector.entry_pending[13]$_DFF_P_/D

The check reads the functional SDC with the scan paths left open, as the
placement, tree and routing stages do. A separate run with ``scan_en`` and
``test_mode`` held at 0 gave the same worst path and 37.5 ps. The miss stands in ``signoff/pending``. Its bad case
(``make test-selector-check``) scales the resistance and capacitance of the 143
SPEF nets whose names hold ``selector.`` by ten and gives -1411.5 ps from
``entry_valid[0]`` to ``held_position[2]``.

Not checked
-----------

- The selector check has not yet passed on a real database, so its PASS
  branch has never run.
- The SPEF guard finds nets that the database lacks, not nets of the database
  that the SPEF lacks. A SPEF left over from an earlier layout with fewer nets
  would still be read. We saw the guard fail once by hand, on a copy of
  ``final.spef`` with one net renamed (23 warnings), and that case is not in
  ``make test-own-checks``.
