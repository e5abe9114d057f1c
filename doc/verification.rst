Barwon-GEMV verification
========================

The block is verified at its ports by one self-checking testbench,
``gemv_engine_tb``, written from *Barwon-GEMV specification* and *Barwon-GEMV
interface*. The bench drives the streams, the AXI4-Lite port and the resets,
and it never looks inside ``dut``. It keeps its own image of the weight banks
and the four vector slots, built from the beats it sees accepted, and shadows
of every register. When the first result beat of a job arrives, it works out
every expected beat from those images and from the scales and batch that it
captured at the ``START`` write, with the BF16 rule of the specification
(section Scaling) in the package ``gemv_engine_ref``. Status is compared with
flags that the bench updates from the same events.

``axi_clk`` is made in the bench by toggling it on every rising ``clk`` edge,
so the two clocks are aligned as the specification requires. Within a
``clk`` cycle the stream drivers act at 15% of the period, the bench steps at
30%, their pins are applied at 38%, and the ports are sampled at the falling
edge, so no sample races a change. A watchdog ends a run after 100,000 ``clk``
edges.

Alongside the result checks, a port monitor checks these rules in every cycle:

* No stream transfer completes from the second edge of a core reset on, and no
  stream beat is taken while the register file is in reset.
* ``w_ready`` and ``a_ready`` stay low up to the release edges given in
  *Barwon-GEMV interface*, section Resets, and the AXI ready signals up to the
  fourth ``axi_clk`` edge.
* A result beat is held, with its data and ``r_last``, until it is taken.
* No stream beat is taken while a job runs or a start is pending, other than
  the beats of an open frame.
* AXI responses come in the cycle after the transfer, are held until taken and
  are ``OKAY`` or ``SLVERR``. No second request is taken while one waits.

Runs
----

A run is chosen with ``+test=NAME``. ``+seed=N`` changes the random draw, and
the sign-off command adds ``+period_ns``. All twelve runs pass on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - plusargs
     - covers
     - review findings
   * - ``+test=workload``
     - Full tiles against all four vectors, dense and at half zero groups,
       batch 1 to 4, with scales rewritten while jobs run. Prints
       ``FIGURE dense_tile_cycles`` and ``FIGURE sparse_tile_cycles`` and
       fails above 300 and 184.
     - DR-4
   * - ``+test=review``
     - The directed case of each review finding, checked against the bench's
       reference.
     - DR-1, DR-2, DR-3, DR-5, DR-6, DR-7, DR-8, DR-10, DR-16 to DR-20
   * - ``+test=resets``
     - A reset of each kind 0 to 9 cycles after a ``START`` write is taken, and
       0 to 7 cycles after a W1C write. Resets at random points of a job, of
       two open frames and of register traffic, each followed by a status read
       and a start in the first cycle after it. A core reset and an AXI reset
       with ``test_mode`` high, after which ``STATUS`` must read zero and
       every register its reset value.
     - DR-6, DR-7, DR-8, DR-20
   * - ``+test=frames``
     - Early and late last on both streams, then good frames. The first beat
       clearing a loaded flag. ``COLS`` and ``VECTOR`` written in mid-frame.
       Reloads with data that clears bits. Random gaps between beats.
     - DR-5, DR-7, DR-11
   * - ``+test=axi``
     - Reset values, every register with random data and response delays, byte
       strobes, ignored address bits, the reserved ``PAUSE`` bit, every
       ``SLVERR`` case, a read and a write at one edge, held responses, each
       ``STATUS`` flag set and cleared, and ``START`` refused while a job runs
       and while one is pending.
     - DR-18
   * - ``+test=scaler``
     - The scaler table (described below), large sums at extreme scales, and
       three wide jobs whose products lie next to a rounding boundary.
     - DR-10
   * - ``+test=backpressure``
     - ``r_ready`` low for 300 and 400 cycles, random at 10%, 50% and 90%, and
       toggling every cycle. Column counts 1 and 2 with batch 4, dense and at
       half zero groups. A full tile with batch 2 and ``r_ready`` low for 600
       cycles.
     - DR-3, DR-16, DR-19
   * - ``+test=mixed +seed=1`` to ``+seed=4``
     - 24 random steps each: tiles and vectors of random size and sparsity,
       scales, jobs with random receivers and stream gaps, and resets of a
       random kind in mid-job.
     -
   * - ``+test=resets +seed=2``
     - As ``+test=resets``, with another draw of delays and reset kinds.
     - DR-6, DR-7, DR-8, DR-20

Every run reads ``INFO`` and checks the unused result fields for the ``LANES``
it finds (DR-15), which is 16 in this revision.

In the latest sign-off run the twelve runs took 0.55 s of simulation
together, against the limit of 40 s.

Scaler cases
~~~~~~~~~~~~

The scaler table is written by ``gen_scaler_cases.py`` in ``tests/cases``,
which works out every expected result with exact fractions. The bench checks
its own reference against the table before it runs each job, so an error in
either one shows up as a testbench fault.

The eight small jobs use one column block and sums of up to 1,143. They hold
the flush boundary (sum 511 with scales ``0x0080`` and ``0x3B00``), signed
zeros, subnormal, infinite and NaN scales, overflow, and rounding ties.

The three wide jobs use the full tile and sums of 2^14 to 513,334. With sums
that large the low bits of every partial product in the scaler's 21 × 16
significand multiplier are in use. A fault in those bits moves the 37-bit
product by far less than one result ulp, so random data almost never shows
it. The generator therefore picks sums and
mantissas whose exact product lies within 2^13 of a rounding boundary, and it
picks them greedily so that as many carries of the multiplier's carry-save
tree as possible would change the rounded result if they were lost or added.
The chosen cases reach 2,260 such carry terms. For example, row 14 of the first
wide job against vector slot 2 is expected as ``0xC434``, and the multiplier
with its level 1 carry at bit 10 lost gives ``0xC433``.

Reference model and port trace
------------------------------

The reference model (``gemv_model.py``) is a cycle-level model of the ports,
written from the same documents as the bench. ``workload.py`` turns a seeded
sustained workload (full and short tiles, sparse vectors, back-pressure,
register traffic and core resets) into a per-cycle stimulus and the model's
port trace. ``make trace`` replays the stimulus on the RTL and compares the two
traces at every port in every cycle, with data outputs compared while their
valid is high.

.. list-table::
   :header-rows: 1

   * - ``TRACE_SEED``
     - cycles
     - jobs checked
     - jobs aborted by a reset
     - result
   * - 1
     - 11,965
     - 11
     - 2
     - no difference on 14 ports
   * - 2
     - 11,873
     - 11
     - 2
     - no difference on 14 ports
   * - 3
     - 11,923
     - 11
     - 2
     - no difference on 14 ports

The trace holds the cycle-exact timing of the block. The bench checks values,
order and the earliest-edge rules, but it does not check the exact cycle of
each result beat.

Coverage and mutants
--------------------

The figures below come from ``signoff run signoff/gemv_engine.toml --only
bench,mutants,coverage``. The first column is the run on the bench as it was
first committed, and the second the run after the checks described under
Survivors were added.

.. list-table::
   :header-rows: 1

   * - figure
     - first bench
     - current bench
   * - lines
     - 100% (633 of 633)
     - 100% (633 of 633)
   * - branches
     - 99.65% (287 of 288)
     - 100% (288 of 288)
   * - mutants over all modules
     - 27 of 30
     - 29 of 30
   * - mutants in control logic
     - 18 of 20
     - 19 of 20
   * - simulation time of the twelve runs
     - 0.62 s
     - 0.55 s

The branch that was missing is the ``test_mode`` arm of ``reset_sync``. In
both runs four control mutants were proved to change no output, and three
mutants (11, 18 and 108) were set aside by the command's rule because they
only touch a RAM's idle pins or unused reads.

Survivors
---------

Five mutants survived the first bench. Each was applied by hand to a copy of
the RTL and run on all twelve runs, before and after the new checks.

.. list-table::
   :header-rows: 1
   :widths: 8 32 15 45

   * - mutant
     - change
     - verdict
     - reason and check
   * - 1
     - ``carry_save_multiply``, line 53: bit 10 of ``x & z`` stuck at 0, in the
       level 1 adder 1 of ``scaler.significands``
     - caught by ``+test=scaler``
     - The lost carry moves the product by 2^11. The wide jobs hold three
       products within that distance of a rounding boundary. First error:
       ``row 14 expected c434 seen c433``.
   * - 23
     - ``carry_save_multiply``, line 53: bit 18 of ``x & y`` stuck at 0, in the
       level 5 adder 0 of ``scaler.significands``
     - caught by ``+test=scaler``
     - As for mutant 1, with a change of 2^19 that five wide cases expose.
       First error: ``row 14 expected c434 seen c433``.
   * - 110
     - ``reset_sync``, line 19: ``reset_n`` stuck at 1 in ``!reset_n``, so the
       core reset never asserts while ``test_mode`` is high
     - caught by ``+test=resets`` and ``+test=resets +seed=2``
     - The new ``test_mode`` case pulses ``rst_n`` for 2 cycles with
       ``test_mode`` high, then expects ``STATUS`` to read zero. First error:
       ``register 004 reads 000000f6, expected 00000000``.
   * - 3
     - ``weight_loader``, line 95: ``!weight_write`` stuck at 1 in ``idle``
     - proved equivalent at the ports of ``weight_loader`` (``mutproof-1``)
     - ``beat`` and ``weight_write`` are registered at the same edge from
       ``w_valid && w_ready``, ``weight_write`` with the further term
       ``!drop_next``, and the same reset clears both. So ``weight_write`` is
       never 1 while ``beat`` is 0, and ``idle``, which already has ``!beat``,
       is the same in every reachable state. The start is never taken earlier.
       All twelve runs pass with the mutant, as expected.
   * - 105
     - ``crossbar``, line 37: ``group_valid[1]`` stuck at 1 as the load enable
       of ``slot_group[1]``
     - proved equivalent at the ports of ``crossbar`` (``mutproof-1``)
     - The register's only reader is ``slot_activation[1]``, which is
       ``slot_group[1]`` masked by ``slot_valid[1]``. ``slot_valid[1]`` is
       ``group_valid[1]`` one cycle late and resets to 0, so whenever the mask
       is 1 the register holds the same group in both versions, and when it
       is 0 the output is zero in both. Only the register's activity changes.
       All twelve runs pass with the mutant.

After the new checks the sign-off run drew the same mutants, and only 3 and
105 survive.

The reasoning for 3 and 105 was then checked by formal miters, which
``make mutant-proofs`` builds and proves. Each mutant is kept as a patch in
``tests/mutants``. The patch is applied to a copy of the module's file under
``build/mutant_proofs``, and the module in the copy is renamed and placed beside the
unchanged module in a miter (``weight_loader_miter``, ``crossbar_miter``) that
compares every output port of the module. SymbiYosys proves the miter with
``abc pdr``, which is unbounded, so a pass holds for every input sequence of
any length.

The proofs are taken at the ports of the module that holds the mutant, with
every input of that module free in every cycle. That is stronger than a proof
at the block's ports, because the block drives those inputs in only some of
the ways that a free input allows and the module meets the rest of the block
only at its ports. No reset is assumed, so the proofs also cover every state
that a reset leads to. Both copies power up in the same state, which is
otherwise free, and the miter lists each register of the module to tie the
two copies together in the first cycle. A register that was missed could only
make the proof fail, and since the assumptions bind the first cycle alone,
they rule out no input sequence. In ``weight_loader`` the ports are compared
from the first clock edge on, because a free power-up state can hold
``weight_write`` high with ``beat`` low. No clock edge can produce that state,
with or without a reset, so it lasts only until the first edge.

The patches restate each mutant in the source. For 105 the sign-off command's
mutated netlist was read to confirm that the mutant changes only the select of
the ``slot_group[1]`` load, while ``slot_weight[1]`` keeps ``group_valid[1]``,
so the patch moves only the load of ``slot_group`` under the stuck condition.

.. list-table::
   :header-rows: 1
   :widths: 10 20 14 16 40

   * - mutant
     - miter
     - result
     - engine time
     - ports compared
   * - 3
     - ``weight_loader_miter``
     - proved
     - 0.8 s
     - all 9 outputs, from the first clock edge on
   * - 105
     - ``crossbar_miter``
     - proved
     - 3.0 s
     - all 4 outputs, in every cycle

To show that the miters can fail, ``make test-mutant-proofs`` runs the same
machinery on two mutants that the bench kills (``+test=mixed +seed=3`` catches
both) and passes only when each proof ends in a counterexample. A time-out,
an undecided proof or a tool error fails each of these targets. In
``mutproof-2`` mutant 22 (``weight_loader``, line 85: ``w_valid`` stuck at 0
in the write request) fails on ``weight_write`` at step 1, and mutant 4
(``crossbar``, line 38: bit 194 of the west word of slot 0 stuck at 0) fails
on ``slot_weight`` at step 1.
In ``mutproof-1`` and ``mutproof-2``, ``make mutant-proofs`` took 6.5 s and
``make test-mutant-proofs`` 4.6 s of wall time. Earlier runs of the same
targets on the shared machine took up to 10.1 s and 5.7 s.

The pause ECO's patches leave ``weight_loader``, ``frame_tracker`` and
``crossbar`` as they are, so the proofs hold for the ECO level as well.
``make mutant-proofs MUTANT_SRC=build/gemv_engine_eco/src`` runs them on that
level's patched copy, and both were proved there too (``mutproof-3``, 6.3 s).
A level whose patches change one of these files needs that run before the
proof can be claimed for it.

The metal fix's own draw on its patched copy left three survivors
(``mutproof-4``). Mutants 3 and 105 are the base's, in files that the metal
patches leave as they are. The third is mutant 20 of that draw, in
``revision_id``, line 21: ``revision_bit[5].low`` stuck at 0 at pin A of bit
5's read gate. The stuck value is what the tie-low drives anyway, so
``REVISION`` cannot change. The sign-off command's own proof cuts kit-cell
instances out and leaves ``low`` free, so it could not show this.

``make mutant-proofs-metal`` proves all three on
``build/gemv_engine_metal/src`` and fails if one is not proved. Mutant 20 is
kept as the patch ``mutant_metal_20.patch``, which applies only to the metal
copy of the file. ``revision_id_miter`` compares all 8 bits of ``revision``
for either value of ``read_info``. The tie and AND cells are modeled from the
functions in the kit's SS Liberty by ``scripts/sim_cells.py``, as for the port
trace, so the tie-low drives 0, the tie-high 1, and the read gate is
``A & B``. In ``mutproof-5``, ``abc pdr`` proved 3, 105 and 20 in 1.7 s, 6.2 s
and 0.5 s, and the target took 12.4 s of wall time from an empty folder, cell
models included. With the tie-low's output left free instead, as the
command's proof leaves it, the same miter fails (``mutproof-7``).

``make test-mutant-proofs`` also runs ``metal_bit0_low``, a mutant of the
metal copy made by hand, in which bit 0's read gate takes its tie-low, so
``REVISION`` reads 0x00. Its miter ends in a counterexample, as it must
(``mutproof-6``, 8.7 s for the three caught mutants). The metal level's bench,
built with Verilator on that copy with the same cell models, fails
``+test=axi`` at its first ``INFO`` read (``INFO reads 00000010, REVISION 00,
expected 01``) and passes on the unchanged copy (``mutproof-7``).

With the spare cells and the revision ID in the base, the base's own draw in
``signoff-16`` left a new survivor, mutant 12: ``read_info`` inverted at pin B
of bit 6's read gate. The gate reads its tie-low, so its output is 0 for
either value. ``make mutant-proofs`` now proves 3, 105 and 12 on the base's
sources, 12 with ``revision_id_miter`` and the patch ``mutant_12.patch``
(``mutproof-10``: 1.9 s, 9.9 s and 0.4 s, 17.2 s of wall time with the cell
models).

The stepping's draw on its own copy left only 3 and 105 (``mutproof-8``). Its
only mutant in ``revision_id``, number 16 (bit 1's ``low`` stuck at 1, which
changes ``REVISION``), is caught by ``+test=mixed +seed=2``, so the stepping
needs no revision proof. 3 and 105 were proved again on that copy
(``mutproof-9``).

Registering the reset synchronizers' outputs moved the mutation points, so
the draws on that RTL number the crossbar mutant 107 instead of 105. It is the
same mutation of ``crossbar.sv``, line 37, and ``mutant_107.patch`` restates it.
In ``mutproof-11`` the base's draw left 3, 107 and 12, and the metal fix's and
the stepping's draws left 3 and 107. The metal draw's mutant 20 was not drawn
again, and its proof stays in ``make mutant-proofs-metal``. On these sources
``make mutant-proofs`` proved 3, 107 and 12, ``make mutant-proofs-metal`` proved
3, 107 and 20, and ``make test-mutant-proofs`` saw 22, 4 and ``metal_bit0_low``
fail, in 29 s of wall time for the three targets.

Resets against the take, with cell delays
-----------------------------------------

The bench and the port trace simulate without delays, so they cannot show a
reset pin that changes inside the logic's delay before an edge. ``make
reset-take`` does that for the case that matters most, an AXI reset that falls
just before the ``clk`` edge that takes a pending start. It synthesizes the
RTL with the flow's script, writes an SDF at SS with OpenSTA and gives every
instance of the netlist its delays on the kit's cell models in Icarus. The
clocks are ideal and the SRAM models have no delay.

Each trial writes a new ``COLS``, ``BATCH``, two row scales and two vector
scales, then ``START``, and lets ``axi_rst_n`` fall a set time before the take
edge, from 120 to 280 ps in 2 ps steps (81 trials). At mid-cycle after the edge
it reads ``busy``, ``done``, ``job_start``, the acknowledge and the 328
parameter flops behind the take's clock gate, and after the reset it reads
``STATUS``, counts ``r_last`` beats and checks that a later ``START`` runs. A
trial passes only if the start was taken by all of them or by none, with the
parameters all new or all old. On the current RTL all 81 trials take the
start. ``make test-reset-take`` runs the same trials on the RTL from before
the reset registers (a reverse patch in ``tests/cases``) and passes only if
trials split. There 24 of 81 split, between 182 and 228 ps. In most of them
``busy`` was set without ``job_start``, so the engine hung with ``BUSY`` set and
refused every later start. Both targets run in CI, in 3 min 43 s together.

Known weaknesses and unchecked cases
------------------------------------

* Reset pins that change near an edge are simulated with delays only for
  ``axi_rst_n`` against the take of a start. A core reset near the take, and
  either reset near a stream beat or an AXI transfer, are argued in
  *Barwon-GEMV specification*, section Resets, and not simulated.
* A reset that meets the start handshake may run the job once or not at all
  (*Barwon-GEMV interface*, section Resets). The bench accepts both and fails only
  a job that runs in part or twice, so it cannot tell a block that always drops
  such a start from one that never does.
* The rule for a ``STATUS`` flag that the core sets near the edge at which a
  W1C write clears it (*Barwon-GEMV interface*, section Requests that meet) is
  not tested at the exact edge. The W1C tests clear flags that are already stable.
* With ``test_mode`` high the bench checks only that each reset acts. The
  documents give no release timing in that mode, so ready timing after such a
  release is not checked. ``scan_en`` stays low in every run, because raising
  it would shift the chains of a scan-inserted netlist. Scan shift is left to
  the scan shift simulation.
* The wide scaler jobs reach 2,260 carry terms of the significand multiplier.
  Terms that they do not reach, and the carries of the 8 × 8 mantissa
  multiplier, are not targeted, so a fault there may still pass.
* Only ``LANES`` of 16 is simulated.
* Exact cycle timing at the ports is checked by the port trace on three
  seeds, not by the bench.
* The gate-level runs of the bench were not repeated after these changes.

Pause ECO revision
------------------

The ECO revision's changes to the bench and the model are kept in
``eco/bench.patch``, which ``make eco-src`` applies after ``eco/rtl.patch`` to
the copy in ``build/gemv_engine_eco/src``. The base files stay as they are, so
the base bench still runs on the base RTL. In the copy, ``CTRL`` reads back
``PAUSE`` in bit 8, so ``+test=axi`` expects it there and clears it again
before its jobs. The sign-off command allows twelve runs, so in the copy
``+test=pause`` takes the place of ``+test=mixed +seed=4``, and
``+test=mixed +seed=3`` runs with ``+pause``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - plusargs
     - covers
   * - ``+test=pause``
     - ``PAUSE`` before any job and between jobs, written through byte 1
       alone and together with ``START``, and a start while paused. Pauses
       written on every ``axi_clk`` edge of jobs with 1 and 2 column blocks at
       batch 2 to 4, of jobs with 4 column blocks, of passes that are all zero
       or whose first or last block is, with ``r_ready`` low or toggling across
       the halt, and in full tiles. Dense passes timed to the cycle (below).
       Refused ``CTRL`` writes that would set or clear ``PAUSE``. Each reset
       alone, both together and staggered, with no job, while a halt is
       awaited and when halted.
   * - ``+test=mixed +seed=3 +pause``
     - The random steps of ``+test=mixed``, with one to three pauses in half
       of the jobs and ``PAUSE`` set before half of the resets.

The monitor judges ``HALTED`` in every ``STATUS`` read of every run, by the
``clk`` edge at which the read is taken. Where *Barwon-GEMV interface*,
section Pause, fixes the value, the read must give it. That is 0 while
``PAUSE`` is clear, 1 from the next ``axi_clk`` edge after ``PAUSE`` is set
while no job is outstanding, and the values of the reset table. Reads are
placed on each of the six edges after a core reset's fall and after its rise.
While a started block may still be finishing, either value is accepted up to
the first read of 1, and from then on ``HALTED`` must stay 1 as long as
``PAUSE`` does. With ``r_ready`` high it must read 1 within 64 edges of the
write. After a halt and 40 cycles of draining, the beats still expected must
be whole passes, and no beat may arrive while the halt lasts.

Dense passes are timed to the cycle. With every group nonzero, two groups
issue a cycle from the first pick, and the end tokens of passes shorter than
``LANES + 6`` cycles wait for the holding registers (*Barwon-GEMV
specification*, section Cycle counts). The bench finds the first pick from the
last result beat of an unpaused job. For each ``PAUSE`` write it then knows
the open block, the cycle of the halt and, after the clear, the edge of the
last result beat, and it checks all three. This is done for one pass of 16
blocks, dense and with group 7 zero (so that from block 1 on, each cycle at a
block boundary issues the last group of one block with the first of the
next), for 1 block at batch 4 and for 2 blocks at batch 3.

The pause runs use data whose row sums are exact in BF16 at unit scales. A
nonzero group holds a single activation of 1, rows 0 to 8 count the groups by
the bits of their index, and rows 9 and 10 count the two halves of the tile.
A group that is lost or issued twice therefore changes a result.

The interface first said that after a halt results can still arrive for up
to one pass, and ``+test=pause`` failed that check. When the end token of a
short pass issues just after the holding registers are freed, the previous
pass's last rows are still in the scaler, and the selector may halt right
after that token. The rest of the previous pass and the whole of the next then
arrive after ``HALTED`` reads 1. The run saw 6 beats with 4 column blocks at
batch 4 and ``PAUSE`` written 60 edges after ``START``, and the pause workload
of the port trace up to 7 with ``r_ready`` low at times. The RTL matched the
model cycle for cycle in these cases. The interface now allows up to two
passes (review row P-1), and so does the check, which is judged once at the
end of the run.

Port trace of the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patched model holds ``PAUSE`` and ``HALTED`` as the interface gives
them: it tracks which block has issued a group and not yet retired its odd
word, and while paused it leaves every other word out of the window.
``workload.py --pause`` writes a second stimulus with 420 to 430 pauses,
``STATUS`` read back to back around each halt and through core resets.
``tests/trace/trace.mk`` takes the source tree in ``TRACE_SRC`` and the
workload's options in ``TRACE_OPTIONS``, and each choice needs its own
``TRACE_DIR``, for example::

   make eco-src
   make trace TRACE_SRC=build/gemv_engine_eco/src TRACE_DIR=build/trace_eco_pause TRACE_OPTIONS=--pause

.. list-table::
   :header-rows: 1

   * - workload
     - ``TRACE_SEED``
     - cycles
     - jobs checked
     - ``STATUS`` reads
     - ``HALTED`` read as 1
     - result
   * - sustained
     - 1, 2, 3
     - 11,965, 11,873, 11,923
     - 11 each
     - 149, 148, 150
     - 0
     - no difference on 14 ports, and stimulus and RTL trace equal the
       base's byte for byte
   * - ``--pause``
     - 1
     - 68,045
     - 372
     - 1,624
     - 490
     - no difference on 14 ports
   * - ``--pause``
     - 2
     - 68,239
     - 372
     - 1,618
     - 491
     - no difference on 14 ports
   * - ``--pause``
     - 3
     - 67,683
     - 372
     - 1,612
     - 486
     - no difference on 14 ports

The sustained workload writes 0x100 to ``CTRL`` once, as the base's check of
the reserved bit. In the ECO revision this sets ``PAUSE`` for 200 cycles
before the first job, with no job and no read of ``CTRL`` or ``STATUS`` in
that time, so the trace cannot show it.

Coverage, mutants and hand-made faults
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These figures were measured before the check above was changed, on a copy in
which that check only printed its figure. Lines are 100% (647 of 647) and
branches 100% (292 of 292). The default draw of mutants catches 29 of 30 over
all modules and 19 of 20 in control logic, with the base's survivors 3 and
105. Draws 2, 3 and 4 (``--seed``) leave 3, 4 and
4 survivors, all in base logic, and the base bench on the base RTL leaves the
same ones, or one more with draw 2. The only mutant of the pause logic that
survived an earlier bench, ``~(|word_picked)`` inverted in ``block_open``,
raised ``HALTED`` while a pass's last block waited for its end token. The
timed passes at batch 3 and 4 were added for it, and it is now caught.

The faults below were applied by hand to a copy of the patched RTL and run
on ``+test=pause``, ``+test=mixed +seed=3 +pause``, ``+test=axi`` and
``+test=workload``, and on the pause trace of seed 1.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - fault
     - bench
     - trace
   * - ``halted`` is ``pause_seen`` alone
     - ``+test=pause``
     - 144 differences
   * - word 1 in the window when word 0 is an odd word
     - ``+test=pause`` (timed, group 7 zero)
     - 926 differences
   * - word 2 never left out
     - ``+test=pause``
     - 6,748 differences
   * - ``PAUSE`` written without ``s_axi_wstrb[1]``
     - ``+test=axi``
     - 4 differences
   * - ``PAUSE`` taken from ``s_axi_wdata[9]``
     - every pause run and ``+test=axi``
     - 13,835 differences
   * - ``pause_seen`` kept through a core reset
     - ``+test=pause`` (reset table)
     - 8 differences
   * - ``block_open`` never set
     - ``+test=pause`` (timed)
     - 13,103 differences
   * - ``block_open`` dropped in a cycle that picks no group
     - ``+test=pause`` (timed, batch 4)
     - 10,636 differences
   * - ``block_open`` not cleared by the end token
     - not seen
     - not seen

The last one changes nothing at the ports. The last word of a pass is an odd
word and retires only with the end token, so in that cycle the term that keeps
``block_open`` is already 0.

Known weaknesses of the ECO runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Outside the timed dense passes, the bench checks the cycle of a halt only
  against its bounds. The exact cycle is checked by the port trace, on three
  seeds.
* That clearing ``PAUSE`` before the halt lets the selector go on without a
  gap is checked only by the trace, because the ports do not show whether the
  halt was reached.
* The 64-edge bound on a halt with ``r_ready`` high is the bench's own, drawn
  from section Cycle counts. The interface gives no bound.
* One random ``+test=mixed`` draw fewer runs on the copy than on the base.
* The bench, pause runs included, passes on the ECO's synthesized and final
  netlists (sign-off's gate-level check in runs ``release-1`` and
  ``release-2``, 24 of 24 runs each).
