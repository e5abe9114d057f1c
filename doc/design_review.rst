Design review
=============

The plan was reviewed twice before design work, by reading it against the
requirements and working concrete cases through it. Each row below is a fault
that was shown with a failing case, the fix that the specification now carries,
and the bench run (``+test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A pass with no nonzero group never cleared the accumulators. Batch 2
       with vector 1 all zero returned vector 0's sums times vector 1's scale.
     - serious
     - An end token travels down the pipeline for every pass. It copies the
       accumulators into the holding registers and clears them in the same
       cycle.
     - ``review``: batch 2 with an all-zero vector 1, and a job on an all-zero
       vector after a nonzero job
   * - DR-2
     - The pairing rule could pair groups of two passes. Column count 1, batch
       2, vector 0 with only group 7 nonzero and vector 1 with only group 0
       nonzero issued both in one cycle into one sum.
     - serious
     - Window words carry their pass, and the selector works only on words of
       the current pass.
     - ``review``: that case
   * - DR-3
     - The holding registers were unprotected. Column count 1, batch 4, dense:
       pass 1 overwrote pass 0's rows 4 to 15 while the scaler read row 4. The
       same happened with ``r_ready`` low for longer than a pass.
     - serious
     - Back-pressure from the result buffer through the scaler, and the
       holding reservation that holds the next end token.
     - ``backpressure``: column counts 1 and 2 with batch 4, dense and sparse,
       and a full tile with batch 2 and ``r_ready`` low for 600 cycles
   * - DR-4
     - With fetch credit of only the three-word window, the plan's selector
       took about 172 issue cycles and 209 in all at half zero groups, against
       the target of 184.
     - serious
     - A two-word prefetch buffer and five words of credit, decided from
       registered state.
     - ``workload``: ``FIGURE sparse_tile_cycles``; on the final netlist of
       ``route-2``, signoff's gate-level workload runs gave 172 from all four
       starts (``signoff-1``)
   * - DR-5
     - The kit's ``fakeram_256x128`` model ORs a write into the old word, so a
       reloaded vector kept stale bits.
     - serious
     - Plain models of both macros, named in the sign-off configuration.
     - ``frames``: every slot reloaded with data that clears bits; gate-level
       runs of the bench
   * - DR-6
     - Status kept in the register file went wrong on either reset alone: busy
       stuck after a core reset, done lost after an AXI reset, and a start
       written during a core reset dropped with ``OKAY``.
     - serious
     - Status flags are levels in the core, read directly by the AXI domain. A
       start stays pending until the core takes it.
     - ``resets``: each reset alone mid-job, then a status read and a start in
       the first cycle after it
   * - DR-7
     - Frames read the column count and target live. An AXI reset at beat 100
       of a frame into vector 3 sent beats 101 to 256 into vector 0.
     - serious
     - Both are copied at each frame's first beat. Stream ready stays low while
       either domain is in reset.
     - ``frames`` and ``resets``: an AXI reset and a ``CTRL`` write mid-frame
   * - DR-8
     - A handshake completed on the edge at which its logic entered reset, so
       the DMA counted a beat that was thrown away.
     - serious
     - The synchronizer output resets the handshake registers and a copy one
       cycle later resets the logic. The minimum reset length counts that
       cycle.
     - ``resets``: port assertion that no transfer completes while the logic
       is in reset, with resets in each cycle of a transfer
   * - DR-9
     - The south band did not fit. Between the bank columns of a 172 µm core,
       38.6 µm remained beside the activation SRAMs for halos, two pin channels
       and the bank registers of four banks, which need about 41.6 µm.
     - serious
     - The core width is set from the band's budget, given in the floorplan
       section of the specification.
     - runs ``place-5`` and ``grt-2``: macros legal, halos kept, no
       global-route overflow in the band; ``route-2`` and ``route-3``: no
       router marker in the band (their three and two markers lie above
       y = 97 µm), and signoff's macros check passed on both
   * - DR-10
     - The scaler rules contradicted each other for a zero sum with an
       infinite scale, and did not say whether the flush is judged before or
       after rounding.
     - serious
     - NaN or infinite scale first, then zero, and the flush after rounding.
     - ``scaler``: both cases, with sum 511 and scales ``0x0080`` and
       ``0x3B00``
   * - DR-11
     - An early or late last put every later frame out of step until a core
       reset.
     - minor
     - An early last ends the frame. A frame that reaches its length without a
       last drops beats through the next last.
     - ``frames``: one early and one late last, then a good frame
   * - DR-12
     - Clock gates opened by ``test_mode`` left their enable logic unobserved
       in capture.
     - minor
     - The gates open through ``scan_en``.
     - scan shift simulation
   * - DR-13
     - The outline arithmetic gave 54%, not 56%, and the cell area looked low
       for the flop count.
     - minor
     - The outline is recomputed from the first synthesis.
     - floorplan utilization check
   * - DR-14
     - A synchronous reset on every register cost about 8,000 gates and a reset
       net of that fanout.
     - minor
     - Only control and handshake state is reset.
     - cell count at first synthesis
   * - DR-15
     - With ``LANES`` below 16 the unused fields of the last result beat were
       not specified.
     - minor
     - They are zero.
     - every bench run checks the fields at the chosen ``LANES``
   * - DR-16
     - A second end token could overwrite holding registers that the scaler
       was still reading. A 64-column dense tile with two vectors issues pass
       1's token in cycle 8, while pass 0's token is still in flight, so the
       holding registers look empty and rows 4 to 15 of vector 0 come back
       with vector 1's sums.
     - serious
     - The holding registers are reserved when an end token issues and freed
       when the scaler has read the last row.
     - ``review``: that case; ``backpressure``: column count 1 with batch 4
   * - DR-17
     - The accumulators kept a partial sum after a core reset, because only
       the end token cleared them. A job cut after 2,048 columns of all-ones
       data made the next job's first vector read 6,144.
     - serious
     - A core reset clears the accumulators.
     - ``review``: that case
   * - DR-18
     - When a start was taken against an open frame was not stated. A start
       written at beat 300 of a weight frame could run on a half-new tile.
     - serious
     - A start while a job runs is refused with ``SLVERR``. Otherwise it stays
       pending until no frame is open, both ready signals have been low for a
       cycle and every accepted beat is written.
     - ``review`` and ``axi``
   * - DR-19
     - A registered ``r_ready`` cannot give a correct handshake. The block
       learns of a transfer one cycle late, so a beat is either sent twice or
       lost.
     - serious
     - A two-entry result buffer at the east edge. ``r_ready`` drives only its
       control, and the scaler stalls from its registered occupancy.
     - ``backpressure``: ``r_ready`` toggling every cycle and at random
   * - DR-20
     - Status flags that survive both resets were never initialized, so after
       power-up ``STATUS`` could report a finished job and a loaded tile.
     - serious
     - Every core reset clears every status flag. The tile and vectors must be
       loaded again after it.
     - ``resets``: ``STATUS`` after both resets, after each alone

Pause ECO
---------

The pause ECO's specification (*Barwon-GEMV interface*, section Pause, and
*Barwon-GEMV specification*, section Pause ECO) was reviewed once the same way,
by reading it against the requirements without the RTL. The reviewer found no
case in which a group or a result beat is lost or repeated, or in which the
selector deadlocks. The faults were in what the interface promised.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P-1
     - Results after a halt were said to come from at most one pass. With
       ``COLS`` 1, batch 2 and dense data, pass 1's only block is open while
       its end token waits for the holding registers. A pause then halts only
       after that token, and six beats of two passes arrive after ``HALTED``
       rises.
     - serious
     - Up to two passes: the rest of the pass in the scaler and the whole
       pass whose end token issued last.
     - ``pause``: short tiles with batch 2 to 4, paused at every cycle of a
       job
   * - P-2
     - The interface said a block whose second word arrives late finishes in
       the cycle after it arrives. For an all-zero second word written into
       the queue in the cycle of the block's last group, the logic halts a
       cycle later than that rule.
     - serious
     - A block finishes in the cycle in which its second word leaves the
       queue.
     - ``pause``, and the model's cycle trace with pauses
   * - P-3
     - After a core reset alone with ``PAUSE`` set, a read at the fourth
       ``clk`` edge after ``rst_n`` rises returns 0, not 1 as written,
       because a read returns the flag of the cycle that ends at the read.
     - serious
     - A read at the fifth edge or later returns 1.
     - ``pause``: a read in each cycle after each reset
   * - P-4
     - "Set in the cycle in which the selector crosses a boundary" did not
       say which cycle. A write taking effect at the end of that cycle acts
       one cycle later, when the selector may cross again.
     - minor
     - The rule is tied to the edge at which ``PAUSE`` takes effect.
     - ``pause``: writes swept over the cycles around block ends
   * - P-5
     - ``HALTED`` after a core reset was said to return "since no job runs",
       but a pending start can be taken at that edge.
     - minor
     - The reason is that no block is open, and such a job issues nothing.
     - ``pause``: a start pending through a core reset
   * - P-6
     - The base rule that an AXI reset keeps every status flag does not hold
       for ``HALTED``, which follows ``PAUSE``.
     - minor
     - Both documents name ``HALTED`` as the exception.
     - ``pause``: each reset alone while halted


Spare cells, revisions and the metal fix
----------------------------------------

The plan for the spare cells, the revision ID, the metal fix and the stepping
on top of it was reviewed once, by reading it against the flow, the pause
ECO's records and the synthesis script. These rows are what that reading
found, with the run or check that closes each.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M-1
     - Holding M6 and M7 as first planned fails. The pause ECO's detailed
       route over the whole block rerouted 571 to 686 nets and moved
       neighbours, and the held-net splice of ``pause-10`` and ``pause-11``
       left 54 to 191 spacing markers and shorts that the router never
       reported, so a ``[frozen] layers`` bar on M6 and M7 would fail
       sign-off.
     - serious
     - ``base_layers`` is the metal-only bar. Held M6 and M7 is a target
       with three attempts, and a held-wire method counts only after the
       kit's DRC and LVS over the whole die.
     - the metal fix's sign-off with ``--release``, and the list of layers
       that differ from the base
   * - M-2
     - The stepping's netlist patch stops on spares. ``eco_patch.py`` stops
       when a start register is missing from the patched netlist, and every
       free spare flop is. Used spares keep spare names, so the patch would
       add a second flag with clock sinks that ``[frozen]`` does not allow.
     - serious
     - The patch skips free spares and names the used ones from the list
       that the metal fix writes. The pause patches are made again against
       the metal fix's copy of the sources.
     - the stepping built from the metal fix's database in ``make signoff``,
       with ``frozen`` and ``equiv``
   * - M-3
     - The revision ties vanish. Synthesis folds a constant 0x00 and maps
       what is left to one shared tie pair, so no read gate is fed by a
       bit's tie, and eight tie-low cells alone give no tie-high to move to.
     - serious
     - A tie-high, a tie-low and a read gate a bit, instantiated from the
       kit, kept through synthesis and repair.
     - ``make check-revision-place`` and ``make revision-final``; the bench
       reads ``INFO`` at each level
   * - M-4
     - One flop loses a flag at the clear. The error bits use a registered
       set event and ``clear_seen``, because the write-1 clear lasts one
       ``axi_clk`` cycle and two ``clk`` edges see it. With one flop, a beat
       held just before the clearing edge is cleared, against the
       interface's rule.
     - serious
     - Two ``clk`` flops and one ``axi_clk`` flop, with the new clear joined
       to the input of ``clear_seen``.
     - the metal fix's bench (a write of 1 at and near a setting edge,
       against the model) and port trace
   * - M-5
     - CI would pass 20 minutes. A third level's bench, coverage and mutants
       join two levels' runs and a 45,000-cell placement on three job slots.
     - minor
     - CI measured. The metal level runs lock, design, bench and coverage in
       CI, and its mutants in ``make signoff``.
     - the CI wall time in the README
