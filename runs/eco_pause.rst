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

