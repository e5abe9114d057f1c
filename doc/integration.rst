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
that ``make handoff`` writes, and the section Timing views below gives what the
chip must add to them.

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

Timing views
------------

``make handoff`` writes a Liberty timing model of each revision at SS, TT and
FF with OpenROAD's ``write_timing_model``, one corner to a session, from the
final database and its SPEF. Each input has setup and hold arcs against its
clock pin, each output one clock-to-output arc, and each clock pin the latest
and earliest arrival at its registers (``max_clock_tree_path`` and
``min_clock_tree_path``). The models are written from the functional SDC
without ``set_driving_cell`` and ``set_load``. With the loads in, the tool
counted each output's 4 fF or 10 fF into its arc at every load of the table,
so the load that the chip puts there came on top. Release 1.1's views gave
``r_valid`` 515.0 ps at 10 fF and SS, where flat timing gives 488.7 ps, and the
views of ``handoff-4`` give 487.3 ps.

The arcs carry the nominal delays of the corner. ``write_timing_model``
applies neither the 5% derates nor the clock uncertainty of the SDC. In run
``handoff-3`` the models written with and without them were the same byte for
byte at SS and FF, even with the uncertainty raised to 100 ps and 50 ps, and at
every input and clock pin they equal flat timing of the same database with
both taken out, to 0.001 ps. An output has a single arc, from its latest path,
and the top uses it for hold too.

The chip must therefore add the figures below to what it reads from the views.
Each figure is what flat timing of the block with the derates and uncertainty
of sign-off adds to the arc of the view, at the loads of sign-off (4 fF, and
10 fF on the result stream), rounded up to 0.1 ps. At an input the setup and
hold figures are the extra setup and hold time that flat timing asks for. At
an output the setup figure is how much later the output settles than the arc
says, and the hold figure how much earlier it can change. Every figure holds
the uncertainty of 27 ps for setup and 8 ps for hold, so a chip whose own
constraints already put that uncertainty on these paths counts it once. The
chip's setup and hold slack on each port path, read with the views, must be at
least the figure of the port at that corner.

For example, the views give ``w_valid`` a setup time of -105.5 ps at SS. Flat
timing with the derates gives -83.1 ps, and with the uncertainty 49.4 ps must be
added. For ``r_valid`` the view gives 487.3 ps at 10 fF. Flat timing settles it
at 513.1 ps with the derates and lets it change from 428.5 ps, so 52.9 ps are
added for setup and 61.5 ps for hold.

The hold figures of the outputs are larger than those of the inputs because
they also cover the spread between the latest and the earliest path of the
output, which the single arc cannot show (11.6 to 31.0 ps at SS without the
derates). The setup figure of ``w_ready`` also holds 15.6 ps at SS that the
view misses on the long last wire inside the block (3.8 ps or less at the other
outputs).

The clock figures give how much later the latest register and how much
earlier the earliest register are clocked than the clock tree arcs say.

The tables are the base revision's. They are generated by
``flow/handoff_margins.py`` from the views and flat port timing of
``handoff-4`` (``make handoff-doc RUN=name`` writes them), and ``make handoff``
fails when a level's views no longer give them. The line after the tables
gives how far the pause revision's figures lie above them at worst. Each
revision's own figures are in ``gemv_engine.margins`` among its hand-off views.

.. Generated by flow/handoff_margins.py from the views and flat port timing of run handoff-4, level gemv_engine. Do not edit.

.. table:: Figures to add to the arcs of each port, in ps (``handoff-4``)

   ====================  =====  =====  =====  =====  =====  =====
   port                  SS            TT            FF
   --------------------  ------------  ------------  ------------
   \                     setup   hold  setup   hold  setup   hold
   ====================  =====  =====  =====  =====  =====  =====
   ``w_data[0]``          48.1   29.8   42.5   24.0   39.3   20.7
   ``w_data[1]``          46.9   28.7   41.7   23.2   38.7   20.1
   ``w_data[2]``          46.9   28.7   41.7   23.2   38.7   20.1
   ``w_data[3]``          48.7   30.4   42.9   24.4   39.7   21.0
   ``w_data[4]``          47.6   29.4   42.2   23.7   39.2   20.5
   ``w_data[5]``          48.4   30.1   42.7   24.2   39.5   20.9
   ``w_data[6]``          47.8   29.6   42.3   23.8   39.2   20.6
   ``w_data[7]``          48.7   30.3   42.8   24.3   39.6   20.9
   ``w_data[8]``          49.1   30.8   43.2   24.6   39.8   21.2
   ``w_data[9]``          48.6   30.3   42.8   24.3   39.6   21.0
   ``w_data[10]``         48.2   29.9   42.6   24.1   39.4   20.8
   ``w_data[11]``         48.6   30.3   42.8   24.3   39.6   20.9
   ``w_data[12]``         49.5   31.2   43.4   24.9   40.0   21.3
   ``w_data[13]``         49.0   30.7   43.1   24.5   39.8   21.1
   ``w_data[14]``         47.9   29.6   42.3   23.8   39.2   20.6
   ``w_data[15]``         47.8   29.5   42.3   23.7   39.2   20.5
   ``w_data[16]``         48.0   29.7   42.4   23.9   39.3   20.7
   ``w_data[17]``         47.0   28.7   41.7   23.2   38.8   20.1
   ``w_data[18]``         46.9   28.6   41.7   23.2   38.7   20.1
   ``w_data[19]``         47.3   29.0   41.9   23.4   38.9   20.3
   ``w_data[20]``         46.9   28.6   41.6   23.1   38.7   20.1
   ``w_data[21]``         49.1   30.7   43.1   24.6   39.8   21.2
   ``w_data[22]``         49.3   31.0   43.4   24.8   40.0   21.4
   ``w_data[23]``         47.5   29.2   42.1   23.6   39.0   20.4
   ``w_data[24]``         47.1   28.9   41.8   23.3   38.9   20.2
   ``w_data[25]``         48.1   29.9   42.5   24.1   39.4   20.8
   ``w_data[26]``         47.6   29.4   42.2   23.8   39.2   20.6
   ``w_data[27]``         48.1   29.8   42.5   24.0   39.4   20.7
   ``w_data[28]``         48.6   30.3   42.9   24.3   39.6   21.0
   ``w_data[29]``         48.1   29.8   42.6   24.1   39.5   20.8
   ``w_data[30]``         47.1   28.9   41.8   23.3   38.9   20.2
   ``w_data[31]``         48.2   29.9   42.6   24.1   39.4   20.8
   ``w_data[32]``         47.5   29.3   42.1   23.6   39.0   20.4
   ``w_data[33]``         48.0   29.7   42.5   24.0   39.3   20.7
   ``w_data[34]``         47.3   29.0   41.9   23.4   38.9   20.3
   ``w_data[35]``         47.7   29.5   42.3   23.8   39.2   20.6
   ``w_data[36]``         48.3   30.1   42.7   24.2   39.5   20.9
   ``w_data[37]``         48.7   30.3   42.8   24.3   39.6   20.9
   ``w_data[38]``         49.3   30.9   43.3   24.7   39.9   21.3
   ``w_data[39]``         49.2   30.9   43.3   24.8   40.0   21.3
   ``w_data[40]``         48.6   30.3   42.8   24.2   39.5   20.9
   ``w_data[41]``         49.0   30.7   43.2   24.6   39.9   21.2
   ``w_data[42]``         47.8   29.5   42.3   23.8   39.2   20.6
   ``w_data[43]``         47.9   29.6   42.4   23.9   39.3   20.6
   ``w_data[44]``         49.1   30.8   43.2   24.7   39.9   21.3
   ``w_data[45]``         49.0   30.7   43.1   24.6   39.8   21.2
   ``w_data[46]``         48.8   30.6   43.1   24.6   39.8   21.2
   ``w_data[47]``         48.3   30.1   42.7   24.2   39.5   20.9
   ``w_data[48]``         47.8   29.5   42.2   23.7   39.2   20.5
   ``w_data[49]``         48.5   30.2   42.8   24.3   39.6   20.9
   ``w_data[50]``         48.1   29.8   42.5   24.0   39.4   20.7
   ``w_data[51]``         47.7   29.4   42.2   23.7   39.1   20.5
   ``w_data[52]``         48.7   30.4   42.9   24.4   39.7   21.0
   ``w_data[53]``         47.8   29.5   42.3   23.8   39.2   20.6
   ``w_data[54]``         48.0   29.7   42.4   23.9   39.3   20.6
   ``w_data[55]``         49.2   30.9   43.3   24.8   40.0   21.3
   ``w_data[56]``         48.1   29.8   42.5   23.9   39.3   20.7
   ``w_data[57]``         48.4   30.1   42.7   24.2   39.5   20.9
   ``w_data[58]``         48.0   29.7   42.4   23.9   39.3   20.6
   ``w_data[59]``         48.1   29.8   42.5   24.0   39.4   20.7
   ``w_data[60]``         47.5   29.2   42.1   23.6   39.0   20.4
   ``w_data[61]``         47.9   29.6   42.3   23.8   39.2   20.6
   ``w_data[62]``         48.0   29.8   42.4   23.9   39.3   20.7
   ``w_data[63]``         49.0   30.7   43.1   24.6   39.8   21.2
   ``w_data[64]``         48.2   29.9   42.6   24.1   39.4   20.8
   ``w_data[65]``         47.9   29.6   42.3   23.8   39.2   20.6
   ``w_data[66]``         47.8   29.5   42.2   23.7   39.1   20.5
   ``w_data[67]``         48.6   30.3   42.8   24.3   39.6   20.9
   ``w_data[68]``         48.0   29.7   42.4   23.9   39.3   20.7
   ``w_data[69]``         49.2   30.9   43.3   24.8   39.9   21.3
   ``w_data[70]``         47.8   29.5   42.2   23.7   39.2   20.5
   ``w_data[71]``         48.3   30.0   42.7   24.2   39.5   20.9
   ``w_data[72]``         47.9   29.6   42.3   23.8   39.2   20.6
   ``w_data[73]``         48.6   30.3   42.8   24.3   39.6   20.9
   ``w_data[74]``         48.6   30.3   42.8   24.3   39.6   21.0
   ``w_data[75]``         49.1   30.8   43.2   24.7   39.9   21.2
   ``w_data[76]``         48.5   30.2   42.8   24.2   39.5   20.9
   ``w_data[77]``         48.6   30.3   42.8   24.2   39.5   20.9
   ``w_data[78]``         48.6   30.3   42.8   24.2   39.5   20.9
   ``w_data[79]``         48.5   30.1   42.7   24.2   39.5   20.8
   ``w_data[80]``         48.8   30.5   42.9   24.4   39.6   21.0
   ``w_data[81]``         48.1   29.8   42.5   24.0   39.4   20.7
   ``w_data[82]``         48.4   30.1   42.7   24.2   39.5   20.9
   ``w_data[83]``         48.3   30.0   42.6   24.1   39.4   20.8
   ``w_data[84]``         47.9   29.6   42.3   23.7   39.1   20.5
   ``w_data[85]``         48.7   30.4   42.9   24.3   39.6   21.0
   ``w_data[86]``         48.1   29.8   42.5   24.0   39.3   20.7
   ``w_data[87]``         48.2   29.9   42.6   24.1   39.4   20.8
   ``w_data[88]``         48.9   30.6   43.0   24.5   39.8   21.1
   ``w_data[89]``         48.4   30.1   42.7   24.1   39.5   20.8
   ``w_data[90]``         47.9   29.6   42.4   23.9   39.3   20.6
   ``w_data[91]``         49.0   30.7   43.1   24.6   39.8   21.2
   ``w_data[92]``         49.3   31.0   43.4   24.9   40.1   21.4
   ``w_data[93]``         49.2   30.9   43.2   24.7   39.9   21.3
   ``w_data[94]``         47.9   29.6   42.4   23.9   39.3   20.6
   ``w_data[95]``         47.3   29.0   42.0   23.5   39.0   20.3
   ``w_data[96]``         49.2   30.8   43.2   24.6   39.8   21.2
   ``w_data[97]``         48.7   30.4   42.9   24.3   39.6   20.9
   ``w_data[98]``         48.5   30.2   42.8   24.2   39.5   20.9
   ``w_data[99]``         48.1   29.8   42.5   23.9   39.3   20.7
   ``w_data[100]``        47.8   29.5   42.3   23.8   39.2   20.6
   ``w_data[101]``        48.3   30.0   42.6   24.1   39.4   20.8
   ``w_data[102]``        48.7   30.5   42.9   24.4   39.7   21.0
   ``w_data[103]``        48.7   30.4   42.9   24.4   39.7   21.0
   ``w_data[104]``        49.1   30.8   43.2   24.7   39.9   21.2
   ``w_data[105]``        48.8   30.5   43.0   24.4   39.7   21.1
   ``w_data[106]``        48.7   30.4   42.9   24.4   39.6   21.0
   ``w_data[107]``        47.9   29.6   42.3   23.8   39.2   20.5
   ``w_data[108]``        48.5   30.2   42.7   24.2   39.5   20.8
   ``w_data[109]``        48.8   30.5   42.9   24.4   39.7   21.0
   ``w_data[110]``        47.8   29.5   42.3   23.8   39.2   20.5
   ``w_data[111]``        48.2   29.9   42.5   24.0   39.4   20.7
   ``w_data[112]``        48.2   29.9   42.5   24.0   39.4   20.7
   ``w_data[113]``        48.8   30.5   43.0   24.5   39.7   21.1
   ``w_data[114]``        48.8   30.5   43.0   24.4   39.7   21.1
   ``w_data[115]``        49.0   30.7   43.1   24.6   39.8   21.2
   ``w_data[116]``        48.4   30.1   42.7   24.2   39.5   20.8
   ``w_data[117]``        49.1   30.7   43.1   24.6   39.8   21.1
   ``w_data[118]``        48.1   29.8   42.4   23.9   39.3   20.6
   ``w_data[119]``        48.4   30.1   42.7   24.1   39.5   20.8
   ``w_data[120]``        48.0   29.7   42.4   23.9   39.3   20.6
   ``w_data[121]``        48.6   30.3   42.7   24.2   39.5   20.8
   ``w_data[122]``        48.7   30.4   42.9   24.3   39.6   20.9
   ``w_data[123]``        48.9   30.6   43.0   24.5   39.8   21.1
   ``w_data[124]``        48.2   29.9   42.6   24.0   39.4   20.7
   ``w_data[125]``        48.7   30.4   42.9   24.4   39.6   21.0
   ``w_data[126]``        48.0   29.7   42.4   23.9   39.3   20.6
   ``w_data[127]``        48.7   30.4   42.8   24.3   39.6   20.9
   ``w_data[128]``        48.3   30.0   42.6   24.1   39.4   20.8
   ``w_data[129]``        48.0   29.7   42.4   23.9   39.3   20.6
   ``w_data[130]``        47.8   29.5   42.2   23.7   39.1   20.5
   ``w_data[131]``        47.7   29.4   42.1   23.6   39.1   20.4
   ``w_data[132]``        47.6   29.3   42.1   23.6   39.0   20.4
   ``w_data[133]``        48.0   29.7   42.4   23.9   39.3   20.6
   ``w_data[134]``        48.0   29.7   42.4   23.9   39.3   20.6
   ``w_data[135]``        47.6   29.3   42.1   23.6   39.0   20.4
   ``w_data[136]``        48.4   30.1   42.7   24.2   39.5   20.8
   ``w_data[137]``        47.9   29.6   42.3   23.8   39.2   20.6
   ``w_data[138]``        48.5   30.2   42.7   24.2   39.5   20.9
   ``w_data[139]``        47.2   28.9   41.8   23.3   38.8   20.2
   ``w_data[140]``        48.9   30.6   43.0   24.5   39.7   21.1
   ``w_data[141]``        49.0   30.7   43.1   24.6   39.8   21.1
   ``w_data[142]``        47.6   29.3   42.1   23.6   39.1   20.4
   ``w_data[143]``        47.5   29.2   42.1   23.5   39.0   20.4
   ``w_data[144]``        49.1   30.8   43.2   24.6   39.9   21.2
   ``w_data[145]``        47.5   29.2   42.0   23.5   39.0   20.4
   ``w_data[146]``        48.9   30.6   43.0   24.5   39.7   21.1
   ``w_data[147]``        49.1   30.8   43.2   24.6   39.9   21.2
   ``w_data[148]``        49.0   30.7   43.1   24.6   39.8   21.1
   ``w_data[149]``        49.0   30.7   43.1   24.6   39.8   21.1
   ``w_data[150]``        47.6   29.3   42.1   23.6   39.1   20.4
   ``w_data[151]``        47.3   29.0   41.9   23.3   38.9   20.2
   ``w_data[152]``        47.9   29.6   42.3   23.8   39.2   20.6
   ``w_data[153]``        47.6   29.3   42.1   23.6   39.1   20.4
   ``w_data[154]``        48.7   30.4   42.9   24.3   39.6   21.0
   ``w_data[155]``        47.7   29.4   42.2   23.7   39.1   20.5
   ``w_data[156]``        47.2   28.9   41.9   23.4   38.9   20.2
   ``w_data[157]``        47.4   29.1   42.0   23.4   38.9   20.3
   ``w_data[158]``        46.6   28.4   41.5   23.0   38.6   19.9
   ``w_data[159]``        46.8   28.5   41.6   23.1   38.7   20.0
   ``w_data[160]``        47.5   29.2   42.0   23.5   39.0   20.3
   ``w_data[161]``        47.8   29.5   42.2   23.7   39.2   20.5
   ``w_data[162]``        48.1   29.8   42.5   23.9   39.3   20.7
   ``w_data[163]``        47.6   29.3   42.1   23.6   39.1   20.4
   ``w_data[164]``        47.3   29.0   41.9   23.4   38.9   20.2
   ``w_data[165]``        47.2   28.9   41.9   23.3   38.9   20.2
   ``w_data[166]``        47.4   29.1   42.0   23.5   38.9   20.3
   ``w_data[167]``        47.8   29.5   42.2   23.7   39.2   20.5
   ``w_data[168]``        47.1   28.9   41.8   23.3   38.8   20.2
   ``w_data[169]``        48.1   29.8   42.5   24.0   39.3   20.7
   ``w_data[170]``        48.2   29.9   42.5   24.0   39.4   20.7
   ``w_data[171]``        47.8   29.5   42.2   23.7   39.2   20.5
   ``w_data[172]``        48.1   29.8   42.5   24.0   39.4   20.7
   ``w_data[173]``        47.5   29.2   42.0   23.5   39.0   20.4
   ``w_data[174]``        47.9   29.6   42.3   23.8   39.2   20.6
   ``w_data[175]``        48.2   29.9   42.6   24.1   39.4   20.8
   ``w_data[176]``        47.9   29.6   42.4   23.9   39.3   20.6
   ``w_data[177]``        47.5   29.2   42.0   23.5   39.0   20.4
   ``w_data[178]``        47.7   29.4   42.2   23.7   39.1   20.5
   ``w_data[179]``        47.3   29.0   41.9   23.4   38.9   20.3
   ``w_data[180]``        47.1   28.8   41.8   23.3   38.8   20.2
   ``w_data[181]``        46.8   28.5   41.6   23.1   38.7   20.0
   ``w_data[182]``        47.2   28.9   41.8   23.3   38.8   20.2
   ``w_data[183]``        47.2   28.9   41.8   23.3   38.8   20.2
   ``w_data[184]``        47.5   29.2   42.0   23.5   39.0   20.4
   ``w_data[185]``        47.1   28.9   41.8   23.3   38.8   20.2
   ``w_data[186]``        47.5   29.2   42.1   23.5   39.0   20.4
   ``w_data[187]``        46.8   28.5   41.6   23.1   38.7   20.0
   ``w_data[188]``        47.5   29.2   42.0   23.5   39.0   20.4
   ``w_data[189]``        47.0   28.7   41.7   23.2   38.8   20.1
   ``w_data[190]``        47.5   29.2   42.0   23.5   39.0   20.3
   ``w_data[191]``        47.2   28.9   41.9   23.4   38.9   20.2
   ``w_data[192]``        47.3   29.0   41.9   23.4   38.9   20.2
   ``w_data[193]``        47.3   29.0   41.9   23.4   38.9   20.3
   ``w_data[194]``        47.8   29.4   42.2   23.7   39.1   20.5
   ``w_data[195]``        49.6   31.2   43.5   24.9   40.1   21.4
   ``w_data[196]``        50.5   32.1   44.1   25.6   40.6   21.9
   ``w_data[197]``        50.3   31.9   44.0   25.4   40.5   21.8
   ``w_data[198]``        49.3   30.9   43.3   24.7   40.0   21.3
   ``w_data[199]``        49.1   30.7   43.1   24.6   39.8   21.2
   ``w_data[200]``        48.5   30.2   42.7   24.2   39.5   20.9
   ``w_data[201]``        48.2   29.8   42.5   23.9   39.3   20.7
   ``w_data[202]``        48.0   29.7   42.4   23.9   39.3   20.6
   ``w_data[203]``        48.3   30.0   42.6   24.1   39.4   20.8
   ``w_data[204]``        49.3   31.0   43.3   24.8   39.9   21.3
   ``w_data[205]``        48.4   30.1   42.7   24.2   39.5   20.9
   ``w_data[206]``        48.7   30.3   42.8   24.3   39.6   20.9
   ``w_data[207]``        48.5   30.1   42.7   24.2   39.5   20.9
   ``w_data[208]``        48.2   29.9   42.5   24.0   39.4   20.7
   ``w_data[209]``        48.9   30.6   43.0   24.5   39.7   21.1
   ``w_data[210]``        48.6   30.3   42.8   24.3   39.6   20.9
   ``w_data[211]``        48.4   30.1   42.7   24.1   39.5   20.8
   ``w_data[212]``        48.4   30.1   42.7   24.2   39.5   20.9
   ``w_data[213]``        48.7   30.3   42.8   24.3   39.6   20.9
   ``w_data[214]``        47.6   29.3   42.1   23.6   39.1   20.5
   ``w_data[215]``        47.8   29.5   42.3   23.8   39.2   20.5
   ``w_data[216]``        48.5   30.2   42.8   24.3   39.6   20.9
   ``w_data[217]``        47.2   28.9   41.9   23.4   38.9   20.3
   ``w_data[218]``        48.5   30.2   42.7   24.2   39.5   20.9
   ``w_data[219]``        48.0   29.7   42.5   24.0   39.3   20.7
   ``w_data[220]``        47.2   28.9   41.9   23.4   38.9   20.3
   ``w_data[221]``        47.7   29.4   42.2   23.7   39.1   20.5
   ``w_data[222]``        48.5   30.2   42.8   24.3   39.6   20.9
   ``w_data[223]``        48.7   30.4   42.9   24.4   39.7   21.0
   ``w_data[224]``        48.6   30.3   42.9   24.4   39.7   21.0
   ``w_data[225]``        47.6   29.4   42.2   23.7   39.1   20.5
   ``w_data[226]``        48.1   29.8   42.5   24.0   39.4   20.7
   ``w_data[227]``        47.9   29.6   42.3   23.8   39.2   20.6
   ``w_data[228]``        48.3   30.0   42.6   24.1   39.4   20.8
   ``w_data[229]``        49.5   31.2   43.5   24.9   40.1   21.4
   ``w_data[230]``        48.5   30.2   42.8   24.3   39.6   20.9
   ``w_data[231]``        48.1   29.8   42.5   23.9   39.3   20.7
   ``w_data[232]``        48.1   29.7   42.4   23.9   39.3   20.6
   ``w_data[233]``        48.9   30.6   43.0   24.5   39.7   21.1
   ``w_data[234]``        48.0   29.7   42.4   23.9   39.3   20.7
   ``w_data[235]``        49.2   30.9   43.3   24.8   40.0   21.3
   ``w_data[236]``        48.3   30.0   42.6   24.0   39.4   20.7
   ``w_data[237]``        47.9   29.7   42.4   23.9   39.3   20.7
   ``w_data[238]``        49.8   31.5   43.7   25.2   40.3   21.6
   ``w_data[239]``        48.1   29.9   42.5   24.0   39.4   20.8
   ``w_data[240]``        48.4   30.1   42.7   24.2   39.6   20.9
   ``w_data[241]``        47.3   29.0   42.0   23.4   38.9   20.3
   ``w_data[242]``        47.6   29.3   42.2   23.7   39.1   20.5
   ``w_data[243]``        48.0   29.8   42.5   24.0   39.3   20.7
   ``w_data[244]``        47.1   28.9   41.8   23.3   38.9   20.2
   ``w_data[245]``        48.3   30.0   42.7   24.2   39.6   20.9
   ``w_data[246]``        47.1   28.8   41.8   23.3   38.8   20.2
   ``w_data[247]``        48.0   29.8   42.5   24.0   39.4   20.7
   ``w_data[248]``        48.4   30.1   42.7   24.2   39.6   20.9
   ``w_data[249]``        47.5   29.2   42.1   23.6   39.0   20.4
   ``w_data[250]``        48.1   29.8   42.5   24.0   39.4   20.8
   ``w_data[251]``        47.7   29.4   42.2   23.7   39.1   20.5
   ``w_data[252]``        47.3   29.0   41.9   23.4   38.9   20.3
   ``w_data[253]``        47.9   29.6   42.4   23.8   39.3   20.6
   ``w_data[254]``        47.3   29.1   42.0   23.5   39.0   20.3
   ``w_data[255]``        47.8   29.5   42.3   23.8   39.2   20.6
   ``w_last``             50.5   30.9   44.4   24.8   41.0   21.5
   ``w_ready``            68.5   43.9   56.4   33.0   49.6   26.9
   ``w_valid``            49.4   29.9   43.5   24.2   40.2   20.9
   ``a_data[0]``          50.5   32.3   44.2   25.8   40.8   22.2
   ``a_data[1]``          49.5   31.3   43.6   25.1   40.3   21.7
   ``a_data[2]``          50.3   32.0   44.1   25.6   40.7   22.1
   ``a_data[3]``          49.2   31.0   43.3   24.8   40.0   21.4
   ``a_data[4]``          50.0   31.7   43.9   25.4   40.5   21.8
   ``a_data[5]``          51.8   33.6   45.2   26.7   41.5   23.0
   ``a_data[6]``          52.2   34.0   45.5   27.0   41.7   23.1
   ``a_data[7]``          51.9   33.7   45.2   26.8   41.6   23.0
   ``a_data[8]``          50.2   32.0   44.1   25.6   40.6   22.0
   ``a_data[9]``          50.1   31.9   44.0   25.5   40.5   21.9
   ``a_data[10]``         50.5   32.3   44.3   25.8   40.8   22.2
   ``a_data[11]``         49.2   31.0   43.4   24.9   40.1   21.5
   ``a_data[12]``         49.3   31.1   43.5   25.0   40.2   21.6
   ``a_data[13]``         50.3   32.0   44.1   25.6   40.6   22.0
   ``a_data[14]``         49.0   30.8   43.2   24.8   40.0   21.4
   ``a_data[15]``         49.0   30.8   43.2   24.7   40.0   21.4
   ``a_data[16]``         50.6   32.3   44.4   25.9   41.0   22.4
   ``a_data[17]``         50.2   32.0   44.0   25.5   40.6   21.9
   ``a_data[18]``         49.2   31.0   43.4   24.9   40.2   21.5
   ``a_data[19]``         49.4   31.2   43.6   25.1   40.3   21.7
   ``a_data[20]``         49.4   31.2   43.6   25.1   40.3   21.7
   ``a_data[21]``         50.3   32.0   44.1   25.6   40.7   22.1
   ``a_data[22]``         50.4   32.1   44.2   25.8   40.8   22.2
   ``a_data[23]``         49.6   31.3   43.6   25.2   40.3   21.7
   ``a_data[24]``         49.6   31.4   43.7   25.3   40.4   21.8
   ``a_data[25]``         49.4   31.2   43.5   25.0   40.2   21.6
   ``a_data[26]``         49.4   31.2   43.5   25.0   40.2   21.6
   ``a_data[27]``         51.4   33.2   44.9   26.5   41.3   22.7
   ``a_data[28]``         49.8   31.6   43.8   25.4   40.5   21.9
   ``a_data[29]``         49.3   31.1   43.5   25.0   40.2   21.6
   ``a_data[30]``         50.8   32.6   44.5   26.1   41.0   22.4
   ``a_data[31]``         52.9   34.7   46.0   27.6   42.2   23.6
   ``a_data[32]``         51.4   33.2   44.9   26.4   41.3   22.7
   ``a_data[33]``         52.0   33.8   45.3   26.9   41.6   23.0
   ``a_data[34]``         51.9   33.6   45.2   26.7   41.5   22.9
   ``a_data[35]``         51.6   33.4   45.2   26.7   41.6   23.0
   ``a_data[36]``         51.9   33.7   45.3   26.9   41.6   23.1
   ``a_data[37]``         51.5   33.4   45.1   26.7   41.6   23.0
   ``a_data[38]``         52.9   34.7   46.1   27.6   42.2   23.6
   ``a_data[39]``         51.6   33.5   45.1   26.7   41.5   22.9
   ``a_data[40]``         50.9   32.7   44.7   26.2   41.2   22.6
   ``a_data[41]``         53.3   35.1   46.4   28.0   42.5   23.9
   ``a_data[42]``         52.0   33.8   45.3   26.9   41.6   23.0
   ``a_data[43]``         51.7   33.5   45.1   26.7   41.5   22.9
   ``a_data[44]``         51.4   33.2   44.9   26.5   41.4   22.8
   ``a_data[45]``         52.2   34.0   45.6   27.2   41.9   23.3
   ``a_data[46]``         49.8   31.6   43.7   25.3   40.3   21.7
   ``a_data[47]``         50.3   32.0   44.0   25.6   40.6   22.0
   ``a_data[48]``         49.7   31.5   43.7   25.2   40.3   21.7
   ``a_data[49]``         50.1   31.9   44.0   25.5   40.5   21.9
   ``a_data[50]``         50.5   32.3   44.3   25.8   40.8   22.2
   ``a_data[51]``         50.8   32.6   44.5   26.1   41.0   22.4
   ``a_data[52]``         50.8   32.6   44.5   26.0   40.9   22.4
   ``a_data[53]``         51.8   33.6   45.2   26.8   41.5   23.0
   ``a_data[54]``         49.8   31.6   43.8   25.3   40.4   21.8
   ``a_data[55]``         51.3   33.1   44.8   26.4   41.2   22.6
   ``a_data[56]``         51.3   33.1   44.9   26.4   41.3   22.7
   ``a_data[57]``         51.2   33.0   44.8   26.3   41.3   22.7
   ``a_data[58]``         51.7   33.5   45.1   26.6   41.5   22.9
   ``a_data[59]``         51.0   32.9   44.8   26.3   41.2   22.7
   ``a_data[60]``         51.4   33.2   44.9   26.5   41.3   22.8
   ``a_data[61]``         51.8   33.5   45.1   26.7   41.5   22.9
   ``a_data[62]``         52.4   34.2   45.6   27.2   41.9   23.3
   ``a_data[63]``         53.2   35.0   46.3   27.8   42.4   23.8
   ``a_data[64]``         51.4   33.2   44.9   26.5   41.3   22.7
   ``a_data[65]``         51.3   33.0   44.8   26.3   41.2   22.6
   ``a_data[66]``         51.7   33.5   45.1   26.6   41.4   22.8
   ``a_data[67]``         52.6   34.5   45.8   27.4   42.0   23.5
   ``a_data[68]``         51.9   33.7   45.3   26.9   41.6   23.1
   ``a_data[69]``         51.8   33.6   45.2   26.7   41.5   22.9
   ``a_data[70]``         53.7   35.5   46.6   28.2   42.6   24.1
   ``a_data[71]``         51.9   33.7   45.3   26.8   41.6   23.1
   ``a_data[72]``         51.1   32.9   44.7   26.3   41.2   22.6
   ``a_data[73]``         51.5   33.2   44.9   26.4   41.3   22.7
   ``a_data[74]``         50.1   31.9   44.0   25.5   40.6   22.0
   ``a_data[75]``         49.7   31.5   43.7   25.2   40.3   21.7
   ``a_data[76]``         50.5   32.3   44.2   25.8   40.7   22.1
   ``a_data[77]``         49.4   31.3   43.6   25.1   40.3   21.7
   ``a_data[78]``         49.9   31.7   43.9   25.4   40.5   21.9
   ``a_data[79]``         51.4   33.2   44.9   26.5   41.3   22.7
   ``a_data[80]``         51.3   33.1   44.8   26.4   41.2   22.7
   ``a_data[81]``         50.0   31.8   43.9   25.4   40.5   21.9
   ``a_data[82]``         50.5   32.3   44.3   25.9   40.8   22.2
   ``a_data[83]``         50.2   32.0   44.1   25.6   40.7   22.1
   ``a_data[84]``         52.0   33.8   45.3   26.9   41.6   23.0
   ``a_data[85]``         51.2   32.9   44.7   26.3   41.2   22.6
   ``a_data[86]``         51.0   32.8   44.6   26.1   41.0   22.4
   ``a_data[87]``         52.4   34.2   45.6   27.2   41.9   23.3
   ``a_data[88]``         51.5   33.3   45.0   26.5   41.4   22.8
   ``a_data[89]``         51.6   33.4   45.0   26.6   41.4   22.8
   ``a_data[90]``         51.8   33.6   45.2   26.8   41.5   23.0
   ``a_data[91]``         53.6   35.4   46.6   28.1   42.6   24.0
   ``a_data[92]``         52.4   34.2   45.7   27.2   41.9   23.4
   ``a_data[93]``         51.5   33.3   45.0   26.6   41.4   22.8
   ``a_data[94]``         51.1   32.9   44.7   26.2   41.1   22.5
   ``a_data[95]``         51.2   33.0   44.8   26.3   41.2   22.6
   ``a_data[96]``         52.1   33.9   45.4   27.0   41.7   23.1
   ``a_data[97]``         52.3   34.2   45.6   27.2   41.9   23.3
   ``a_data[98]``         53.4   35.2   46.3   27.9   42.4   23.8
   ``a_data[99]``         51.3   33.1   44.8   26.4   41.2   22.7
   ``a_data[100]``        50.7   32.4   44.3   25.8   40.8   22.2
   ``a_data[101]``        51.5   33.3   44.9   26.4   41.3   22.7
   ``a_data[102]``        51.0   32.7   44.6   26.1   41.0   22.5
   ``a_data[103]``        50.6   32.4   44.3   25.9   40.9   22.3
   ``a_data[104]``        51.8   33.6   45.2   26.7   41.5   22.9
   ``a_data[105]``        51.4   33.2   44.9   26.4   41.2   22.6
   ``a_data[106]``        50.6   32.4   44.3   25.8   40.8   22.2
   ``a_data[107]``        51.4   33.1   44.8   26.4   41.2   22.6
   ``a_data[108]``        49.8   31.6   43.7   25.2   40.3   21.7
   ``a_data[109]``        50.1   31.9   44.0   25.5   40.5   21.9
   ``a_data[110]``        50.0   31.7   43.8   25.4   40.4   21.8
   ``a_data[111]``        50.6   32.4   44.3   25.9   40.8   22.2
   ``a_data[112]``        51.1   32.9   44.6   26.2   41.1   22.5
   ``a_data[113]``        51.3   33.1   44.8   26.3   41.2   22.6
   ``a_data[114]``        51.5   33.3   44.9   26.5   41.3   22.7
   ``a_data[115]``        51.6   33.4   45.0   26.6   41.4   22.8
   ``a_data[116]``        51.7   33.5   45.1   26.7   41.5   22.9
   ``a_data[117]``        51.2   33.0   44.8   26.3   41.2   22.6
   ``a_data[118]``        51.8   33.6   45.2   26.7   41.5   23.0
   ``a_data[119]``        52.0   33.8   45.3   26.9   41.6   23.0
   ``a_data[120]``        53.4   35.3   46.4   28.0   42.5   23.9
   ``a_data[121]``        51.6   33.4   45.1   26.6   41.4   22.9
   ``a_data[122]``        51.6   33.4   45.1   26.6   41.4   22.8
   ``a_data[123]``        52.9   34.7   46.0   27.5   42.1   23.5
   ``a_data[124]``        51.9   33.7   45.3   26.8   41.6   23.0
   ``a_data[125]``        53.9   35.7   46.7   28.3   42.8   24.2
   ``a_data[126]``        52.1   33.9   45.5   27.0   41.7   23.2
   ``a_data[127]``        51.3   33.1   44.9   26.5   41.4   22.8
   ``a_last``             49.7   31.5   43.8   25.4   40.5   22.0
   ``a_ready``            58.6   57.6   50.0   42.7   45.3   34.6
   ``a_valid``            50.2   29.9   44.1   24.1   40.6   20.9
   ``r_data[0]``          51.3   50.0   44.8   37.4   41.1   30.4
   ``r_data[1]``          49.6   48.6   43.6   36.6   40.2   29.7
   ``r_data[2]``          50.5   48.2   44.3   36.4   40.8   29.6
   ``r_data[3]``          49.8   49.5   43.7   37.1   40.4   30.1
   ``r_data[4]``          51.2   50.2   44.7   37.6   41.0   30.6
   ``r_data[5]``          50.0   49.1   43.9   36.8   40.5   30.1
   ``r_data[6]``          49.4   48.9   43.5   36.9   40.1   29.9
   ``r_data[7]``          51.6   50.0   45.0   37.3   41.2   30.3
   ``r_data[8]``          51.7   49.9   45.0   37.2   41.2   30.3
   ``r_data[9]``          50.8   49.5   44.5   37.3   41.0   30.2
   ``r_data[10]``         50.1   48.8   44.1   36.6   40.6   29.8
   ``r_data[11]``         50.7   49.7   44.4   37.2   40.9   30.2
   ``r_data[12]``         49.9   48.4   43.8   36.6   40.3   29.7
   ``r_data[13]``         49.7   49.7   43.7   37.2   40.4   30.4
   ``r_data[14]``         49.3   48.9   43.4   36.7   40.1   29.9
   ``r_data[15]``         50.4   48.1   44.2   36.4   40.7   29.6
   ``r_data[16]``         51.2   49.8   44.7   37.1   41.1   30.1
   ``r_data[17]``         50.2   49.4   44.1   37.0   40.7   30.0
   ``r_data[18]``         49.7   48.4   43.7   36.7   40.3   29.8
   ``r_data[19]``         50.7   48.2   44.4   36.4   40.9   29.5
   ``r_data[20]``         49.5   48.9   43.6   36.8   40.2   30.0
   ``r_data[21]``         50.7   49.7   44.5   37.2   40.9   30.3
   ``r_data[22]``         49.7   48.6   43.6   36.6   40.3   29.6
   ``r_data[23]``         50.5   49.7   44.2   37.2   40.7   30.3
   ``r_data[24]``         50.4   50.2   44.2   37.5   40.7   30.5
   ``r_data[25]``         51.6   50.6   45.0   37.7   41.2   30.6
   ``r_data[26]``         49.9   48.4   43.8   36.5   40.3   29.5
   ``r_data[27]``         50.8   49.3   44.4   37.0   40.9   30.1
   ``r_data[28]``         50.5   49.3   44.2   37.2   40.7   30.2
   ``r_data[29]``         50.4   48.8   44.1   36.6   40.6   29.6
   ``r_data[30]``         51.3   50.0   44.8   37.3   41.1   30.3
   ``r_data[31]``         50.7   48.7   44.3   36.9   40.8   29.8
   ``r_data[32]``         50.2   49.1   44.0   36.9   40.6   29.9
   ``r_data[33]``         50.0   48.5   43.9   36.6   40.5   29.6
   ``r_data[34]``         49.8   48.4   43.7   36.6   40.3   29.7
   ``r_data[35]``         50.3   49.0   44.1   36.9   40.7   29.8
   ``r_data[36]``         50.2   49.9   44.0   37.5   40.5   30.3
   ``r_data[37]``         49.6   48.9   43.6   36.8   40.2   29.9
   ``r_data[38]``         50.3   49.0   44.1   36.8   40.7   30.0
   ``r_data[39]``         49.6   49.2   43.6   36.9   40.2   30.0
   ``r_data[40]``         51.4   50.1   44.9   37.5   41.2   30.4
   ``r_data[41]``         50.7   49.4   44.4   37.3   40.8   30.2
   ``r_data[42]``         49.2   49.0   43.3   36.9   40.0   29.8
   ``r_data[43]``         50.9   48.7   44.5   36.8   40.9   29.8
   ``r_data[44]``         49.5   48.8   43.5   36.8   40.2   29.8
   ``r_data[45]``         50.0   48.5   43.9   36.5   40.4   29.7
   ``r_data[46]``         50.4   48.7   44.2   36.8   40.7   29.7
   ``r_data[47]``         50.8   49.1   44.4   37.2   40.9   30.1
   ``r_data[48]``         49.8   48.7   43.8   36.8   40.4   29.8
   ``r_data[49]``         50.3   48.4   44.1   36.6   40.6   29.7
   ``r_data[50]``         50.3   47.8   44.1   36.1   40.6   29.3
   ``r_data[51]``         49.6   48.8   43.6   36.6   40.3   29.7
   ``r_data[52]``         51.9   50.1   45.2   37.5   41.5   30.4
   ``r_data[53]``         50.4   49.2   44.1   37.0   40.6   29.9
   ``r_data[54]``         50.3   48.9   44.1   36.8   40.6   29.8
   ``r_data[55]``         50.2   50.2   44.0   37.5   40.5   30.5
   ``r_data[56]``         51.5   49.2   44.9   37.1   41.2   30.0
   ``r_data[57]``         51.3   48.6   44.8   36.8   41.2   29.6
   ``r_data[58]``         50.6   49.5   44.3   37.2   40.8   30.0
   ``r_data[59]``         50.8   49.4   44.5   37.1   40.9   30.1
   ``r_data[60]``         49.8   48.4   43.7   36.7   40.3   29.7
   ``r_data[61]``         49.7   48.6   43.6   36.5   40.2   29.7
   ``r_data[62]``         49.7   48.7   43.6   36.7   40.2   29.6
   ``r_data[63]``         51.0   49.7   44.6   37.2   40.9   30.2
   ``r_last``             51.4   51.7   44.9   39.0   41.2   31.5
   ``r_ready``            53.5   28.9   46.9   23.6   43.2   20.7
   ``r_valid``            52.9   61.5   45.9   44.7   42.0   36.1
   ``s_axi_araddr[2]``    68.3   31.7   57.8   25.3   51.9   21.6
   ``s_axi_araddr[3]``    67.3   31.8   57.2   25.4   51.5   21.6
   ``s_axi_araddr[4]``    63.9   36.2   53.7   28.5   47.8   24.0
   ``s_axi_araddr[5]``    63.4   34.4   53.2   27.2   47.4   22.9
   ``s_axi_araddr[6]``    56.4   31.4   48.3   24.7   43.5   21.3
   ``s_axi_araddr[7]``    58.7   31.5   50.0   24.9   45.0   21.2
   ``s_axi_araddr[8]``    58.6   33.7   49.9   26.6   44.9   22.5
   ``s_axi_araddr[9]``    58.7   33.8   50.0   26.7   45.0   22.6
   ``s_axi_araddr[10]``   57.6   32.1   49.0   25.5   44.1   21.7
   ``s_axi_araddr[11]``   57.6   32.1   49.0   25.5   44.0   21.7
   ``s_axi_arready``      51.4   49.0   44.8   36.9   40.9   29.4
   ``s_axi_arvalid``      49.5   30.8   43.6   24.8   40.2   21.3
   ``s_axi_awaddr[2]``    60.6   29.9   51.3   24.1   46.2   20.7
   ``s_axi_awaddr[3]``    60.5   30.4   51.2   24.5   46.1   21.0
   ``s_axi_awaddr[4]``    54.6   30.6   47.0   24.6   42.6   21.2
   ``s_axi_awaddr[5]``    55.7   31.2   47.6   25.2   43.0   21.7
   ``s_axi_awaddr[6]``    61.8   30.7   51.8   24.6   46.2   21.0
   ``s_axi_awaddr[7]``    60.9   31.8   51.3   25.4   45.8   21.7
   ``s_axi_awaddr[8]``    60.3   33.5   50.8   26.8   45.4   22.9
   ``s_axi_awaddr[9]``    60.3   33.4   50.8   26.8   45.4   22.9
   ``s_axi_awaddr[10]``   59.8   32.9   50.5   26.4   45.2   22.6
   ``s_axi_awaddr[11]``   60.0   33.1   50.6   26.6   45.2   22.7
   ``s_axi_awready``      54.5   58.0   47.0   43.5   42.6   34.6
   ``s_axi_awvalid``      52.2   33.3   45.5   26.6   41.6   22.7
   ``s_axi_bready``       49.5   30.7   43.5   24.6   40.1   21.1
   ``s_axi_bresp[1]``     50.2   45.0   43.9   34.0   40.3   27.4
   ``s_axi_bvalid``       50.6   46.9   44.2   35.4   40.6   28.7
   ``s_axi_rdata[0]``     50.2   48.1   43.8   35.6   40.1   28.4
   ``s_axi_rdata[1]``     49.8   48.8   43.6   36.1   40.0   28.7
   ``s_axi_rdata[2]``     50.3   48.6   44.0   35.9   40.3   28.7
   ``s_axi_rdata[3]``     51.0   47.9   44.4   35.6   40.5   28.4
   ``s_axi_rdata[4]``     51.1   48.1   44.4   35.8   40.6   28.5
   ``s_axi_rdata[5]``     50.8   48.4   44.2   35.8   40.5   28.5
   ``s_axi_rdata[6]``     50.4   48.3   44.0   35.8   40.3   28.7
   ``s_axi_rdata[7]``     49.6   48.8   43.5   36.1   39.9   28.8
   ``s_axi_rdata[8]``     51.0   48.3   44.3   35.7   40.6   28.6
   ``s_axi_rdata[9]``     50.0   48.3   43.7   35.7   40.0   28.6
   ``s_axi_rdata[10]``    50.6   48.0   44.1   35.6   40.4   28.4
   ``s_axi_rdata[11]``    50.5   48.0   44.1   35.6   40.4   28.6
   ``s_axi_rdata[12]``    50.2   48.4   43.8   35.8   40.2   28.8
   ``s_axi_rdata[13]``    50.3   48.4   43.9   35.9   40.2   28.7
   ``s_axi_rdata[14]``    50.7   48.7   44.2   36.3   40.4   29.0
   ``s_axi_rdata[15]``    50.2   48.4   43.8   35.8   40.2   28.7
   ``s_axi_rready``       49.7   30.7   43.6   24.6   40.1   21.1
   ``s_axi_rresp[1]``     50.8   45.0   44.3   34.1   40.6   27.5
   ``s_axi_rvalid``       50.2   45.5   44.0   34.3   40.3   27.8
   ``s_axi_wdata[0]``     63.1   29.5   53.5   24.1   48.0   20.8
   ``s_axi_wdata[1]``     63.1   29.3   53.2   23.8   47.6   20.6
   ``s_axi_wdata[2]``     64.5   29.8   54.3   24.0   48.6   20.6
   ``s_axi_wdata[3]``     65.0   30.0   54.9   24.2   49.3   20.8
   ``s_axi_wdata[4]``     61.3   29.9   51.9   23.8   46.5   20.5
   ``s_axi_wdata[5]``     63.4   29.1   53.5   23.6   47.8   20.4
   ``s_axi_wdata[6]``     60.5   29.3   51.4   23.8   46.2   20.6
   ``s_axi_wdata[7]``     60.8   30.2   51.4   24.2   46.1   20.9
   ``s_axi_wdata[8]``     62.4   30.0   52.3   24.1   46.6   20.8
   ``s_axi_wdata[9]``     62.5   29.9   52.3   23.7   46.5   20.5
   ``s_axi_wdata[10]``    62.6   29.8   52.5   23.7   46.7   20.5
   ``s_axi_wdata[11]``    63.1   30.3   52.8   24.0   47.0   20.8
   ``s_axi_wdata[12]``    60.1   30.4   50.8   24.5   45.5   20.9
   ``s_axi_wdata[13]``    60.0   30.0   50.7   24.0   45.4   20.6
   ``s_axi_wdata[14]``    61.2   30.1   51.5   24.2   46.0   20.9
   ``s_axi_wdata[15]``    62.4   30.3   52.3   24.4   46.5   21.0
   ``s_axi_wdata[16]``    59.1   37.1   50.1   28.8   44.9   24.2
   ``s_axi_wdata[17]``    59.0   37.0   50.0   28.8   44.9   24.1
   ``s_axi_wdata[18]``    58.9   36.8   49.9   28.7   44.8   24.1
   ``s_axi_wdata[19]``    59.3   37.2   50.2   28.9   45.1   24.3
   ``s_axi_wdata[20]``    59.1   37.0   50.1   28.8   45.0   24.2
   ``s_axi_wdata[21]``    59.0   36.9   50.0   28.7   44.9   24.1
   ``s_axi_wdata[22]``    59.1   37.0   50.1   28.8   45.0   24.2
   ``s_axi_wdata[23]``    59.2   37.1   50.1   28.9   45.0   24.2
   ``s_axi_wdata[24]``    58.2   36.4   49.5   28.4   44.5   23.9
   ``s_axi_wdata[25]``    58.2   36.4   49.4   28.4   44.4   23.8
   ``s_axi_wdata[26]``    57.9   36.1   49.3   28.2   44.3   23.7
   ``s_axi_wdata[27]``    57.9   36.1   49.2   28.1   44.3   23.7
   ``s_axi_wdata[28]``    57.8   36.0   49.2   28.1   44.3   23.6
   ``s_axi_wdata[29]``    57.8   35.9   49.1   28.0   44.2   23.6
   ``s_axi_wdata[30]``    57.6   35.8   49.0   27.9   44.2   23.5
   ``s_axi_wdata[31]``    58.1   36.4   49.4   28.3   44.4   23.8
   ``s_axi_wready``       55.1   59.8   47.4   44.7   42.9   35.6
   ``s_axi_wstrb[0]``     65.6   30.5   54.8   25.2   48.7   21.6
   ``s_axi_wstrb[1]``     58.6   31.9   49.8   25.4   44.8   21.8
   ``s_axi_wstrb[2]``     56.9   34.9   48.6   27.4   43.9   23.1
   ``s_axi_wstrb[3]``     55.3   33.6   47.5   26.5   43.1   22.4
   ``s_axi_wvalid``       50.5   31.6   44.3   25.4   40.6   21.7
   ``scan_in[0]``         44.4   26.2   40.2   21.8   37.9   19.3
   ``scan_in[1]``         45.2   27.2   40.8   22.4   38.3   19.8
   ``scan_in[2]``         47.5   29.2   42.5   24.0   39.7   21.1
   ``scan_in[3]``         49.1   30.9   43.3   24.8   40.0   21.4
   ``scan_in[4]``         48.8   30.6   43.0   24.5   39.8   21.2
   ``scan_in[5]``         49.8   31.6   43.8   25.3   40.4   21.8
   ``scan_in[6]``         47.5   28.9   42.2   23.5   39.1   20.3
   ``scan_in[7]``         48.5   30.2   42.8   24.2   39.4   20.7
   ``scan_out[0]``        53.2   51.0   46.2   38.9   42.4   31.6
   ``scan_out[1]``        50.9   51.0   44.5   38.7   41.0   31.8
   ``scan_out[2]``        50.1   49.7   44.0   37.4   40.6   30.7
   ``scan_out[3]``        51.4   53.0   44.8   39.5   41.1   32.1
   ``scan_out[4]``        52.1   48.0   45.2   36.1   41.5   29.4
   ``scan_out[5]``        52.0   49.5   45.5   37.8   41.8   31.2
   ``scan_out[6]``        51.4   45.0   44.8   34.1   41.0   27.8
   ``scan_out[7]``        51.7   49.8   45.0   37.4   41.1   30.3
   ====================  =====  =====  =====  =====  =====  =====

.. table:: Register clock arrivals beyond the clock tree arcs, in ps (``handoff-4``)

   ===========  =====  =====  =====  =====  =====  =====
   clock        SS            TT            FF
   -----------  ------------  ------------  ------------
   \             late  early   late  early   late  early
   ===========  =====  =====  =====  =====  =====  =====
   ``axi_clk``   16.7   15.6   12.3   11.6    9.8    9.3
   ``clk``       18.1   11.8   13.8    9.2   11.4    7.7
   ===========  =====  =====  =====  =====  =====  =====

``axi_rst_n`` and ``rst_n`` have setup arcs in the views but no clocked path in sign-off, so they have no figure.

For the level ``gemv_engine_eco`` the figures of the same run lie at most 1.2 ps above these.

.. End of the generated port figures.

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
