Pause ECO on the routed base
============================

The pause ECO (*Barwon-GEMV specification*, section Pause ECO) is built by
``make eco-final`` on ``build/gemv_engine/final.odb``, the database of
``final-4``. The runs below are named ``pause-N``. Each started from that
database and the patch of its time.

Netlist patch
-------------

The patched RTL synthesizes to 36,978 cells. Of its 8,035 registers, 8,032
match the base's by name and three are new (``axi_regfile.pause``,
``gemv_datapath.selector.pause_seen`` and ``block_open``). Simulating both
netlists from one random state, 144 registers change their next state: the
selector's queue, its picks and the bank requests, the fetch credit and
``s_axi_rdata[8]``.

Copying the fan-in cones of all changed registers would have taken about
1,000 cells of the selector's loop, so ``scripts/eco_patch.py`` instead moves
the base gates that read ``entry_valid[0..2]`` in the window's part onto the
gated copies. The search moved 21 readers and left no register different
except ``s_axi_rdata[8]``, whose read decode is copied. The first version
matched nets on signatures alone and missed that decode, since a random
address hits ``CTRL`` or ``STATUS`` about once in 1,024 draws. Nearly
constant signatures are now copied rather than matched, and a register that
reads a new register is always taken as changed.

.. list-table::
   :header-rows: 1

   * - patch
     - cells added
     - readers moved
     - cells removed
     - check
   * - first, three gates on the stall term
     - 93
     - 21
     - 8
     - 8,035 registers and 117 outputs equal on two draws
   * - one gate level on the stall term (from ``pause-7``)
     - 91
     - 21
     - 8
     - the same

Routing
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ``pause-1`` (stopped)
     - new cells in the ECO squares, plain ``detailed_route``
     - the router reworked every net: 23 GB, 318 markers at 40% of its
       first pass after 6 minutes
   * - ``pause-2``
     - every other net held as special wires
     - DRT-0218 and DRT-0222: held nets kept their old guides, and cells
       whose outputs no longer drove anything left one-pin nets
   * - ``pause-3``
     - guides of held nets cleared, dead cells swept
     - routed to 2 markers in 5 minutes, then the router crashed writing its
       access points back (``dbITerm::setAccessPoint``)
   * - ``pause-4``
     - the base's access points cleared first
     - 2 markers, but every held net came back without its wire: the router
       deletes the wires of every net it reads
   * - ``pause-5``
     - held wires detached during routing, nets with metal within 0.2 µm of a
       new cell routed again
     - 2 end-of-line markers between a base net over ``block_open`` and the
       flop's scan input. Setup -78.9 ps at SS before repair
   * - ``pause-6`` (stopped)
     - 1 µm instead of 0.2 µm
     - replaced by ``pause-7``
   * - ``pause-7``
     - 1 µm, and the stall term in one gate level
     - 1 short on M4 between two bank write-data nets. A second round on the
       two nets and 39 neighbours cleared it. Setup -34.5 ps at SS before
       repair, +6.0 ps after 131 swaps. Hold at FF -3.3 ps after repair, on
       one scan input that had been rerouted shorter
   * - ``pause-8``
     - the first ``make eco-final``
     - 0 markers after a second round. Sign-off's structure check found three
       undriven pins: the scan insertion had moved each new flop's output onto
       a new chain net. Icarus also refused the RTL patch's loop over
       ``entry_index[k][0]``
   * - ``pause-9``
     - the chain reads the flop's own output net, the loop written as vector
       assigns, and the stage stops on an undriven pin of a new cell
     - setup -171.8 ps at SS before repair and -13.8 ps after 355 swaps.
       ``pause_seen`` sat between its reader and its source, 35 µm from the
       gating cells, behind an ``INVx1`` with five loads
   * - ``pause-10``
     - new flops placed by their readers, and an ``INVx2``
     - 0 markers in one round, setup +5.8 ps and hold +3.0 ps at FF after 341
       swaps. Sign-off failed equivalence on ``axi_regfile.pause`` (its cone
       had been matched on draws that hardly ever addressed ``CTRL``), and found
       54 corner-spacing markers and 5 shorts at held nets' via pads and over
       the new flops, which the router had not reported
   * - ``pause-11``
     - vias and patches of held nets, held nets over new cells routed again,
       a free site beside each new cell
     - equivalence, structure, frozen and LVS pass. Sign-off's routing check
       found 170 corner-spacing markers that the router had not reported.
       ``drt::check_drc`` over the whole die with every net regular found
       791 markers, 191 of them beyond the 608 that the same check finds on
       the base (which sign-off passes)
   * - ``release-1``, first ECO stage
     - after each round, the whole-die check less the base's markers, and a
       new round on the nets within 2.5 µm of each new marker
     - 169 new markers after the first round. The second round routed 7,752
       nets again and left 1,198, because the router was again blind at the
       new boundary of the held metal. The rounds were dropped
   * - ``release-1``
     - one round and the whole-die check as a report
     - 295 nets routed, 1 router marker, 169 new markers in the whole-die
       check. Setup -98.1 ps before repair and +5.0 ps after 311 swaps, hold
       +2.9 ps at FF. Sign-off: 25 checks pass, among them equivalence,
       frozen, gate-level simulation and slack; routing (158 markers), DRC
       (57 corner-to-corner spacing markers on M2 and M3) and LVS (16 shorts)
       fail

   * - ``pause-12``
     - the global router's ECO round (``-start_incremental`` before the patch,
       ``-end_incremental`` after placement) on the changed nets, then the
       detailed router over the whole block with no net held
     - 150 nets globally routed, 296 without wires (146 for metal over a new
       cell). The detailed router took 33 minutes at 8 threads and up to
       26 GB: 987 markers after its first pass, 373, 362 and then 0. Setup
       -89.3 ps before repair and +6.9 ps after 323 swaps, hold +3.0 ps at
       FF. Sign-off with ``--release``: SIGNOFF PASS, 30 checks, with 631
       nets rerouted by the frozen check's count

   * - ``release-2``
     - ``pause-12``'s stages in a clean clone of release 1.1, with up to three
       detailed-routing attempts
     - the first two attempts stopped on a pin without an access point
       (DRT-1231: a scan-enable pin, then a scan input, on nets the ECO had
       not touched); the third, with both nets' wires taken off, ended with
       0 markers. Setup -91.8 ps before repair and +6.2 ps after 320 swaps,
       hold +2.7 ps at FF. Sign-off with ``--release``: SIGNOFF PASS, 29
       checks, 571 nets rerouted

The router takes no corner spacing against special-net metal. That is the
cause of every marker that sign-off found and the router did not in
``pause-10`` to ``release-1``, and we found no setting that changes it. Four
approaches were tried: the router over every net (``pause-1``, stopped after
6 minutes in its first pass), the changed nets with every other net held
(``pause-2`` to ``pause-11``), held routing with rounds chosen by a whole-die
check (``release-1``), and the global router's ECO round with the detailed
router over the whole block (``pause-12`` and ``release-2``). The last is the
stage that make runs now. It keeps every unchanged net's global route, and the detailed router
sees every net's metal. Its count of markers in ``pause-12`` (none) was also
sign-off's.

Sign-off of ``release-1``'s ECO level, the lines that failed::

   FAIL  drc          3 of 5 items passed, 980 s
           fail rule/M2.S.6: 33 of 'Min. corner-to-corner spacing between two M2 : 20nm'
           fail rule/M3.S.6: 24 of 'Min. corner-to-corner spacing between two M3 : 20nm'
   FAIL  lvs          6 of 7 items passed, 331 s
           fail shorts: 16 shorts
   SIGNOFF FAIL gemv_engine_eco (not signed off): 25 passed; failed: drc, lvs; open: routing

Sign-off of ``release-2``'s ECO level (``--release``), in part::

   PASS  frozen       5 of 5 items passed, 155 s
   PASS  lvs          7 of 7 items passed, 243 s
   PASS  routing      6 of 6 items passed, 416 s
   PASS  drc          3 of 3 items passed, 777 s
   SIGNOFF PASS gemv_engine_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Sign-off of ``pause-12``'s ECO level (``--release``), in part::

   PASS  frozen       5 of 5 items passed, 164 s
   PASS  slack        42 of 42 items passed, 198 s
   PASS  lvs          7 of 7 items passed, 260 s
   PASS  routing      6 of 6 items passed, 509 s
   PASS  gatesim      24 of 24 items passed, 509 s
   PASS  drc          3 of 3 items passed, 758 s
   SIGNOFF PASS gemv_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures of the selector loop, by the project's own check at SS on
extracted wires: 89.1 ps in the base of ``release-1``, 60.4 ps after its ECO
75.9 ps after ``pause-12``'s and 80.1 ps after ``release-2``'s, all above the
limit (60 ps for the base's
provision, 0 for the ECO). Gate-level runs, equivalence and the frozen check
passed on every database that sign-off took after ``pause-10``.
