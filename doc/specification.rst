Barwon-GEMV specification
=========================

The engine multiplies a tile of ternary weights, ``LANES`` rows by up to 4,096
columns, with up to four INT8 activation vectors, and returns one BF16 result
for each row and vector. The tile is held in eight weight banks and the vectors
in four activation SRAMs. A skip selector drops activation groups that are all
zero and issues up to two nonzero groups a cycle. The two weight words are read,
steered to the lanes by an 8-to-2 crossbar and added into carry-save
accumulators. One shared scaler turns each row sum into BF16.

``LANES`` is 16. The top module is ``gemv_engine``, placed flat with its 12
macros. The ports and registers are given in the interface document
(*Barwon-GEMV interface*). This document gives the function, the pipeline with
its exact cycle counts, the clocks and resets, and the physical plan.

Data formats
------------

A group is 8 consecutive columns, so a full tile has 512 groups. Group ``g``
lives in bank ``g mod 8`` at word address ``g / 8``. In a 256-bit weight word,
row ``r`` and column ``c`` of the group sit at bits ``[16r + 2c +: 2]``.

.. list-table:: Weight codes
   :header-rows: 1

   * - code
     - weight
   * - ``00``
     - 0
   * - ``01``
     - +1
   * - ``11``
     - -1
   * - ``10``
     - reserved, reads as 0

Rows at or above ``LANES`` are ignored.

Activation element ``e`` is a signed byte. A 128-bit activation beat ``k``
carries elements ``16k`` to ``16k+15``, element ``16k+i`` in bits ``[8i +: 8]``.
A 256-bit activation word ``w`` carries elements ``32w`` to ``32w+31`` and so
four groups, ``4w`` to ``4w+3``. Its low 128 bits are beat ``2w``. A group is
skipped when all eight of its activations are zero.

Row sums are exact. A row sum lies within ``±4096 × 128``, so each accumulator
is 21 bits in two's complement, kept as a sum vector and a carry vector.

Scaling
~~~~~~~

Each result is the exact product of the row sum, the row's scale and the
vector's scale, rounded once to nearest even into BF16. The cases are taken in
this order:

1. If either scale is infinite or NaN, the result is the quiet NaN ``0x7FC0``.
2. A subnormal scale reads as zero. If the sum or either scale is then zero, the
   result is ``+0`` (``0x0000``).
3. Otherwise the exact product is rounded to 8 significant bits, nearest even,
   with an unbounded exponent. A rounded magnitude below ``2^-126`` gives a zero
   with the product's sign, and one above the largest finite BF16 value gives an
   infinity with the product's sign.

For example, a sum of 511 with scales ``0x0080`` (``2^-126``) and ``0x3B00``
(``2^-9``) is ``511 × 2^-135``. It rounds up to ``2^-126`` and gives ``0x0080``,
not zero. A sum of 255 with the same scales rounds to ``255 × 2^-135``, below
``2^-126``, and gives ``0x0000``. With a scale of ``0x8080`` instead, the first
case gives ``0x8080`` and the second ``0x8000``.

Operation
---------

Frames
~~~~~~

A weight frame writes the tile, one 256-bit beat a cycle. Beat ``k`` is group
``k``, so it goes to bank ``k mod 8`` at address ``k / 8``. A frame for ``N``
column blocks (the ``COLS`` register, 64 columns each) is ``8N`` beats long. An
activation frame writes one vector slot, ``4N`` beats of 128 bits. Beat ``k`` of
slot ``v`` goes to word ``(v mod 2) × 128 + k / 2`` of SRAM ``A(2(v / 2) + k mod
2)``, so slots 0 and 1 sit in A0 and A1 and slots 2 and 3 in A2 and A3, with the
low half of each 256-bit word in the even SRAM.

``COLS`` and, for activation frames, ``CTRL.VECTOR`` are copied into the core
at the ``clk`` edge that takes the first beat of each frame. Later register
writes do not affect a frame that is open.

A frame ends at its expected length with ``w_last`` (or ``a_last``) on the last
beat. It then sets the tile-loaded flag (or the vector's loaded flag). Two
faults are handled:

* A last before the expected length ends the frame there. The frame error flag
  is set and the loaded flag stays clear.
* A frame that reaches its expected length without a last sets the frame error
  flag and leaves the loaded flag clear. The following beats are accepted and
  dropped up to and including the next beat with a last, so the next frame
  starts in step. Dropped beats write nothing. A stream that is dropping beats
  does not hold a start back until the next last. Its ready is low during the
  job, and the dropping goes on after it.

The first beat of a frame clears the loaded flag of what it writes.

Jobs
~~~~

Writing 1 to ``CTRL.START`` requests a job. The core takes the request at a
``clk`` edge when no job runs, no frame is open, both stream ready signals were
low in the cycle before and no beat, written or dropped, was taken at the edge
before, so every accepted beat has been written. It copies ``CTRL.BATCH``,
``COLS``, the row scales and the vector scales, sets ``STATUS.BUSY`` and clears
``STATUS.DONE``.
A start written while a job runs or while a start is already pending is refused
with ``SLVERR`` and sets ``STATUS.START_ERROR``.

Neither stream is accepted while a job runs. While a start is pending, a
stream with an open frame is served up to and including its closing beat, and
a stream without one is not, so back-to-back frames cannot hold a start back.
To drop ready at the very edge that takes the closing beat, each ready register
looks at valid and last on the pins through a few gates. That path starts after
the input budget (364 ps for weights, 455 ps for activations), so it is kept
short. *Barwon-GEMV interface*, section Streams, gives the exact rule.

A job of batch ``B`` runs the tile against vectors 0 to ``B-1`` in turn, one
pass each. Pass ``p`` returns ``ceil(LANES / 4)`` result beats, four rows a beat
(row ``4k+j`` in bits ``[16j +: 16]`` of beat ``k``), with ``r_last`` on the
last beat. Fields of rows at or above ``LANES`` are zero. From the cycle after
the edge that accepts the last beat of the last pass, ``STATUS.BUSY`` reads 0
and ``STATUS.DONE`` reads 1. The core's own busy register falls one edge later,
so stream ready and the next start come at the earliest at the second edge
after that acceptance.

Each pass ends with an end token that travels down the pipeline, so a pass with
no nonzero group gives zero sums, and results of ``+0``.

Pipeline
--------

Every stage below is one ``clk`` cycle. Cycle ``S`` is the cycle in which the
selector chooses a group.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - fetch F0
     - address registers of the pair's two SRAMs hold the word address
   * - fetch F1
     - SRAM read; the word and its four zero flags are written into the word
       queue at the end of the cycle
   * - select S
     - choose up to two groups and the end token; register bank requests and
       activation groups
   * - bank address S+1
     - bank requests registered at the SRAM pins
   * - bank read S+2
     - SRAM read, captured in that bank's register
   * - crossbar S+3
     - 8-to-2 selection into two slot registers, with their activation groups
   * - lane 1 S+4
     - ternary select and the first half of the carry-save tree
   * - lane 2 S+5
     - rest of the tree and carry-save accumulation, at the end of the cycle
   * - scaler
     - six stages, one row a cycle

Selection to accumulator update is exactly 6 cycles: the accumulators take the
groups chosen in cycle ``S`` at the end of cycle ``S+5``.

Fetch
~~~~~

The core takes a start at a clock edge, and the job's first cycle follows that
edge. The fetch unit reads the words of pass 0, then of pass 1 and so on,
``2N`` words a pass, one a cycle at most, from the job's first cycle on. It holds a credit count of words in flight
and in the word queue. In each cycle of a job it issues the next word if that
count, as registered at the start of the cycle, is below 5. An issued word is in
the address registers in the next cycle (F0), is read in the cycle after (F1),
and is in the queue three cycles after the cycle in which it was issued.

Word queue and selection
~~~~~~~~~~~~~~~~~~~~~~~~

The word queue holds up to five words in order. The first three are the
window, and the other two are the prefetch buffer. Each word carries its pass,
its word index in the pass, a last-word flag and one pending bit for each of
its four groups, set when the group's activations are not all zero.

The current pass is the pass of the first word in the queue. In each cycle the
selector works on the window words of the current pass, in order:

1. The first pick is the first pending group.
2. The second pick is the next pending group after it, if that group lies in a
   different bank. Otherwise only one group issues in that cycle.
3. The end token issues with the picks when the last word of the current pass
   is in the window, no pending group of the pass is left after the picks, and
   the holding registers are free.
4. The window words of the current pass with no pending group left retire,
   from the head, stopping at the first word that still has one. The last word
   of a pass retires only in the cycle in which its end token issues.
5. Retired words leave the queue, and a word arriving from the SRAMs joins its
   end.

Group ``g = 4w + i`` of a pass (word ``w``, group ``i`` of the word) is read
from bank ``g mod 8`` at address ``g / 8``. Two groups of one word never share
a bank.

The holding registers are reserved when an end token issues, and freed when
the scaler has read the last row out of them. While they are reserved, the
selector still issues the groups of the current pass but holds its end token,
and groups of the next pass wait behind it. The accumulators are never stalled.

Lanes
~~~~~

Lane ``r`` takes bits ``[16r +: 16]`` of both slot words, so 16 ternary weights
against 16 activations a cycle. A slot that carries no group has its activation
group forced to zero. The 16 signed terms and the accumulator's sum and carry
vectors are reduced in a carry-save tree, so no carry is propagated in a lane.
When the end token reaches the lanes, the accumulators' next value goes into
the holding registers and the accumulators clear, in the same cycle. A core
reset clears the accumulators too, so a job cut short leaves no partial sum
behind.

Scaler and results
~~~~~~~~~~~~~~~~~~

The scaler reads the holding registers one row a cycle and works on a row for
six cycles: resolve the carry-save sum, normalize, multiply, round, check the
special cases, and pack. If the end token reached the accumulators at the end
of cycle ``A``, row ``r`` is read in cycle ``A+1+r`` and its result is in the
scaler's output register at the end of cycle ``A+6+r``. The packer takes it at
the end of cycle ``A+7+r``. When that row completes a beat, the beat enters the
two-entry result buffer at that same edge, and ``r_valid`` is high from the
next cycle. ``r_ready`` drives only the buffer's own control. The scaler and the
packer stall, as a whole, in every cycle that begins with two beats in the
buffer, and each stalled cycle delays every later step of the pass by one.

Cycle counts
~~~~~~~~~~~~

For one pass whose end token issues in cycle ``T``, the accumulators are
updated at the end of cycle ``T+5``, and with ``r_ready`` high the last beat of
a 16-row pass is accepted at the end of cycle ``T+28``.

A dense tile of 4,096 columns takes 256 issue cycles. With half its groups
zero at random, it takes about 140. Measured from the first ``clk`` edge after
the ``axi_clk`` edge that accepts the start write, to the edge that accepts the
last result beat, with ``r_ready`` high, one pass of a full tile takes about 290
cycles dense and about 175 at half zero groups. The targets are 300 and 184.

A short tile is limited by the scaler instead. The holding registers are freed
at the end of the cycle in which the scaler reads row ``LANES-1``, and the next
end token issues at the earliest in the cycle after, so end tokens are at least
``LANES + 6`` cycles apart.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - use
   * - ``clk``
     - 0.909 ns (1.1 GHz)
     - everything but the register interface
   * - ``axi_clk``
     - 1.818 ns (550 MHz)
     - AXI4-Lite slave and register file

``axi_clk`` is ``clk`` divided by two outside the block, and its rising edges
coincide with every other rising edge of ``clk`` at the pins. The two clocks are
timed together as synchronous, so crossings between them are single-cycle
``clk`` paths timed by STA, with no synchronizers. A pulse sent from ``clk`` to
``axi_clk`` lasts two ``clk`` cycles. A pulse from ``axi_clk`` lasts one
``axi_clk`` cycle, so the core sees it on two edges and acts on it once.

Resets
------

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and
``axi_rst_n`` for ``axi_clk``. Each is asserted asynchronously into a two-stage
synchronizer in its own domain (``reset_sync``) and released through it. The
synchronizer's output is registered once on the same clock (``rst`` and
``axi_rst``), and no other register reads it. From that register on, resets
are synchronous, so every register that takes part in one decision, such as
the take of a start, sees one value of each reset at each edge. The core reads
``axi_rst`` directly, as it reads the other register file outputs.

Each port's ready and valid outputs are their handshake registers gated by the
reset register of the port's clock. A port therefore drops them in the cycle
after the edge that registers its reset, and the logic behind it resets at the
next edge. So a port can complete a transfer on the first edge after its reset
asserts, into logic that is still running, and never on a later edge while the
logic is in reset. In ``shift`` mode, ``test_mode`` makes the
synchronizer's output follow its reset pin.

Only control and handshake state is reset, with the accumulators and the status
flags. Bank, slot, queue, lane and scaler data are not.

Each reset must stay low for at least 2 cycles of its own clock. The first
transfers after release are given in *Barwon-GEMV interface*, section Resets.
A stream can take a beat only when the logic behind both resets has left
reset, because a frame copies ``COLS`` from the register file.

A core reset alone aborts any job, empties the pipeline, the holding
reservation and the result buffer, drops ``w_ready``, ``a_ready`` and
``r_valid``, clears every status flag and closes any open frame. A result vector
can be cut without ``r_last``, and the receiver must discard it. The register
file and the SRAM contents are kept, but the tile and the vectors must be
loaded again before a job that is requested after the reset, because their
flags are clear. A start that is pending stays pending and is taken after the
reset, and its job reads the SRAMs as the reset left them, a frame cut by the
reset included. The core acknowledges a
start it has taken to the register file over two ``clk`` cycles, from a register
that no reset clears. A start taken just before a core reset, or at its first
edge while the logic behind the handshake registers still runs, is therefore
aborted by the reset and not run a second time.

An AXI reset alone returns the register file to its reset values and holds the
AXI ready signals low. A running job or open frame is not disturbed, because
its parameters were copied into the core when it started. The status flags are
kept, because they are held in the core (``HALTED`` of the ECO revision
follows ``PAUSE`` instead). Both stream ready signals stay low
while either domain is in reset.

Modes
-----

In ``func``, ``scan_en`` and ``test_mode`` are 0. In ``shift``, both are 1 and
both clocks run at 10 ns. ``scan_en`` opens every clock gate through its test
enable, so the gates' enable logic is observed in capture. Eight chains run
from ``scan_in[i]`` to ``scan_out[i]``, and ``clk`` and ``axi_clk`` flops sit on
separate chains, so no chain changes clock. The reset synchronizers are not
scanned. Scan is inserted by the flow. The chains are first stitched by
location after global placement, and stitched again once the clock trees are
built. Each chain then takes whole clock leaves from a strip of the core, down
its west half and back up its east half, so that most links join two flops on
one leaf buffer or clock gate and need no hold buffer (in ``cts-22``, 623 of
the 8,020 links change leaf, against 5,783 by location). The chains on each
clock differ in length by at most one leaf. No chain ends on a selector
register, whose wire to ``scan_out`` would load the selector's loop. The RTL holds the ports, with
``scan_out`` tied low.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - work
   * - ``gemv_engine``
     - both
     - top level: units and their wiring
   * - ``reset_sync``
     - own
     - two-stage reset synchronizer with the ``test_mode`` bypass
   * - ``axi_regfile``
     - ``axi_clk``
     - AXI4-Lite slave and registers, pending start
   * - ``job_control``
     - ``clk``
     - start handshake, job parameters, status flags, stream ready gating
   * - ``weight_loader``
     - ``clk``
     - weight input registers, frame checks, bank write requests
   * - ``act_loader``
     - ``clk``
     - activation input registers, frame checks, SRAM write requests
   * - ``act_store``
     - ``clk``
     - the four activation SRAMs, write and read ports
   * - ``gemv_datapath``
     - ``clk``
     - fetch, selector, banks, crossbar and lanes, up to the holding registers
   * - ``act_fetch``
     - ``clk``
     - fetch addresses and credit
   * - ``skip_selector``
     - ``clk``
     - word queue, zero flags, picks, end tokens, holding reservation
   * - ``weight_banks``
     - ``clk``
     - the eight weight SRAMs, bank requests, bank registers
   * - ``crossbar``
     - ``clk``
     - 8-to-2 selection into the slot registers
   * - ``lane``
     - ``clk``
     - one row: ternary select, carry-save tree, accumulator, holding
   * - ``scaler``
     - ``clk``
     - six-stage BF16 scaling, one row a cycle
   * - ``result_buffer``
     - ``clk``
     - beat packing, two-entry output buffer, result ports
   * - ``sram_64x256``, ``sram_256x128``
     - ``clk``
     - wrappers of ``fakeram7_64x256`` and ``fakeram_256x128``

Clock gates are inferred by synthesis from register enables and mapped to the
kit's ICG cell, with its test enable on ``scan_en``. The result buffer's data
registers (``r_data`` and the second entry) are the exception. They load on
``r_ready``, which arrives 500 ps into the cycle, and a clock gate's enable is
timed against the gate's own clock, about 90 ps ahead of the registers, so
these registers keep a mux in front of each flop.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - size (µm)
     - role
   * - ``fakeram7_64x256``
     - 8
     - 33.25 × 46.80
     - weight banks W0 to W7
   * - ``fakeram_256x128``
     - 4
     - 16.72 × 84.00
     - activation store A0 to A3

Read data appears 218 ps after the clock edge. The macros have only typical
Liberty, so timing derates them by 10% and every figure that depends on them is
an estimate. The project has its own plain simulation models of both, because
the kit ships none for the 64x256 macro and its 256x128 model ORs a write into
the old word. A bank is never read and written in the same cycle, because
streams are refused while a job runs.

Floorplan
---------

The outline was sized from the first synthesis of the full RTL (run
``place-1`` in the run table, repeated in ``place-3``): 36,997 cells and
5,534 µm², which become about 6,190 µm² once the flops are scan flops and the
taps are in. With the 18,067 µm² of the twelve macros, 56% utilization needs a
core of 43,320 µm². At a height of 1.5 times the width that is a core of
170.10 µm by 255.15 µm, inside a die of 172.26 µm by 257.31 µm. The floorplan
reads 55.9%. The outline is fixed from RTL freeze on (commit c63f7ca).

The macros follow the data flow. W0, W2, W4 and W6 form a column against the
west edge, mirrored so that their pins face the center, and W1, W3, W5 and W7
form the matching column against the east edge. W0 and W1 sit at the south.
Stacked banks are 2.16 µm apart (eight rows and 45 M4 tracks), because each
bank's lowest read pin lies 24 nm above its bottom edge, and a wire on it would
otherwise be too close to the bank below. The four activation SRAMs stand at the south of the center channel, in the order
A0, A1, A2, A3 from west to east. A0 and A1 face each other across a 5 µm pin
channel, as do A2 and A3, and A1 and A2 stand back to back. All four are also
flipped upside down (A0 and A2 in R180, A1 and A3 in MX), because their read
data pins lie at the bottom of the pin edge in R0 and must leave at the top,
next to the selector. The fetch logic and
the selector sit above them, the crossbar and the lanes fill the center
channel, and the north band holds the stream input registers at the west, the
register file in the middle, and the scaler and result buffer at the east.

The south band sets the width. Across the core at the height of the
activation SRAMs:

.. list-table::
   :header-rows: 1

   * - item
     - width (µm)
   * - two bank columns
     - 2 × 33.25 = 66.50
   * - four activation SRAMs
     - 4 × 16.72 = 66.88
   * - two pin channels
     - 2 × 5.00 = 10.00
   * - four halos of 2 µm on faces toward cells
     - 8.00
   * - left beside the bank faces
     - 2 × 9.36 = 18.72
   * - core
     - 170.10

Packing the bank registers of W0 to W3 beside their read pins at 70% density
would need 11 µm a side, which this core does not have. We use the review's
other fix: A1 and A2 stand back to back, and the bank registers spread along
the inner bank faces above the activation SRAMs.

The two 9.36 µm gaps beside the bank faces hold no logic. Hard placement
blockages cover them up to 2 µm above the activation SRAMs, except two windows
in each: one at the foot of the gap and one level with the W0 and W1 clock
pins. The windows hold the SRAM clock buffers, so that each activation SRAM's
clock pin, at the south end of its row-less pin channel, is driven from about
20 µm away, and the W0 and W1 clock pins from beside them. Without the
blockages, registers of the activation loader moved into the gaps and their
clock leaves broke the clock-pin slew limit (run record *Clock-pin slew*).
The windows carry soft blockages, which keep global placement out and let the
legalizer place the clock buffers there. The rows in the gaps keep their
endcaps, which are their taps, and the hard blockages stop short of them.

Pins are placed by edge. The weight and activation streams enter the west edge
above the west bank column, the result stream leaves the east edge above the
east column, and the AXI4-Lite port, clocks, resets and scan ports are on the
north edge. Each bus keeps its bit order.

Cells are kept out of the pin channels and of 2 µm halos around every macro.
Soft blockages cover the mouths of the two pin channels. Two squares keep free
sites for the pause ECO. A soft blockage of 16 µm by 16 µm at the north center,
beside the register file, is set in the floorplan. The selector's loop has no
place until global placement, and a square set ahead of it moved the loop
rather than the other way round, so its square is set after global placement
(``flow/eco_room.tcl``). The script finds the registers of the loop's 50 worst
paths and puts an 8 µm square, as a hard blockage, at the nearest spot that
covers none of the cells on those paths. The legalizer clears it, and the
final stage makes it soft. In ``place-18`` and in ``release-3`` the loop's registers sit at
(43.8, 180.7) µm, at the west end of their rows, and the square is centered
at (52.8, 180.7) µm. A 16 µm square, or one laid over the loop's own cells,
cost the loop 200 ps and 69 ps of slack at placement (runs ``place-15`` and
``place-16``).

Spare cells
~~~~~~~~~~~

Spare cells let the base silicon be changed in metal alone.
``flow/spare_cells.tcl`` sets them after global placement, ahead of the scan
stitch and the trees, in clusters of four rows by 3.6 µm. Clusters stand on a
30 µm grid, each moved to the nearest place that holds no macro, halo, hard
blockage or ECO square, and more are added until every row site lies within
22 µm of a cluster. The rule is 25 µm, and the 3 µm between them is left for
legalization. The register file's region (the middle 90% of its cells in each
direction) holds at least two clusters, and two of them carry the ``axi_clk``
flops. Legalization may move the center of a third cluster into the region,
and that one carries none. In run ``spare-2`` that gave 41 clusters and 660
cells with 84.0 µm² of cell area, 1.44% of the 45,919 cells in the final
database (fill, taps and decaps not counted). The farthest row site is
21.9 µm from a cluster, in the hard-blocked gap beside bank W0.

A cluster holds the cells below. The mix follows the netlist's own use counts
(``release-3``): AO21, XNOR2, buffers, inverters, NAND2 and NOR2 are the most
used gates after the flops, and AOI21 and OAI21 with an inverter make any
two-level term. The strong buffer drives a long new wire, and the delay cell
mends hold on a new path from a port.

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - use counts in ``release-3``
   * - ``INVx1``
     - 2
     - 3,157
   * - ``NAND2x1``
     - 2
     - 1,888
   * - ``NOR2x1``
     - 2
     - 1,015
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - 514, 592
   * - ``AO21x1``
     - 1
     - 4,321
   * - ``XNOR2x2``
     - 1
     - 4,086
   * - ``BUFx8``
     - 1
     - 518
   * - ``HB4xp67`` (hold delay)
     - 1
     - 1,272
   * - ``SDFHx1`` on ``clk``
     - 2
     - 7,890 scan flops
   * - ``SDFHx1`` on ``axi_clk``
     - 2, in each of two clusters in the register file's region
     -
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     -

Every gate input and each flop's D is tied to the cluster's tie-low, gate
outputs are left open, and the gates and ties are ``dont_touch``, so repair
neither takes nor removes them. The supplies are joined before
``dont_touch`` is set, since ``global_connect`` skips such a cell. The spare
flops are not ``dont_touch``, because the tree builder stops on one (ODB-0370).
They are sinks of the free trees and links of the scan chains, which the
restitch after the trees orders with the other flops. ``make check-spares-place``
checks the spread, the mix, the ties and the flops' clocks and chains on the
placement, and ``make spares-final`` on each level's final database.

The revision ID's 24 cells (see Revisions) are placed by the same script: each
bit's two ties go beside its read gate before legalization, and the three are
kept ``dont_touch``. ``make check-revision-place`` and ``make revision-final``
check that each read gate stands within 2 µm of both of its ties and is fed by
one of them, and that the ties give the level's revision.

Power
-----

The grid has M1 and M2 rails under the rows and a mesh of 1.6 µm straps on M8
and M9 at a 20 µm pitch, with the block's supply pins on M9. Thin M7 straps
(0.544 µm) join the rails to M8, because a rail under an M8 strap of the other
net has no other way up. Each macro's M4 supply pins are reached by an M5 macro
grid, joined to M8. Signals are routed on M2 to M7.

The via stacks are kept narrow. A stack from M2 to M7 has three columns of
cuts, so its pads on M3 to M6 are 0.18 µm wide and leave the tracks beside
them to signals. A stack from the macro grid's M5 straps to M8 has seven rows
of cuts, so its M6 pads stay under the 0.64 µm width limit of that layer.

The static drop must stay under 3% of the supply on each rail. For this
analysis each 64x256 macro draws 5 mW and each 256x128 macro 4 mW, so the
macros alone draw 56 mW.

Timing budget
-------------

At the slow corner a ``clk`` stage has 909 ps, less 27 ps of setup
uncertainty and the 5% late derate, so about 835 ps for clock-to-output, logic
and setup. The port budgets are counted from the mean clock arrival at the
registers.

.. list-table::
   :header-rows: 1

   * - path
     - outside the block
     - left inside
   * - weight stream input to its register
     - 364 ps
     - about 520 ps
   * - activation stream input to its register
     - 455 ps
     - about 430 ps
   * - result stream register to its output
     - 500 ps
     - about 380 ps
   * - AXI4-Lite, in and out (``axi_clk``)
     - 909 ps
     - about 860 ps
   * - SRAM read data to the bank register or word queue
     -
     - about 590 ps (218 ps read latency, derated by 10%)

The stream registers therefore sit against their edges. Cells are mapped to LVT
first, and SLVT is used only where repair needs it, because SLVT may make up at
most 25% of the cells. The selector's registers get 50 ps more setup
uncertainty during one repair pass at the tree stage and at global route, for
the margin that the pause ECO below needs.

After detailed routing, the remaining misses are repaired on extracted wires
by swapping a cell's threshold flavour, which keeps its footprint and every
wire. A driver over the slew limit or a cell on a path short of setup goes to
SLVT, and one cell on a path short of hold goes to RVT. RVT appears only there.
The swaps aim at 17 ps of setup slack at SS and 6 ps of hold slack, so that
sign-off keeps 15 ps and 5 ps.

The tree builder gives the free registers of ``clk`` a tree of their own,
which it balances against the clock gates' tree with a chain of delay buffers
from the root. A path between a free and a gated register then shares only the
port buffer, and the 5% derates on both sides of the rest cost it about 15 ps.
The flow therefore hangs the free tree's root on the gates' trunk, at the net
whose arrival comes closest below its own, removes the delay chain, and makes
up the rest of the balance with buffers below that point. In ``cts-22`` the
root hangs on a net that the clock reaches 182 ps after the port at SS.

Hold is repaired at the tree stage and after global routing, with a margin for
each kind of endpoint: the 90th percentile of its loss from that stage's wire
estimate to extracted wires at FF, plus 5 ps (run record *Hold steps from
stage estimates to extracted wires*). The scan chain heads, whose input wire the estimates
overstate, take their worst loss. Hold repair may use the delay cells
HB1xp67 to HB4xp67, which the rest of the flow does not use.

.. list-table::
   :header-rows: 1

   * - endpoint kind
     - tree stage
     - global route
   * - scan chain head (from ``scan_in``)
     - 35 ps
     - 37 ps
   * - SRAM input pin
     - 15 ps
     - 16 ps
   * - other input port to register
     - 9 ps
     - 11 ps
   * - functional data pin
     - 9 ps
     - 9 ps
   * - scan input
     - 8 ps
     - 8 ps

Revisions
---------

Three revisions ship. The base silicon is ``gemv_engine``. Its metal fix,
``gemv_engine_metal``, changes only metal and via layers of the base's routed
database and adds ``STATUS.RESULT_HELD``. The next stepping,
``gemv_engine_eco``, starts from the metal fix's routed database and adds the
pause (see Pause ECO), so it carries the fix too. Firmware tells them apart by
``INFO[15:8]``, ``REVISION``: 0x00, 0x01 and 0x10.

``rtl/revision_id.sv`` gives each bit of ``REVISION`` a tie-high, a tie-low and
an AND2 read gate of the kit, gated by the ``INFO`` decode. The gate reads the
tie-low in the base. Synthesis cannot fold a constant it does not see, and the
flow keeps the cells, so a metal change flips a bit by moving the gate's one
input to the tie beside it.

Metal fix
~~~~~~~~~

``RESULT_HELD`` is built as the error bits are (*Barwon-GEMV interface*,
section Result held). A ``clk`` flop registers the set event, ``r_valid`` high
and ``r_ready`` low, and a second holds the flag, read together with the
event. The clear is an ``axi_clk`` flop set by a write of 1 to ``STATUS`` bit
12 with ``s_axi_wstrb[1]``, for one ``axi_clk`` cycle, and joined to the input
of ``clear_seen``, so that only the first of the two ``clk`` edges that see it
acts. The RTL change is ``metal/rtl.patch``, applied to a copy of the sources.

``scripts/metal_patch.py`` maps the change onto the base's spare cells. It
simulates the routed base netlist and the patched netlist from the same random
states, as the pause ECO's patch does, and copies the next-state cones of the
new and changed registers down to base nets of the same simulated function. A
base net that is not a register, port, tie or SRAM output must also match on
eight draws that the search does not see, since a decode net can differ from
the wanted one on a rare address alone. A changed register keeps its own cone
and takes one gate more where the patched function is the old one with one
more term. The copied logic is then mapped
by ABC onto the spares' gate types, and each gate and flop takes the nearest
free spare of its type. The read gate of ``REVISION`` bit 0 moves to its
tie-high. The result must match the patched netlist on every register and
output over two draws, or the script stops. ``flow/metal_fix.tcl`` makes the
connections on the base's final database and runs the global router's ECO
round on the changed nets, and the pause ECO's detailed-routing stage routes
them. No cell is added, removed, moved or resized, fill included, and the
names of the spare flops that became registers go to a list that the stepping
reads.

Timing is closed by wiring and spares alone. A tapped net is matched to the
copy nearest its source, never to an input port's own net, and the new paths
are timed on the base's extracted SPEF, where the new nets count as wires of
no length, so that hold errs on the safe side. An endpoint under 12 ps of
hold at FF takes the nearest free spare delay cell in front of its D. In run
``metal-6`` five delay cells went in front of five endpoints, and the fix's
own paths have at least +102.3 ps of setup and +44.3 ps of hold on extracted
wires, each at its worst corner.

Pause ECO
---------

The next stepping adds ``CTRL.PAUSE``, which halts the selector at the next
64-column boundary, and ``STATUS.HALTED``, which reports the halt. It belongs
to the next stepping's debug firmware and is not approved for base silicon, so
both revisions ship. *Barwon-GEMV interface*, section Pause, gives what is seen
at the registers, and the cases that verification needs.

Provision in the base
~~~~~~~~~~~~~~~~~~~~~

The base keeps at least 60 ps of setup slack on the selector's loop at the
slow corner (108.3 ps on extracted wires in run ``release-3``), reserves bit 8 of
``CTRL`` and ``STATUS``, and leaves the free sites named in the floorplan
section. The ECO may add or move at most 300 cells, keeps the clock tree, the
macros and the base flops, hangs its new flops on existing clock leaves and
scan chains, and is proved equivalent to the patched RTL.

The change
~~~~~~~~~~

Three flops are added. ``PAUSE`` is a register-file flop on ``axi_clk``. The
selector copies it into ``pause_seen`` on ``clk``, which keeps the register
file's wire out of the one-cycle loop, and keeps ``block_open``, set while a
64-column block has issued a group and its odd word has not yet retired.

The stall term acts on the window. While ``pause_seen`` is set, word 2 of the
window is left out, word 1 is left out when word 0 is the odd word of its
block, and with no block open all three words are left out. A word that is
left out is treated as a word of a later pass, so it neither issues nor
retires, and the end token cannot issue past it. The picks, the group counts
and the retirement are unchanged, so the stall costs one gate level in front
of the choice, and ``block_open`` is one more register at the end of the loop.
``HALTED`` is ``pause_seen`` and not ``block_open``, read by the register file
like the other status flags.

Because the words of a pass have consecutive indices, word 0 of the window is
in the open block whenever one is open: the words before it have retired, and
the open block's odd word retires only when the block finishes. So the window
never holds a word of an earlier block, and leaving out the words of later
blocks is enough.

The ECO on the routed base
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO is built by make from the base's final database, in stages that leave
every base file and digest alone, so make still rebuilds the base exactly.

1. The patched RTL is synthesized with the base's synthesis script. Its
   registers keep their RTL names, as the base's do.
2. ``scripts/eco_patch.py`` works out the netlist change. It simulates the base
   netlist and the patched netlist from the same random register and input
   values (4,096 draws at a time, with the AXI4-Lite addresses drawn mostly
   from the register offsets) and lists the registers whose next state
   differs, and those that read a new register. The stall term is built once,
   from the new registers, and the base gates that read ``entry_valid[0..2]``
   in the window's part are moved onto the gated copies. Which readers move is
   found by a search on the simulated next states. The new registers, and any
   register that still differs, take their next-state cones from the patched
   netlist, copied down to base nets with the same simulated function. A net
   whose function is nearly constant over the draws (an address decode, for
   example) is copied rather than matched, because a match there proves
   little. A base net that matches must also match on eight draws that the
   search does not see. Base cells that no longer drive anything are removed.
   The result must match the patched netlist on every register and output
   over 18 draws, nine of which neither the search nor the matching saw, or
   the script stops. Sign-off's equivalence check then proves the ECO netlist
   against the patched netlist.
3. ``flow/eco_pause.tcl`` places each new cell at the free sites nearest to
   the median of the pins it connects to, and uses an ECO square only where
   one lies within 20 µm of that point. Each new flop takes the clock leaf and scan enable of
   the nearest base flop on the same ungated clock, and goes into the scan
   chain just ahead of it. The global router's ECO round spans the patch: it
   starts before the first edit, notes every net whose pins change, and at the
   end routes only those nets, so every other net keeps its global route. The
   changed nets lose their wires first, and so does every base net with metal
   on M1 to M3 over a new cell.
4. ``flow/eco_detail.tcl`` runs the detailed router over the whole block along
   those global routes, and so sees every net's metal near the new cells.
   Most nets keep their wires. Before routing, the stage takes the wire off
   every base net that the router had cut exactly on a gcell line inside one
   of its pins (92 nets in ``pause-13``), because a routing worker whose box
   ends on that line holds the pin without an access point, and stops with
   DRT-1231 (run record *ECO stage: one routing attempt, and the paths that
   its repair starts from*). ``flow/eco_detail.sh`` keeps a retry: a pin
   that still stops the router is listed, and the next of up to three
   attempts takes the wire off its net.
   Earlier runs held every other net as fixed special metal instead, and the
   router takes no corner spacing against that, which left markers that only
   sign-off found (run record *Pause ECO on the routed base*).
5. The base's repair, filler and report stages run on the ECO's database.

In run ``pause-12`` the patch added 71 cells (3 flops), removed 5 dead
ones and moved 21 readers of the valid bits. The global router routed 150
changed nets, and 146 more nets lost their wires for metal over a new cell.
The detailed router's first pass left 987 markers and its fourth none, and
sign-off counts 631 rerouted nets of 52,116. The base's swaps repaired the
rest (323 cells, 299 of them to SLVT): setup at SS on extracted wires went
from -89.3 ps before the swaps to +6.9 ps, with hold at FF at +3.0 ps. The
selector loop's setup slack at SS went from 89.1 ps in the base to 75.9 ps,
on the path from ``pause_seen`` to ``block_open``. The register file's ECO
square took 11 cells. Global placement had put the selector's loop at the west
edge, about 125 µm from the square meant for it, so the loop's new cells sit
among its own cells instead. Sign-off of the ECO level passed with
``--release``. In ``release-2``, the clean build of release 1.1, the router
stopped twice with DRT-1231 and the third attempt ended with no marker; setup
was +6.2 ps at SS after 320 swaps, hold +2.7 ps at FF, the selector loop
80.1 ps, and sign-off passed with ``--release`` (run record *Pause ECO on the
routed base*).

On the base of the release 1.2 flow (run ``pause-13``), with the stall
flops in SDFHx4, the gated bits buffered like the readers they replace and
each new cell at the median of its pins, the patch adds 124 cells and moves
none, and 121 of them are aimed at the two ECO squares. The detailed router ended its
one attempt with no marker, and sign-off counts 697 rerouted nets. Setup at
SS was -22.85 ps before the swaps, on a path from ``entry_valid[1]`` through
the stall term's AOI21 and OAI21 into a clock-gate enable, and +19.3 ps after
98 swaps. Hold at FF is +2.9 ps. Every sign-off check of the ECO level passed
but the record, which was then renewed, and sign-off with ``--release``
passed after that (``signoff-11``).

In ``release-3``, the clean build of release 1.2, the patch again added 124
cells and moved none. The router ended its one attempt with no marker, and
sign-off counts 686 rerouted nets. Setup at SS was -16.38 ps before the swaps,
on the same kind of path into the clock-gate enable of ``_62979_``, and
+20.4 ps after 73 swaps. Hold at FF is +6.1 ps and the selector loop has
44.8 ps. Sign-off of the ECO level passed with ``--release``.

In release 1.3 the stepping starts from the metal fix (run ``pause-15``). The
patch adds 123 cells, moves 19 readers of the valid bits and removes 9 dead
cells, and the detailed router ended its one attempt with no marker. Setup at
SS was -55.65 ps before the swaps, from ``pause_seen`` through the stall term
into the clock-gate enable of ``_63070_``, and +17.02 ps after 146 swaps. Hold
at FF is +2.89 ps and the selector loop has 68.2 ps (run record *The stepping
on the final metal fix*).

