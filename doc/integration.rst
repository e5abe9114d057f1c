Barwon-GEMV integration notes
=============================

The accelerator places ``gemv_engine`` 192 times as a hard block. Each
instance is a die of 172.26 µm by 257.31 µm, taller than wide, around a core of
170.10 µm by 255.15 µm that holds the logic and the twelve SRAM macros. The
clocks, resets, register port and scan enter on the north edge, the weight and
activation streams on the west edge, and the results leave on the east edge.
The function, ports and registers are given in *Barwon-GEMV specification* and
*Barwon-GEMV interface*. Figures below are those of the base revision, signed
off in run ``signoff-4`` on the database of ``final-4``, unless another run or
database is named.

Pins
----

Pins are placed by edge, following the data flow inside the block. On the west
and east edges they stand in a band from 4 µm above the bank columns to 4 µm
below the top of the core, next to the stream input registers and the result
buffer. Every bus keeps its bit order along its edge.

.. table:: Pins of ``final-4``, positions in µm from the lower left corner of the die

   =====  ====  ======  =====================  ==========================================
   edge   pins  layer   span                   ports
   =====  ====  ======  =====================  ==========================================
   north  128   M5      x from 80.5 to 168.2   ``clk``, ``axi_clk``, ``rst_n``,
                                               ``axi_rst_n``, ``s_axi_*``, ``scan_en``,
                                               ``test_mode``, ``scan_in``, ``scan_out``
   west   390   M4, M6  y from 198.8 to 226.5  ``w_*``, ``a_*``
   east   67    M4      y from 198.8 to 205.2  ``r_*``
   south  0
   =====  ====  ======  =====================  ==========================================

``clk`` enters at x = 129.8 µm and ``axi_clk`` at x = 80.5 µm on the north
edge. The exact list, with the layer and position of each pin, is written by
``make handoff`` as the pin order file among the hand-off views in
``build/handoff/gemv_engine/``.

Clocks
------

``clk`` runs at 1.1 GHz (0.909 ns) and ``axi_clk`` at 550 MHz (1.818 ns).
``axi_clk`` is ``clk`` divided by two outside the block, and its rising edges
must coincide at the pins with every other rising edge of ``clk``. The block
holds no divider and no synchronizer between the two. Its crossings are
single-cycle ``clk`` paths, timed with both edges at the pins at the same
instant, and any offset between the two pins comes straight off their slack.
The hold slack of these crossings at FF is small (the block's worst hold slack
is 3.0 ps at FF in ``signoff-4``), so the chip must deliver the two edges to
the pins with its own skew between them kept within its hold uncertainty.

``clk`` drives a BUFx12f port buffer beside its pin. ``axi_clk`` first passes a
chain of delay buffers that matches its small tree (362 registers) to the
``clk`` tree (7,670 registers). The chip tree should treat each clock pin as a
sink whose registers lie later by the insertion delay below. Sign-off takes,
at each register clock pin, the point midway between the early and late arrival
with the 5% derates, and averages it over the registers. The port budgets are
counted from that mean. The clock-tree check (``make clock-trees``) averages the
late arrival with the derates off and comes out 3 to 10 ps higher.

.. table:: Mean clock arrival at the registers, in ps after the pin

   ===========  ======  ===========  ===============  ==============
   clock        corner  sign-off     clock-tree       register skew
                        (signoff-4)  check (final-4)  (check)
   ===========  ======  ===========  ===============  ==============
   ``clk``      SS      311.9        321.7            75.3
   ``clk``      TT      233.5        not measured     not measured
   ``clk``      FF      189.3        193.9            51.7
   ``axi_clk``  SS      328.8        336.4            10.7
   ``axi_clk``  TT      242.8        not measured     not measured
   ``axi_clk``  FF      192.5        195.9            4.2
   ===========  ======  ===========  ===============  ==============

The FF figures of the check come from the same script run at FF on the
``final-4`` database with its SPEF. The skew is the spread between the earliest
and the latest register. Registers at the ports are closer together. In
``signoff-4`` they lie within 20.2 ps of the mean on ``clk`` (limit 45.5 ps,
5% of the period) and within 4.4 ps on ``axi_clk`` at SS. The worst slew at a
clock pin is 32.0 ps at TT (limit 60 ps).

For example, to give the weight stream its full budget at SS, the chip must
clock the neighbouring DMA registers 311.9 ps after the ``clk`` edge reaches the
pin of the block, and 189.3 ps after it at FF.

Resets
------

``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` the ``axi_clk`` domain.
Both are active low and may come from any source, with no timing relation to
either clock. Each is asserted asynchronously into a two-stage synchronizer in
its own domain and released through it. The constraints bound the wire from
each reset pin to its synchronizer at 909 ps and leave out its hold check.

Each reset must stay low for at least 2 cycles of its own clock (*Barwon-GEMV
interface*, section Resets), that is 1.82 ns for ``rst_n`` and 3.64 ns for
``axi_rst_n``. The clock must run during the reset, because the logic behind
each synchronizer is reset synchronously. The resets may be asserted and
released together or apart, in either order. For the chip this means:

* A core reset alone aborts a job and can cut a result vector short without
  ``r_last``. The receiver of the result stream must discard such a vector.
* The SRAM contents and the register file survive a core reset, but the tile
  and the vectors must be loaded again before the next job.
* An AXI reset alone does not disturb a running job or an open frame. Both
  stream ready signals stay low while either domain is in reset.

The first transfers after release are given in *Barwon-GEMV interface*, section
Resets.

Port budgets
------------

Each port has the part of its clock cycle that the outside may use. The
constraints give these budgets against the register whose clock arrival lies
nearest the mean of its tree, at each corner. An input must therefore be at
its pin within its budget after the clock edge reaches the registers of the
block, not after the edge reaches the clock pin. An output leaves the block in
time to give the outside its budget up to the next such edge. The minimum delays
are 0. An input may change from the clock edge at the registers on, and an
output changes no earlier than that edge, so any hold time that the receiving
register needs must come from the chip side.

The table gives the split of the cycle in *Barwon-GEMV specification*, section
Timing budget. The exact arcs at each port and corner are in the Liberty views
that ``make handoff`` writes.

.. table:: Port budgets, in ps

   ========================================  ===========  =======  =======
   ports                                     clock        outside  inside
                                                                   (about)
   ========================================  ===========  =======  =======
   ``w_data``, ``w_valid``, ``w_last`` in    ``clk``      364      520
   ``w_ready`` out                           ``clk``      364
   ``a_data``, ``a_valid``, ``a_last`` in    ``clk``      455      430
   ``a_ready`` out                           ``clk``      455
   ``r_ready`` in                            ``clk``      500
   ``r_data``, ``r_valid``, ``r_last`` out   ``clk``      500      380
   ``s_axi_*`` in and out                    ``axi_clk``  909      860
   ========================================  ===========  =======  =======

An offset between the chip registers at a port and the mean arrival inside the
block moves straight into the port's slack. ``r_ready`` is the tightest input,
because it feeds the result buffer's control within the cycle.

The specification sets no budget for the scan ports. In functional mode the
chains on ``clk`` take the 455 ps of the activation stream and the chains on
``axi_clk`` the 909 ps of the register port. In shift each port has 2.5 ns
outside, a quarter of the 10 ns period.

Sign-off assumed that each input, the clocks included, is driven by a
``BUFx2_ASAP7_75t_R``, that each output drives 4 fF, and that the result
outputs drive 10 fF. The chip must drive each input at least that hard and load
each output no more.

Power grid and supply pins
--------------------------

The grid has M1 and M2 rails under the rows, thin M7 straps that take the rails
up, and a mesh of 1.6 µm straps on M8 (horizontal) and M9 (vertical) at a
20 µm pitch for each net, with VDD and VSS 10 µm apart. An M5 grid over each
macro joins its M4 supply pins to M8. The block uses M1 to M9 over its whole
core, for signals on M2 to M7 and for the grid. The chip should route over it
only on the pad layer.

The supply pins are the M9 straps themselves, each over the full height of the
core.

.. table:: Supply pins of ``final-4``, in µm from the lower left corner of the die

   =======  ======  =========================  =====  ===============
   net      straps  strap centers (x)          width  extent (y)
   =======  ======  =========================  =====  ===============
   ``VDD``  8       15.08 to 155.08, 20 apart  1.6    1.07 to 256.24
   ``VSS``  9       5.08 to 165.08, 20 apart   1.6    1.07 to 256.24
   =======  ======  =========================  =====  ===============

The chip must join all the straps of both nets. In ASAP7 the only layer above
M9 is the pad layer, so the chip grid reaches the straps from above through V9,
for example with horizontal pad-layer straps across the block. The drop below
was computed with each M9 strap held at the supply over its whole length, and
the connections should therefore be spread along the straps rather than made at
their ends.

IR drop
-------

The static drop in ``signoff-4`` is within the 3% limit of the specification on
both rails. It was computed at the typical corner (0.7 V) with the power of the
workload run below. The chip supply was taken as ideal on each M9 strap, and
each macro carried its Liberty power on the workload plus the 5 mW for each
64x256 and 4 mW for each 256x128 that the specification assumes (56 mW in all).
Both drops are estimates, because they rest on the typical-only SRAM models
and on that assumption.

.. table:: Static IR drop in ``signoff-4``

   =======  =================  =========================================  ===============
   rail     drop               worst point (µm)                           left within 3%
   =======  =================  =========================================  ===============
   ``VDD``  2.62% (18.3 mV)    a cell at (4.8, 196.8), by the west edge   0.38% (2.7 mV)
   ``VSS``  2.31% (16.1 mV)    an SRAM clock buffer at (135.3, 88.0)      0.69% (4.8 mV)
   =======  =================  =========================================  ===============

In a hierarchy the IR-drop limit is shared between the levels, since their drops
add. If the chip holds the whole path from its supply to the cells to 3%, its
grid and bumps may drop no more than the last column at the straps of each
instance, under the current of this workload.

Power
-----

Sign-off measured power at TT on the sustained workload of the testbench
(``+test=workload``, 8,718 ns of activity from the final netlist). The macro
figures rest on the typical-only models and the assumed 56 mW. They and the
total are therefore estimates. Glitch power is not counted.

.. table:: Power on the workload in ``signoff-4``

   ==============================================  ======
   part                                            mW
   ==============================================  ======
   total                                           112.09
   macros                                          93.61
   of which the Liberty power of the macros        37.61
   of which the assumed macro power                56.00
   standard cells                                  18.48
   of which the clock network                      4.12
   leakage of cells and macros, included above     1.62
   ==============================================  ======

Scan and test mode
------------------

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains
0 to 5 hold ``clk`` flops and chains 6 and 7 hold ``axi_clk`` flops, and no
chain changes clock. The four reset synchronizer flops are not scanned. In
shift, ``scan_en`` and ``test_mode`` are both 1 and both clocks run at 100 MHz
with rising edges aligned. ``scan_en`` opens all clock gates, and
``test_mode`` makes each reset synchronizer output follow its reset pin. In
functional use both pins must be held at 0.

The scan flops (SDFH) have only an inverting output, and the data is inverted
at each flop along a chain. A chain of even length returns its pattern true at
``scan_out`` and a chain of odd length returns it inverted.

.. table:: Chains in the scan shift check (``make scan-shift``) on ``final-4``

   ======  ===========  ==========  ===============
   chains  clock        flops each  at ``scan_out``
   ======  ===========  ==========  ===============
   0 to 5  ``clk``      1,278       true
   6       ``axi_clk``  179         inverted
   7       ``axi_clk``  181         inverted
   ======  ===========  ==========  ===============

A full load of the longest chains takes 1,278 shift cycles, 12.8 µs at
100 MHz. The block is signed off in the functional and shift modes only. No
separate capture mode was timed.

SRAM models
-----------

Both SRAM macros (``fakeram7_64x256`` and ``fakeram_256x128``) have only a
typical Liberty view, and the same view stands in at SS and FF. To cover the
missing corners, the constraints derate the macros by 10% (0.90 early, 1.10
late), twice the 5% of the cells. The 218 ps read latency is therefore timed as
about 240 ps at the late end. Every figure that depends on these models is an
estimate. On ``final-4`` those are:

* The worst hold slack of the block, +3.0 ps at FF in ``signoff-4``, which ends
  at a write data pin of bank W6.
* The macro power and the IR drop above.

Revisions
---------

The base revision is the one described here. In it ``CTRL.PAUSE`` and
``STATUS.HALTED`` (bit 8 of each) are reserved and read 0, and a write to
``PAUSE`` is ignored.

The pause revision (``gemv_engine_eco``) adds ``CTRL.PAUSE``, which halts the
selector at the next 64-column boundary, and ``STATUS.HALTED``, which reports
the halt (*Barwon-GEMV interface*, section Pause). With ``PAUSE`` at 0 it is
cycle-exact with the base at every port. It is made by an ECO script on the
routed base database and keeps the pins, their order, the outline, the macros
and the clock tree, so the pin order, the supply pins and the clock figures
above hold for both revisions, within the ECO's own figures in the README.
The three new flops hang on existing clock leaves. The ``axi_clk`` flop joins
chain 6 or 7 and the two ``clk`` flops join chains 0 to 5, each just ahead of
the base flop nearest to it. A chain that gains an odd number of flops
changes its polarity at ``scan_out``, so the chip's test patterns must come
from the revision's own netlist. Both revisions ship, each with its own views
from ``make handoff``.
