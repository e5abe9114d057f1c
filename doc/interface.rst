Barwon-GEMV interface
=====================

This document gives what is seen at the ports and registers of
``gemv_engine``, fully enough to verify the block from it. The function and the
pipeline are in *Barwon-GEMV specification*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - use
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 1.1 GHz
   * - ``axi_clk``
     - in
     - 1
     -
     - north
     - register clock, ``clk`` divided by two
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - north
     - register reset, active low
   * - ``w_data``
     - in
     - 256
     - ``clk``
     - west
     - weight beat
   * - ``w_valid``, ``w_last``
     - in
     - 1
     - ``clk``
     - west
     - weight beat valid, last beat of a frame
   * - ``w_ready``
     - out
     - 1
     - ``clk``
     - west
     - weight beat accepted
   * - ``a_data``
     - in
     - 128
     - ``clk``
     - west
     - activation beat
   * - ``a_valid``, ``a_last``
     - in
     - 1
     - ``clk``
     - west
     - activation beat valid, last beat of a frame
   * - ``a_ready``
     - out
     - 1
     - ``clk``
     - west
     - activation beat accepted
   * - ``r_data``
     - out
     - 64
     - ``clk``
     - east
     - four BF16 results
   * - ``r_valid``, ``r_last``
     - out
     - 1
     - ``clk``
     - east
     - result beat valid, last beat of a vector
   * - ``r_ready``
     - in
     - 1
     - ``clk``
     - east
     - result beat accepted
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 12
     - ``axi_clk``
     - north
     - byte addresses
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_bready``, ``s_axi_arvalid``, ``s_axi_rready``
     - in
     - 1
     - ``axi_clk``
     - north
     - AXI4-Lite handshakes
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - north
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - north
     - byte strobes
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid``
     - out
     - 1
     - ``axi_clk``
     - north
     - AXI4-Lite handshakes
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - north
     - ``OKAY`` (00) or ``SLVERR`` (10)
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - north
     - read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - north
     - scan shift enable, test mode; 0 in functional use
   * - ``scan_in``
     - in
     - 8
     - both
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - both
     - north
     - scan chain outputs

Chains 0 to 5 hold ``clk`` flops and chains 6 and 7 hold ``axi_clk`` flops.

Streams
~~~~~~~

The three streams follow the usual valid/ready rules. A beat transfers at a
rising ``clk`` edge where valid and ready are both high. ``w_ready``,
``a_ready``, ``r_valid``, ``r_data`` and ``r_last`` come straight from
registers, and every stream input is registered at its pins. The sender may
raise valid without waiting for ready, and must hold a beat until it is taken.
The block never withdraws ``r_valid`` or changes ``r_data`` before the beat is
taken, except by a core reset.

``w_ready`` and ``a_ready`` are registers. Each rises or stays high at a
``clk`` edge when, in the cycle before that edge, neither domain is in reset
(see Resets), no job runs, and either no start is pending or the stream has a
frame that stays open after the edge. A frame stays open after an edge unless
that edge takes its closing beat, which is the beat with ``w_last`` (or
``a_last``) or the beat that reaches the frame's expected length. Beats that
are dropped after a frame without a last do not count as an open frame. When
ready is high the block takes one beat every cycle.

So while a start is pending, a stream with an open frame keeps its ready high
and drops it at the edge that takes the closing beat, and a stream without one
holds its ready low. A frame queued behind the closing beat waits until the
job has ended. The job counts as running up to the edge after the one that
accepts its last result beat, so ready rises at the earliest at the second edge
after that acceptance.

AXI4-Lite
~~~~~~~~~

When an ``axi_clk`` edge sees ``s_axi_awvalid`` and ``s_axi_wvalid`` both high
and ``s_axi_bvalid`` low, ``s_axi_awready`` and ``s_axi_wready`` rise together
for the next cycle only. The write takes effect at the end of that cycle, and
``s_axi_bvalid`` with its response is high from the next cycle until
``s_axi_bready``. Reads work the same way: an edge that sees ``s_axi_arvalid``
high and ``s_axi_rvalid`` low raises ``s_axi_arready`` for one cycle, the
register is read at the end of that cycle, and ``s_axi_rvalid`` with the data
follows. For example, with both write valid signals raised in cycle 1, the
ready signals are high in cycle 2 and ``s_axi_bvalid`` from cycle 3.

Bytes whose ``s_axi_wstrb`` bit is low keep their value. Address bits 1 and 0
are ignored. A write that gets ``SLVERR`` changes nothing.

A read and a write accepted at the same edge are both carried out. The read
returns the value from before the write.

Registers
---------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - R/W
     - 0x00000000
     - see below
   * - 0x004
     - ``STATUS``
     - R, W1C
     - 0x00000000
     - see below
   * - 0x008
     - ``COLS``
     - R/W
     - 0x00000040
     - [6:0] column blocks of 64 columns, 1 to 64
   * - 0x00C
     - ``INFO``
     - R
     - see below
     - [4:0] number of lanes, [15:8] ``REVISION``
   * - 0x040 + 4v
     - ``VEC_SCALE`` v (0 to 3)
     - R/W
     - 0x00003F80
     - [15:0] BF16 scale of vector v
   * - 0x080 + 4r
     - ``ROW_SCALE`` r (0 to ``LANES-1``)
     - R/W
     - 0x00003F80
     - [15:0] BF16 scale of row r

Bits not named read as zero and ignore writes. An access to any other offset,
a write to ``INFO``, or a ``COLS`` write whose 32-bit value after the byte
strobes is 0 or more than 64 gets ``SLVERR``. A read that gets ``SLVERR``
returns zero. For example, writing 0x00000100 with ``s_axi_wstrb`` 0x2 to a
``COLS`` of 64 would give 0x00000140, so the write is refused.

.. list-table:: CTRL
   :header-rows: 1

   * - bits
     - name
     - use
   * - 0
     - ``START``
     - write 1 to request a job; reads 1 while the request is pending, and at
       the first ``axi_clk`` edge after the core takes it
   * - 3:2
     - ``VECTOR``
     - slot (0 to 3) written by the next activation frame
   * - 5:4
     - ``BATCH``
     - number of vectors in a job, minus one
   * - 8
     - ``PAUSE``
     - ECO revision: halt the selector at the next 64-column block (see
       Pause). Base revision: reserved, reads 0

.. list-table:: STATUS
   :header-rows: 1

   * - bits
     - name
     - use
   * - 0
     - ``BUSY``
     - a job runs
   * - 1
     - ``DONE``
     - the last job finished; cleared by a start or by writing 1
   * - 2
     - ``TILE_LOADED``
     - a weight frame ended correctly and no frame has started since
   * - 7:4
     - ``VECTOR_LOADED``
     - one bit a slot, as ``TILE_LOADED``
   * - 8
     - ``HALTED``
     - ECO revision: the selector is halted (see Pause). Base revision:
       reserved, reads 0
   * - 9
     - ``WEIGHT_ERROR``
     - sticky: a weight frame ended early or late; write 1 to clear
   * - 10
     - ``ACT_ERROR``
     - sticky: an activation frame ended early or late; write 1 to clear
   * - 11
     - ``START_ERROR``
     - sticky: a start was refused; write 1 to clear
   * - 12
     - ``RESULT_HELD``
     - metal fix and stepping: sticky, a result beat was held (see Result
       held); write 1 to clear. Base revision: reserved, reads 0

``REVISION`` reads 0x00 in the base revision, 0x01 in the metal fix
(``gemv_engine_metal``) and 0x10 in the stepping (``gemv_engine_eco``), so
``INFO`` reads 0x00000010, 0x00000110 and 0x00001010 with 16 lanes.

The status flags are held in the core, so an AXI reset keeps them and a core
reset clears them all. ``HALTED`` in the ECO revision is the exception, since
it follows ``PAUSE`` (see Pause and resets). Writing 1 to ``DONE`` or an error bit clears it at the
first ``clk`` edge after the write takes effect. Writing ``STATUS`` never gets
``SLVERR``.

``STATUS`` shows the end of a job from the cycle after the edge that accepts
the job's last result beat, with ``BUSY`` at 0 and ``DONE`` at 1. The loaded
flags and the frame error flags change from the second cycle after the edge
that takes the beat which decides them (a frame's first beat or its closing
beat). ``START_ERROR`` reads 1 from the second ``clk`` cycle after the refused
write takes effect.

Scales and ``CTRL.BATCH`` are copied when the core takes a start, and ``COLS``
both then and at the first beat of each frame, so they may be written for the
next job while a job runs. A write that takes effect at the edge that takes a
start or a frame's first beat is copied only by the next job or frame.

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - core (``clk``)
     - register file (``axi_clk``)
   * - ``rst_n`` alone
     - job aborted, pipeline and result buffer emptied, ``w_ready``, ``a_ready``
       and ``r_valid`` low, status flags clear, open frames closed
     - kept; a pending start stays pending
   * - ``axi_rst_n`` alone
     - job and frames go on; ``w_ready`` and ``a_ready`` low while the reset
       lasts
     - reset values, AXI ready and valid outputs low
   * - both
     - as ``rst_n`` alone
     - as ``axi_rst_n`` alone

``rst_n`` must stay low for at least 2 ``clk`` cycles and ``axi_rst_n`` for at
least 2 ``axi_clk`` cycles. After release, ``w_ready`` and ``a_ready`` rise at
the earliest on the fourth ``clk`` edge after ``rst_n`` rises, and not before
the ``clk`` edge that follows the third ``axi_clk`` edge after ``axi_rst_n``
rises. For example, with both pins rising in one cycle just after an
``axi_clk`` edge, the AXI reset decides and ready rises on the seventh ``clk``
edge. The AXI ready signals rise at the earliest on the
fourth ``axi_clk`` edge after ``axi_rst_n`` rises.

After ``rst_n`` falls, a stream transfer can complete at the first ``clk``
edge, and never later while the reset lasts. The same holds for a pending
start, which the core can take at that edge. That job is aborted at once and is
not run again. A result vector cut by a core reset ends without ``r_last`` and
must be discarded.

After ``axi_rst_n`` falls, an AXI transfer can complete at the first
``axi_clk`` edge, and never later while the reset lasts. The core sees the AXI
reset from that edge on, and the register file takes its reset values at the
second ``axi_clk`` edge. A stream beat can still be taken at the ``clk`` edge
that follows the first ``axi_clk`` edge, and at no later edge while the reset
lasts. A start that is pending when ``axi_rst_n`` falls can still be taken at
any ``clk`` edge up to and including the first ``axi_clk`` edge. Its job runs
to the end with the ``BATCH``, ``COLS`` and scales that the register file held
before the edge that took it. A start that has not been taken by then is
cleared with the register file and does not run.

An edge counts as the first after a fall only if the pin fell at least a setup
time before it. Otherwise the next edge of that clock takes its place.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - start written while a job runs, or while a start is pending
     - refused with ``SLVERR``; ``START_ERROR`` is set; the running job and the
       pending start are not changed
   * - start written while a frame is open
     - pending; that stream's ready stays high up to the edge that takes the
       closing beat, and the other stream's ready is low. The start is taken at
       the first edge for which both ready signals were low in the cycle before,
       no beat, written or dropped, was taken at the edge before, and no frame
       is open
   * - start written while a stream drops beats after a frame without a last
     - pending; the dropping does not hold the start back until the next last.
       The beats left are taken and dropped after the job, up to and including
       the next beat with a last
   * - first beat of a frame taken at the first ``clk`` edge after a ``START``
       write takes effect
     - taken, because ready was set before the core saw the start; the frame
       then counts as open and is served
   * - start written while ``BUSY`` reads 0 but the job's last result beat was
       accepted only at the edge before
     - accepted and pending; taken at the earliest at the second edge after
       that acceptance
   * - start written during a core reset
     - pending; taken after the reset
   * - stream beat offered while a job runs, or while a start is pending and
       the stream has no open frame
     - not taken; ready is low
   * - register write while a job runs
     - takes effect at the next job (scales, ``BATCH``, ``COLS``) or the next
       frame (``VECTOR``, ``COLS``)
   * - ``COLS`` or ``VECTOR`` written during a frame
     - the open frame keeps the values copied at the edge that took its first
       beat, not including a write that takes effect at that same edge
   * - AXI read and write to one register at the same edge
     - the read returns the old value
   * - ``STATUS`` flag set by the core near the edge at which a write of 1
       clears it
     - the flag ends set if an event sets it so that it would first read 1 in
       the cycle just before that edge or in the cycle just after it, whether
       or not it already reads 1, and ends clear if its last event came earlier
   * - ``PAUSE`` written
     - ignored in the base revision. The ECO revision's cases are under
       Pause

Result held (metal fix)
-----------------------

The metal fix of the base adds ``STATUS.RESULT_HELD``, so that debug firmware
can tell a slow reduction network from a slow engine. The stepping keeps it.
Everything above holds for all three revisions, and the metal fix differs from
the base at the ports only in ``STATUS`` bit 12 and ``INFO[15:8]``.

``RESULT_HELD`` is set by every ``clk`` edge at which ``r_valid`` is high and
``r_ready`` is low, and reads 1 from the cycle after that edge. It follows the
error bits' rules in every other respect. Writing ``STATUS`` with
``s_axi_wdata[12]`` and ``s_axi_wstrb[1]`` set clears it at the first ``clk``
edge after the write takes effect. A beat held at that edge or at the edge
before it keeps the flag set, whether or not it already reads 1, as for any
flag set near a clear under Requests that meet. A core reset clears it, and an
AXI reset keeps it. A read of ``STATUS`` returns the value of the ``clk`` cycle
that ends at the ``axi_clk`` edge at which the register is read.

Pause (ECO revision)
--------------------

The ECO revision, the stepping, starts from the metal fix and adds
``CTRL.PAUSE`` and ``STATUS.HALTED`` for debug firmware. Everything above
holds for it too. With ``PAUSE`` at 0 the ECO revision
is cycle-exact with the metal fix at every port, ``INFO[15:8]`` aside.

``PAUSE`` is written from ``s_axi_wdata[8]`` by a ``CTRL`` write whose
``s_axi_wstrb[1]`` is set and that is not refused. It reads back in ``CTRL``
bit 8, and its reset value is 0. ``START`` and ``PAUSE`` may be written
together, and a ``CTRL`` write with only ``s_axi_wstrb[1]`` set changes
``PAUSE`` alone.

Blocks
~~~~~~

The columns of a pass fall into blocks of 64, so block ``b`` holds groups
``8b`` to ``8b+7`` of the pass, in words ``2b`` and ``2b+1``. The selector
starts a block when it issues the block's first nonzero group. A block
finishes in the cycle in which its second word leaves the word queue. That is
the cycle of its last nonzero group if the second word is already in the
queue, and otherwise the first cycle in which the second word is in the queue.
The pass's last block finishes with the pass's end token, which issues as usual
once the holding registers are free. A block whose
groups are all zero is never started.

Halting
~~~~~~~

``PAUSE`` takes effect at the first ``clk`` edge after the write that sets it
takes effect. From that edge on, the selector issues only the groups of a
block that it has started and not finished, and the end token only when that
block is the pass's last. It starts no new block, and the words of blocks that
it has not started stay in the word queue. Once no started block is left, the
selector is halted and ``HALTED`` reads 1, from the cycle after the one in
which the block finishes, or at once if no block was started.

While halted, the selector issues no group and no end token. The word queue
takes more words until the fetch credit of five words is used. Groups and end
tokens issued before the halt go down the pipeline as usual. A pass whose end
token has issued completes, its result beats leave with the usual back-pressure
from ``r_ready``, and the holding registers are freed as usual. So after a
halt, results can still arrive for up to two passes: the rest of the pass that
the scaler is working on, and the whole of the pass whose end token issued
last.

``PAUSE`` may be set at any time. Set between jobs, or while no job has been
run, it halts the selector at once, and ``HALTED`` reads 1 while no job runs. A
start written while ``PAUSE`` is set is taken as usual and sets ``BUSY``, and
the job issues nothing until ``PAUSE`` is cleared. Set mid-pass, it lets the
selector finish the block that it has started. If the selector issues the last
group of one block and the first of the next in the cycle that ends at the
edge at which ``PAUSE`` takes effect, it finishes the second block, because
that block has started.

Clearing ``PAUSE`` takes effect at the first ``clk`` edge after the write.
``HALTED`` reads 0 from that edge, and the selector goes on in the next cycle
from where it stopped. A job that was paused any number of times returns
exactly the result beats of the same job run without a pause, in the same
order. No group is lost or issued twice, and only the timing of the beats
changes. Clearing ``PAUSE`` before the halt is reached lets the selector go on
without a gap.

Pause and resets
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - ``PAUSE``
     - ``HALTED``
   * - ``rst_n`` alone
     - kept
     - 0 from the second ``clk`` edge after ``rst_n`` falls. With ``PAUSE``
       set, 1 again from the fourth ``clk`` edge after ``rst_n`` rises, since
       no block is open after the reset. A pending start taken at that edge
       issues nothing
   * - ``axi_rst_n`` alone
     - cleared at the second ``axi_clk`` edge after ``axi_rst_n`` falls
     - 0 from the first ``clk`` edge after ``PAUSE`` is cleared. A paused job
       goes on from where it stopped
   * - both
     - cleared
     - 0 from the second ``clk`` edge after ``rst_n`` falls

A read of ``STATUS`` returns the ``HALTED`` value of the ``clk`` cycle that
ends at the ``axi_clk`` edge at which the register is read. So the first read
that the register file can accept after an AXI reset returns ``HALTED`` at 0.
After a core reset alone with ``PAUSE`` set, a read returns 1 if the register
is read at the fifth ``clk`` edge after ``rst_n`` rises or later, and 0
before.

