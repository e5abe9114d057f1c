Barwon-GEMV integration notes
=============================

The accelerator places ``gemv_engine`` 192 times as a hard block. Each
instance is a die of 172.26 µm by 257.31 µm, taller than wide, around a core of
170.10 µm by 255.15 µm that holds the logic and the twelve SRAM macros. The
clocks, resets, register port and scan enter on the north edge, the weight and
activation streams on the west edge, and the results leave on the east edge.
The function, ports and registers are given in *Barwon-GEMV specification* and
*Barwon-GEMV interface*. Figures below are those of the base revision, signed
off in run ``release-3`` (release 1.2) on its database, unless another run or
database is named.

Pins
----

Pins are placed by edge, following the data flow inside the block. On the west
and east edges they stand in a band from 4 µm above the bank columns to 4 µm
below the top of the core, next to the stream input registers and the result
buffer. Every bus keeps its bit order along its edge.

.. table:: Pins of ``release-3``, positions in µm from the lower left corner of the die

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
is 6.2 ps at FF in ``release-3``), so the chip must deliver the two edges to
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

   ===========  ======  ===========  =================  ==============
   clock        corner  sign-off     clock-tree         register skew
                        (release-3)  check (release-3)  (check)
   ===========  ======  ===========  =================  ==============
   ``clk``      SS      297.8        307.5              93.0
   ``clk``      TT      223.2        not measured       not measured
   ``clk``      FF      180.8        185.4              56.8
   ``axi_clk``  SS      312.0        319.2              11.6
   ``axi_clk``  TT      230.6        not measured       not measured
   ``axi_clk``  FF      183.1        186.3              4.3
   ===========  ======  ===========  =================  ==============

The FF figures of the check come from the same script run at FF on the
database of ``release-3`` with its SPEF (``make clock-trees-ff``). The skew is the spread between the earliest
and the latest register. Registers at the ports are closer together. In
``release-3`` they lie within 34.9 ps of the mean on ``clk`` (limit 45.5 ps,
5% of the period) and within 5.0 ps on ``axi_clk`` at SS. The worst slew at a
clock pin is 38.5 ps at TT (limit 60 ps).

For example, to give the weight stream its full budget at SS, the chip must
clock the neighbouring DMA registers 297.8 ps after the ``clk`` edge reaches the
pin of the block, and 180.8 ps after it at FF.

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
  and the vectors must be loaded again before a job that is requested after
  the reset. A start that is pending stays pending and is taken after the
  reset, and its job reads the SRAMs as the reset left them, a frame cut by
  the reset included.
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

For example, in ``handoff-4`` on release 1.1's layout, the views give
``w_valid`` a setup time of -105.5 ps at SS. Flat
timing with the derates gives -83.1 ps, and with the uncertainty 49.4 ps must be
added. For ``r_valid`` the view gives 487.3 ps at 10 fF. Flat timing settles it
at 513.1 ps with the derates and lets it change from 428.5 ps, so 52.9 ps are
added for setup and 61.5 ps for hold.

The hold figures of the outputs are larger than those of the inputs because
they also cover the spread between the latest and the earliest path of the
output, which the single arc cannot show (11.6 to 31.0 ps at SS without the
derates in ``release-3``). The largest is that of ``w_ready``, 179.5 ps at SS
in ``handoff-8``: each stream's ready is its register gated by the core's
registered reset (specification, section Resets), and the reset's path to the
port is much longer than the register's.

The clock figures give how much later the latest register and how much
earlier the earliest register are clocked than the clock tree arcs say.

The tables are the base revision's. They are generated by
``flow/handoff_margins.py`` from the views and flat port timing of
``handoff-8`` (``make handoff-doc RUN=name`` writes them), and ``make handoff``
fails when a level's views no longer give them. Run with every level, it adds
a line after the tables that gives how far each revision's figures lie above
them at worst. Each revision's own figures are in ``gemv_engine.margins``
among its hand-off views.

.. Generated by flow/handoff_margins.py from the views and flat port timing of run handoff-8, level gemv_engine. Do not edit.

.. table:: Figures to add to the arcs of each port, in ps (``handoff-8``)

   ====================  =====  =====  =====  =====  =====  =====
   port                  SS            TT            FF
   --------------------  ------------  ------------  ------------
   \                     setup   hold  setup   hold  setup   hold
   ====================  =====  =====  =====  =====  =====  =====
   ``w_data[0]``          47.4   29.1   42.0   23.4   38.9   20.3
   ``w_data[1]``          51.1   32.6   44.5   25.8   40.8   22.1
   ``w_data[2]``          52.6   34.2   45.5   26.9   41.5   22.8
   ``w_data[3]``          47.9   29.7   42.3   23.8   39.2   20.6
   ``w_data[4]``          51.6   33.1   44.8   26.2   41.1   22.3
   ``w_data[5]``          48.0   29.8   42.4   23.9   39.3   20.6
   ``w_data[6]``          51.4   32.9   44.7   26.0   40.9   22.2
   ``w_data[7]``          51.7   33.2   44.9   26.2   41.1   22.4
   ``w_data[8]``          51.6   33.1   44.8   26.2   41.1   22.4
   ``w_data[9]``          51.8   33.3   44.9   26.3   41.2   22.4
   ``w_data[10]``         51.5   33.1   44.7   26.1   41.0   22.3
   ``w_data[11]``         47.7   29.5   42.2   23.7   39.2   20.5
   ``w_data[12]``         51.6   33.1   44.8   26.2   41.0   22.3
   ``w_data[13]``         46.6   28.4   41.4   22.9   38.5   19.9
   ``w_data[14]``         46.8   28.5   41.5   23.0   38.6   20.0
   ``w_data[15]``         46.9   28.6   41.6   23.1   38.6   20.0
   ``w_data[16]``         46.8   28.5   41.5   23.0   38.6   20.0
   ``w_data[17]``         47.0   28.8   41.7   23.2   38.8   20.2
   ``w_data[18]``         51.7   33.2   44.9   26.2   41.1   22.4
   ``w_data[19]``         47.1   28.8   41.7   23.2   38.8   20.1
   ``w_data[20]``         47.2   28.9   41.8   23.3   38.8   20.2
   ``w_data[21]``         51.1   32.6   44.4   25.8   40.8   22.1
   ``w_data[22]``         52.1   33.7   45.2   26.6   41.3   22.6
   ``w_data[23]``         51.6   33.2   44.8   26.2   41.1   22.3
   ``w_data[24]``         51.5   33.1   44.8   26.1   41.0   22.3
   ``w_data[25]``         51.3   32.8   44.6   25.9   40.9   22.2
   ``w_data[26]``         51.7   33.3   44.9   26.3   41.1   22.4
   ``w_data[27]``         51.3   32.8   44.6   25.9   40.9   22.2
   ``w_data[28]``         47.2   29.0   41.9   23.4   38.9   20.2
   ``w_data[29]``         51.8   33.4   45.0   26.3   41.2   22.4
   ``w_data[30]``         51.9   33.4   45.0   26.4   41.2   22.5
   ``w_data[31]``         51.4   32.9   44.7   26.0   41.0   22.2
   ``w_data[32]``         51.8   33.3   44.9   26.3   41.1   22.4
   ``w_data[33]``         47.9   29.7   42.3   23.8   39.2   20.5
   ``w_data[34]``         47.5   29.2   42.0   23.5   38.9   20.3
   ``w_data[35]``         48.0   29.7   42.4   23.8   39.2   20.6
   ``w_data[36]``         47.3   29.0   41.9   23.3   38.8   20.2
   ``w_data[37]``         47.6   29.3   42.1   23.6   39.0   20.4
   ``w_data[38]``         47.4   29.1   42.0   23.4   38.9   20.3
   ``w_data[39]``         48.2   30.0   42.5   24.1   39.4   20.7
   ``w_data[40]``         47.2   28.9   41.8   23.3   38.8   20.2
   ``w_data[41]``         51.6   33.2   44.8   26.2   41.1   22.3
   ``w_data[42]``         47.9   29.6   42.3   23.8   39.2   20.6
   ``w_data[43]``         47.6   29.4   42.1   23.6   39.1   20.4
   ``w_data[44]``         47.9   29.7   42.3   23.8   39.2   20.5
   ``w_data[45]``         48.1   29.8   42.4   23.9   39.3   20.6
   ``w_data[46]``         47.6   29.3   42.1   23.6   39.0   20.4
   ``w_data[47]``         48.4   30.2   42.7   24.2   39.4   20.8
   ``w_data[48]``         47.4   29.2   42.0   23.5   39.0   20.3
   ``w_data[49]``         51.5   33.0   44.7   26.1   41.0   22.2
   ``w_data[50]``         51.5   33.1   44.7   26.1   41.0   22.3
   ``w_data[51]``         47.8   29.5   42.2   23.7   39.1   20.5
   ``w_data[52]``         51.5   33.0   44.7   26.1   41.0   22.3
   ``w_data[53]``         48.2   30.0   42.5   24.0   39.4   20.7
   ``w_data[54]``         48.1   29.9   42.5   24.0   39.3   20.7
   ``w_data[55]``         48.1   29.9   42.5   24.0   39.3   20.7
   ``w_data[56]``         47.9   29.7   42.3   23.8   39.2   20.6
   ``w_data[57]``         48.0   29.8   42.4   23.9   39.3   20.7
   ``w_data[58]``         48.4   30.2   42.7   24.2   39.5   20.9
   ``w_data[59]``         48.3   30.1   42.6   24.1   39.4   20.8
   ``w_data[60]``         47.7   29.5   42.2   23.7   39.1   20.5
   ``w_data[61]``         47.4   29.2   42.0   23.5   39.0   20.3
   ``w_data[62]``         47.4   29.2   42.0   23.5   39.0   20.3
   ``w_data[63]``         47.5   29.2   42.0   23.5   39.0   20.3
   ``w_data[64]``         47.7   29.4   42.2   23.7   39.1   20.5
   ``w_data[65]``         47.9   29.7   42.3   23.8   39.2   20.6
   ``w_data[66]``         48.2   29.9   42.5   24.0   39.3   20.7
   ``w_data[67]``         47.9   29.7   42.3   23.8   39.2   20.6
   ``w_data[68]``         51.3   32.8   44.6   25.9   40.9   22.1
   ``w_data[69]``         47.1   28.8   41.7   23.2   38.8   20.1
   ``w_data[70]``         47.7   29.5   42.2   23.7   39.1   20.5
   ``w_data[71]``         47.8   29.5   42.2   23.7   39.1   20.5
   ``w_data[72]``         47.0   28.7   41.7   23.2   38.8   20.1
   ``w_data[73]``         51.6   33.2   44.8   26.2   41.0   22.3
   ``w_data[74]``         51.7   33.3   44.9   26.3   41.1   22.4
   ``w_data[75]``         47.6   29.4   42.1   23.6   39.0   20.4
   ``w_data[76]``         47.1   28.8   41.7   23.2   38.8   20.1
   ``w_data[77]``         47.6   29.4   42.1   23.6   39.0   20.4
   ``w_data[78]``         48.0   29.7   42.4   23.9   39.2   20.6
   ``w_data[79]``         51.3   32.9   44.6   26.0   40.9   22.2
   ``w_data[80]``         47.7   29.5   42.2   23.7   39.1   20.5
   ``w_data[81]``         47.4   29.1   42.0   23.5   39.0   20.3
   ``w_data[82]``         47.5   29.2   42.0   23.5   39.0   20.4
   ``w_data[83]``         47.5   29.2   42.0   23.5   39.0   20.4
   ``w_data[84]``         47.5   29.3   42.1   23.6   39.0   20.4
   ``w_data[85]``         47.8   29.6   42.3   23.8   39.2   20.5
   ``w_data[86]``         47.7   29.5   42.2   23.7   39.1   20.5
   ``w_data[87]``         47.3   29.0   41.9   23.4   38.9   20.3
   ``w_data[88]``         47.8   29.5   42.2   23.7   39.1   20.5
   ``w_data[89]``         51.4   33.0   44.7   26.1   41.0   22.3
   ``w_data[90]``         47.5   29.2   42.0   23.5   38.9   20.3
   ``w_data[91]``         51.4   33.0   44.7   26.1   41.0   22.3
   ``w_data[92]``         51.1   32.6   44.5   25.8   40.8   22.1
   ``w_data[93]``         51.7   33.3   44.9   26.3   41.1   22.4
   ``w_data[94]``         47.2   28.9   41.8   23.3   38.8   20.2
   ``w_data[95]``         47.5   29.2   42.0   23.5   39.0   20.4
   ``w_data[96]``         47.3   29.1   41.9   23.4   38.9   20.3
   ``w_data[97]``         47.5   29.3   42.0   23.5   39.0   20.4
   ``w_data[98]``         47.2   29.0   41.9   23.4   38.9   20.2
   ``w_data[99]``         51.3   32.9   44.6   26.0   41.0   22.2
   ``w_data[100]``        47.2   29.0   41.8   23.3   38.9   20.2
   ``w_data[101]``        47.6   29.3   42.1   23.6   39.0   20.4
   ``w_data[102]``        47.2   28.9   41.8   23.3   38.9   20.2
   ``w_data[103]``        47.7   29.5   42.2   23.7   39.1   20.5
   ``w_data[104]``        47.3   29.0   41.9   23.4   38.9   20.2
   ``w_data[105]``        47.5   29.2   42.0   23.5   39.0   20.4
   ``w_data[106]``        47.4   29.1   41.9   23.4   38.9   20.3
   ``w_data[107]``        47.2   29.0   41.9   23.4   38.9   20.2
   ``w_data[108]``        48.0   29.8   42.4   23.9   39.2   20.6
   ``w_data[109]``        47.2   28.9   41.8   23.3   38.8   20.2
   ``w_data[110]``        47.4   29.2   42.0   23.5   38.9   20.3
   ``w_data[111]``        47.7   29.4   42.2   23.7   39.1   20.5
   ``w_data[112]``        51.4   33.0   44.7   26.0   40.9   22.2
   ``w_data[113]``        47.3   29.1   41.9   23.4   38.9   20.3
   ``w_data[114]``        47.9   29.7   42.4   23.8   39.2   20.6
   ``w_data[115]``        47.7   29.5   42.2   23.7   39.1   20.5
   ``w_data[116]``        47.6   29.4   42.2   23.7   39.1   20.5
   ``w_data[117]``        47.5   29.3   42.1   23.6   39.0   20.4
   ``w_data[118]``        47.2   29.0   41.9   23.4   38.9   20.2
   ``w_data[119]``        51.5   33.0   44.7   26.1   41.0   22.3
   ``w_data[120]``        51.4   32.9   44.7   26.0   40.9   22.2
   ``w_data[121]``        51.4   32.9   44.7   26.0   40.9   22.2
   ``w_data[122]``        51.7   33.3   44.9   26.3   41.1   22.4
   ``w_data[123]``        51.4   33.0   44.7   26.0   41.0   22.2
   ``w_data[124]``        51.1   32.7   44.5   25.9   40.8   22.1
   ``w_data[125]``        51.9   33.4   45.0   26.4   41.2   22.5
   ``w_data[126]``        51.4   32.9   44.7   26.0   41.0   22.2
   ``w_data[127]``        51.4   32.9   44.7   26.0   41.0   22.2
   ``w_data[128]``        51.6   33.2   44.8   26.2   41.1   22.4
   ``w_data[129]``        51.4   32.9   44.7   26.0   41.0   22.2
   ``w_data[130]``        47.3   29.0   41.9   23.4   38.9   20.3
   ``w_data[131]``        51.4   33.0   44.7   26.0   41.0   22.2
   ``w_data[132]``        47.2   29.0   41.9   23.4   38.9   20.2
   ``w_data[133]``        47.3   29.1   41.9   23.5   38.9   20.3
   ``w_data[134]``        47.5   29.3   42.1   23.6   39.1   20.4
   ``w_data[135]``        47.2   28.9   41.9   23.3   38.9   20.2
   ``w_data[136]``        51.3   32.8   44.6   25.9   40.9   22.2
   ``w_data[137]``        51.1   32.6   44.5   25.8   40.8   22.1
   ``w_data[138]``        51.0   32.6   44.4   25.8   40.8   22.0
   ``w_data[139]``        47.2   28.9   41.8   23.3   38.8   20.2
   ``w_data[140]``        46.8   28.6   41.6   23.1   38.7   20.1
   ``w_data[141]``        46.9   28.6   41.6   23.1   38.7   20.1
   ``w_data[142]``        47.1   28.8   41.7   23.2   38.8   20.2
   ``w_data[143]``        47.1   28.8   41.8   23.3   38.8   20.2
   ``w_data[144]``        47.0   28.7   41.7   23.2   38.7   20.1
   ``w_data[145]``        46.8   28.5   41.5   23.0   38.6   20.0
   ``w_data[146]``        46.7   28.4   41.5   22.9   38.6   19.9
   ``w_data[147]``        46.8   28.5   41.5   23.0   38.6   20.0
   ``w_data[148]``        46.7   28.5   41.5   23.0   38.6   20.0
   ``w_data[149]``        46.9   28.6   41.6   23.1   38.7   20.1
   ``w_data[150]``        46.7   28.5   41.5   23.0   38.6   20.0
   ``w_data[151]``        46.8   28.5   41.6   23.0   38.6   20.0
   ``w_data[152]``        46.7   28.4   41.5   23.0   38.6   20.0
   ``w_data[153]``        46.8   28.5   41.6   23.0   38.6   20.0
   ``w_data[154]``        46.8   28.5   41.5   23.0   38.6   20.0
   ``w_data[155]``        46.7   28.4   41.5   23.0   38.6   20.0
   ``w_data[156]``        46.8   28.5   41.5   23.0   38.6   20.0
   ``w_data[157]``        46.9   28.6   41.6   23.1   38.7   20.0
   ``w_data[158]``        46.9   28.6   41.6   23.1   38.7   20.0
   ``w_data[159]``        46.8   28.5   41.5   23.0   38.6   20.0
   ``w_data[160]``        46.8   28.6   41.6   23.1   38.7   20.0
   ``w_data[161]``        47.0   28.7   41.7   23.2   38.7   20.1
   ``w_data[162]``        46.7   28.4   41.5   23.0   38.6   19.9
   ``w_data[163]``        46.8   28.5   41.5   23.0   38.6   20.0
   ``w_data[164]``        47.0   28.7   41.7   23.2   38.8   20.1
   ``w_data[165]``        46.8   28.5   41.5   23.0   38.6   20.0
   ``w_data[166]``        46.8   28.6   41.6   23.1   38.7   20.0
   ``w_data[167]``        47.1   28.8   41.8   23.3   38.8   20.2
   ``w_data[168]``        46.9   28.6   41.6   23.1   38.7   20.0
   ``w_data[169]``        47.0   28.8   41.7   23.2   38.8   20.1
   ``w_data[170]``        51.2   32.7   44.5   25.9   40.9   22.1
   ``w_data[171]``        46.8   28.5   41.5   23.0   38.6   20.0
   ``w_data[172]``        46.9   28.6   41.6   23.1   38.7   20.0
   ``w_data[173]``        46.8   28.6   41.6   23.1   38.7   20.0
   ``w_data[174]``        47.1   28.9   41.8   23.3   38.8   20.2
   ``w_data[175]``        46.8   28.5   41.5   23.0   38.6   20.0
   ``w_data[176]``        50.7   32.2   44.2   25.5   40.6   21.8
   ``w_data[177]``        46.7   28.4   41.5   23.0   38.6   19.9
   ``w_data[178]``        46.8   28.5   41.6   23.0   38.6   20.0
   ``w_data[179]``        47.1   28.9   41.8   23.3   38.8   20.2
   ``w_data[180]``        47.0   28.7   41.7   23.2   38.7   20.1
   ``w_data[181]``        46.9   28.6   41.6   23.1   38.7   20.0
   ``w_data[182]``        51.1   32.6   44.5   25.8   40.8   22.1
   ``w_data[183]``        47.0   28.7   41.7   23.2   38.7   20.1
   ``w_data[184]``        51.2   32.8   44.6   25.9   40.9   22.2
   ``w_data[185]``        47.1   28.8   41.8   23.3   38.8   20.2
   ``w_data[186]``        50.9   32.4   44.3   25.7   40.7   22.0
   ``w_data[187]``        51.3   32.8   44.6   26.0   40.9   22.2
   ``w_data[188]``        51.3   32.8   44.6   26.0   40.9   22.2
   ``w_data[189]``        47.0   28.7   41.7   23.2   38.7   20.1
   ``w_data[190]``        47.0   28.8   41.7   23.2   38.8   20.1
   ``w_data[191]``        51.5   33.1   44.8   26.1   41.0   22.3
   ``w_data[192]``        46.9   28.6   41.6   23.1   38.7   20.0
   ``w_data[193]``        47.1   28.9   41.8   23.3   38.8   20.2
   ``w_data[194]``        46.9   28.6   41.6   23.1   38.7   20.0
   ``w_data[195]``        46.8   28.6   41.6   23.1   38.7   20.0
   ``w_data[196]``        47.1   28.8   41.7   23.2   38.8   20.1
   ``w_data[197]``        46.9   28.6   41.6   23.1   38.7   20.0
   ``w_data[198]``        47.3   29.0   41.9   23.4   38.9   20.3
   ``w_data[199]``        46.9   28.6   41.6   23.1   38.7   20.0
   ``w_data[200]``        47.1   28.9   41.8   23.3   38.8   20.2
   ``w_data[201]``        47.0   28.8   41.7   23.2   38.7   20.1
   ``w_data[202]``        47.0   28.7   41.7   23.2   38.7   20.1
   ``w_data[203]``        47.0   28.7   41.7   23.2   38.8   20.1
   ``w_data[204]``        47.0   28.8   41.7   23.2   38.8   20.1
   ``w_data[205]``        47.2   29.0   41.8   23.3   38.8   20.2
   ``w_data[206]``        51.6   33.2   44.9   26.2   41.1   22.4
   ``w_data[207]``        47.7   29.4   42.2   23.7   39.1   20.5
   ``w_data[208]``        47.4   29.1   42.0   23.5   39.0   20.3
   ``w_data[209]``        47.2   28.9   41.8   23.3   38.8   20.2
   ``w_data[210]``        47.5   29.2   42.0   23.5   39.0   20.4
   ``w_data[211]``        51.3   32.9   44.6   26.0   40.9   22.2
   ``w_data[212]``        51.5   33.1   44.8   26.1   41.0   22.3
   ``w_data[213]``        47.1   28.9   41.8   23.3   38.8   20.2
   ``w_data[214]``        51.2   32.8   44.6   25.9   40.9   22.2
   ``w_data[215]``        51.1   32.7   44.5   25.9   40.9   22.1
   ``w_data[216]``        51.2   32.8   44.6   25.9   40.9   22.2
   ``w_data[217]``        51.6   33.2   44.8   26.2   41.1   22.4
   ``w_data[218]``        51.4   33.0   44.7   26.1   41.0   22.3
   ``w_data[219]``        51.3   32.9   44.6   26.0   41.0   22.2
   ``w_data[220]``        51.4   33.0   44.7   26.1   41.0   22.3
   ``w_data[221]``        51.7   33.2   44.9   26.3   41.1   22.4
   ``w_data[222]``        51.5   33.0   44.7   26.1   41.0   22.3
   ``w_data[223]``        51.4   33.0   44.7   26.1   41.0   22.3
   ``w_data[224]``        52.2   33.7   45.2   26.6   41.4   22.7
   ``w_data[225]``        47.4   29.1   41.9   23.4   38.9   20.3
   ``w_data[226]``        51.8   33.4   45.0   26.4   41.2   22.5
   ``w_data[227]``        47.1   28.8   41.8   23.3   38.8   20.2
   ``w_data[228]``        51.2   32.7   44.5   25.9   40.9   22.1
   ``w_data[229]``        51.4   33.0   44.7   26.1   41.0   22.3
   ``w_data[230]``        47.3   29.0   41.9   23.3   38.9   20.2
   ``w_data[231]``        47.7   29.4   42.1   23.6   39.0   20.4
   ``w_data[232]``        47.2   28.9   41.8   23.3   38.8   20.1
   ``w_data[233]``        47.6   29.3   42.1   23.6   39.0   20.4
   ``w_data[234]``        47.3   29.0   41.9   23.4   38.8   20.2
   ``w_data[235]``        47.0   28.7   41.7   23.2   38.7   20.1
   ``w_data[236]``        47.4   29.1   41.9   23.4   38.9   20.2
   ``w_data[237]``        52.0   33.6   45.1   26.5   41.3   22.5
   ``w_data[238]``        47.5   29.2   42.0   23.5   39.0   20.4
   ``w_data[239]``        47.4   29.1   41.9   23.4   38.9   20.2
   ``w_data[240]``        47.3   29.0   41.9   23.4   38.8   20.2
   ``w_data[241]``        47.1   28.8   41.8   23.3   38.8   20.2
   ``w_data[242]``        47.8   29.5   42.2   23.7   39.1   20.4
   ``w_data[243]``        51.3   32.8   44.6   25.9   40.9   22.1
   ``w_data[244]``        51.9   33.5   45.0   26.4   41.2   22.5
   ``w_data[245]``        51.3   32.8   44.6   25.9   40.9   22.2
   ``w_data[246]``        51.6   33.1   44.8   26.2   41.0   22.3
   ``w_data[247]``        51.6   33.1   44.8   26.2   41.0   22.3
   ``w_data[248]``        51.1   32.7   44.5   25.9   40.8   22.1
   ``w_data[249]``        47.3   29.0   41.9   23.4   38.9   20.3
   ``w_data[250]``        51.3   32.8   44.6   25.9   40.9   22.2
   ``w_data[251]``        52.4   34.0   45.4   26.8   41.5   22.7
   ``w_data[252]``        51.5   33.0   44.7   26.1   41.0   22.3
   ``w_data[253]``        51.4   33.0   44.7   26.0   41.0   22.2
   ``w_data[254]``        47.4   29.1   42.0   23.5   38.9   20.3
   ``w_data[255]``        51.5   33.0   44.7   26.1   41.0   22.3
   ``w_last``             51.9   30.2   45.4   24.3   41.8   21.0
   ``w_ready``            60.9  179.5   52.3  135.2   47.4  110.1
   ``w_valid``            51.6   28.6   45.2   23.3   41.6   20.4
   ``a_data[0]``          52.2   33.8   45.3   26.7   41.6   22.9
   ``a_data[1]``          50.5   32.3   44.4   25.9   41.0   22.4
   ``a_data[2]``          50.6   32.3   44.4   25.9   41.0   22.4
   ``a_data[3]``          51.1   32.8   44.9   26.4   41.5   22.9
   ``a_data[4]``          50.5   32.3   44.3   25.8   40.9   22.3
   ``a_data[5]``          50.2   31.9   44.1   25.6   40.7   22.1
   ``a_data[6]``          53.0   34.8   45.9   27.5   42.1   23.5
   ``a_data[7]``          53.5   35.2   46.3   27.8   42.3   23.7
   ``a_data[8]``          52.4   34.1   45.5   27.0   41.8   23.1
   ``a_data[9]``          53.1   34.9   46.0   27.5   42.1   23.5
   ``a_data[10]``         49.8   31.6   43.5   25.0   40.0   21.4
   ``a_data[11]``         51.1   32.9   45.0   26.5   41.6   23.0
   ``a_data[12]``         53.9   35.6   46.5   28.0   42.4   23.8
   ``a_data[13]``         49.9   31.7   43.9   25.4   40.5   21.9
   ``a_data[14]``         49.6   31.4   43.7   25.2   40.3   21.7
   ``a_data[15]``         49.7   31.5   43.7   25.2   40.4   21.7
   ``a_data[16]``         50.0   31.7   43.9   25.4   40.5   21.9
   ``a_data[17]``         49.6   31.3   43.6   25.1   40.3   21.7
   ``a_data[18]``         50.4   32.2   44.3   25.8   40.9   22.2
   ``a_data[19]``         50.7   32.5   44.5   26.0   41.1   22.4
   ``a_data[20]``         50.0   31.7   43.9   25.4   40.5   21.9
   ``a_data[21]``         49.5   31.3   43.6   25.1   40.3   21.6
   ``a_data[22]``         49.8   31.5   43.7   25.2   40.4   21.8
   ``a_data[23]``         49.3   31.1   43.4   24.9   40.2   21.5
   ``a_data[24]``         49.0   30.8   43.3   24.7   40.0   21.4
   ``a_data[25]``         49.6   31.3   43.7   25.2   40.4   21.8
   ``a_data[26]``         49.8   31.6   43.8   25.3   40.4   21.8
   ``a_data[27]``         52.1   33.9   45.3   26.9   41.6   23.0
   ``a_data[28]``         49.8   31.6   43.8   25.3   40.4   21.8
   ``a_data[29]``         52.1   33.9   45.3   26.9   41.6   23.1
   ``a_data[30]``         52.2   34.0   45.4   27.0   41.7   23.1
   ``a_data[31]``         52.1   33.9   45.3   26.9   41.6   23.1
   ``a_data[32]``         52.0   33.7   45.3   26.8   41.6   23.0
   ``a_data[33]``         52.6   34.4   45.7   27.2   41.9   23.3
   ``a_data[34]``         52.2   34.0   45.4   26.9   41.7   23.1
   ``a_data[35]``         51.9   33.7   45.2   26.8   41.6   23.1
   ``a_data[36]``         52.6   34.4   45.7   27.3   41.9   23.4
   ``a_data[37]``         52.1   33.9   45.3   26.9   41.6   23.0
   ``a_data[38]``         51.9   33.7   45.3   26.8   41.6   23.1
   ``a_data[39]``         52.0   33.8   45.3   26.9   41.7   23.1
   ``a_data[40]``         52.0   33.9   45.3   26.9   41.7   23.1
   ``a_data[41]``         52.1   33.9   45.4   26.9   41.7   23.1
   ``a_data[42]``         52.3   34.1   45.5   27.1   41.8   23.2
   ``a_data[43]``         52.6   34.4   45.7   27.2   41.9   23.3
   ``a_data[44]``         52.3   34.1   45.5   27.0   41.7   23.1
   ``a_data[45]``         52.6   34.5   45.8   27.3   42.0   23.4
   ``a_data[46]``         52.8   34.6   45.8   27.4   42.1   23.5
   ``a_data[47]``         51.5   33.3   45.0   26.5   41.4   22.8
   ``a_data[48]``         52.6   34.4   45.7   27.3   42.0   23.4
   ``a_data[49]``         51.8   33.6   45.1   26.7   41.5   22.9
   ``a_data[50]``         52.2   34.0   45.4   26.9   41.7   23.1
   ``a_data[51]``         52.2   34.0   45.4   27.0   41.7   23.1
   ``a_data[52]``         52.3   34.1   45.4   27.0   41.7   23.1
   ``a_data[53]``         52.4   34.2   45.6   27.1   41.8   23.2
   ``a_data[54]``         52.8   34.6   45.8   27.4   42.0   23.4
   ``a_data[55]``         53.1   34.9   46.0   27.6   42.1   23.6
   ``a_data[56]``         52.7   34.4   45.7   27.3   41.9   23.4
   ``a_data[57]``         52.0   33.8   45.3   26.8   41.6   23.0
   ``a_data[58]``         52.0   33.8   45.2   26.8   41.5   23.0
   ``a_data[59]``         52.2   34.0   45.5   27.0   41.7   23.2
   ``a_data[60]``         52.4   34.2   45.6   27.1   41.8   23.2
   ``a_data[61]``         52.8   34.6   45.8   27.3   42.0   23.4
   ``a_data[62]``         52.1   33.9   45.4   26.9   41.7   23.1
   ``a_data[63]``         52.5   34.3   45.6   27.2   41.8   23.3
   ``a_data[64]``         52.7   34.5   45.7   27.3   41.9   23.4
   ``a_data[65]``         51.9   33.7   45.2   26.8   41.6   23.0
   ``a_data[66]``         52.0   33.8   45.2   26.8   41.5   22.9
   ``a_data[67]``         52.6   34.4   45.7   27.3   41.9   23.4
   ``a_data[68]``         52.0   33.8   45.3   26.8   41.6   23.0
   ``a_data[69]``         52.7   34.5   45.8   27.3   42.0   23.4
   ``a_data[70]``         52.7   34.5   45.8   27.3   42.0   23.4
   ``a_data[71]``         52.6   34.4   45.7   27.2   41.9   23.3
   ``a_data[72]``         52.7   34.5   45.7   27.3   42.0   23.4
   ``a_data[73]``         51.8   33.6   45.1   26.7   41.5   22.9
   ``a_data[74]``         51.9   33.7   45.2   26.8   41.5   23.0
   ``a_data[75]``         52.5   34.3   45.6   27.2   41.8   23.3
   ``a_data[76]``         51.8   33.6   45.1   26.7   41.5   22.9
   ``a_data[77]``         51.9   33.7   45.3   26.8   41.6   23.1
   ``a_data[78]``         51.6   33.4   45.1   26.6   41.5   22.9
   ``a_data[79]``         52.8   34.7   45.9   27.4   42.1   23.5
   ``a_data[80]``         52.0   33.8   45.3   26.8   41.6   23.0
   ``a_data[81]``         52.9   34.7   45.9   27.5   42.1   23.5
   ``a_data[82]``         52.6   34.4   45.7   27.3   41.9   23.4
   ``a_data[83]``         52.6   34.4   45.7   27.3   41.9   23.3
   ``a_data[84]``         51.6   33.4   45.0   26.6   41.4   22.8
   ``a_data[85]``         51.9   33.7   45.2   26.8   41.6   23.0
   ``a_data[86]``         52.8   34.6   45.9   27.5   42.1   23.5
   ``a_data[87]``         52.4   34.3   45.6   27.2   41.9   23.3
   ``a_data[88]``         52.6   34.4   45.7   27.3   42.0   23.4
   ``a_data[89]``         52.5   34.3   45.6   27.2   41.9   23.3
   ``a_data[90]``         52.6   34.4   45.7   27.3   42.0   23.4
   ``a_data[91]``         52.9   34.7   45.9   27.5   42.1   23.5
   ``a_data[92]``         52.1   33.9   45.4   27.0   41.8   23.2
   ``a_data[93]``         52.7   34.5   45.8   27.3   42.0   23.4
   ``a_data[94]``         52.1   33.9   45.4   27.0   41.8   23.2
   ``a_data[95]``         52.9   34.7   45.9   27.5   42.1   23.5
   ``a_data[96]``         51.9   33.7   45.2   26.8   41.6   23.1
   ``a_data[97]``         52.1   33.9   45.4   27.0   41.7   23.2
   ``a_data[98]``         52.3   34.1   45.5   27.1   41.8   23.2
   ``a_data[99]``         52.1   33.9   45.4   26.9   41.7   23.2
   ``a_data[100]``        52.6   34.3   45.6   27.2   41.9   23.3
   ``a_data[101]``        52.5   34.2   45.6   27.1   41.8   23.2
   ``a_data[102]``        52.5   34.3   45.6   27.2   41.9   23.3
   ``a_data[103]``        52.6   34.4   45.7   27.2   41.9   23.3
   ``a_data[104]``        52.5   34.3   45.6   27.2   41.9   23.3
   ``a_data[105]``        52.3   33.9   45.4   26.8   41.6   22.9
   ``a_data[106]``        52.2   33.8   45.4   26.8   41.6   22.9
   ``a_data[107]``        49.7   31.5   43.4   24.9   40.0   21.4
   ``a_data[108]``        50.2   31.9   43.7   25.2   40.2   21.6
   ``a_data[109]``        52.2   34.0   45.4   26.9   41.7   23.1
   ``a_data[110]``        52.0   33.6   45.2   26.6   41.5   22.8
   ``a_data[111]``        51.7   33.3   45.0   26.4   41.3   22.6
   ``a_data[112]``        51.9   33.5   45.1   26.5   41.4   22.7
   ``a_data[113]``        49.9   31.7   43.6   25.1   40.1   21.5
   ``a_data[114]``        51.8   33.4   45.0   26.5   41.3   22.7
   ``a_data[115]``        52.6   34.4   45.7   27.2   41.9   23.3
   ``a_data[116]``        52.3   34.1   45.4   27.0   41.7   23.1
   ``a_data[117]``        52.2   34.0   45.4   27.0   41.7   23.1
   ``a_data[118]``        52.5   34.3   45.6   27.1   41.8   23.2
   ``a_data[119]``        52.7   34.6   45.8   27.3   41.9   23.4
   ``a_data[120]``        51.8   33.6   45.2   26.7   41.5   22.9
   ``a_data[121]``        52.0   33.8   45.2   26.8   41.6   23.0
   ``a_data[122]``        51.9   33.7   45.2   26.8   41.6   23.0
   ``a_data[123]``        52.0   33.8   45.3   26.8   41.6   23.1
   ``a_data[124]``        51.9   33.7   45.2   26.8   41.6   23.0
   ``a_data[125]``        52.1   33.9   45.3   26.9   41.6   23.1
   ``a_data[126]``        52.5   34.3   45.6   27.1   41.8   23.2
   ``a_data[127]``        52.4   34.2   45.6   27.1   41.8   23.2
   ``a_last``             53.8   32.9   46.3   26.1   42.3   22.4
   ``a_ready``            63.8  156.5   54.6  122.7   49.1  102.3
   ``a_valid``            50.1   29.0   44.3   23.9   40.9   21.0
   ``r_data[0]``          50.5   49.3   44.4   38.0   41.0   31.2
   ``r_data[1]``          49.5   47.7   43.7   36.8   40.5   30.3
   ``r_data[2]``          49.5   47.9   43.8   37.0   40.6   30.5
   ``r_data[3]``          49.6   48.8   43.8   37.7   40.6   31.0
   ``r_data[4]``          49.8   48.1   44.0   37.2   40.7   30.6
   ``r_data[5]``          49.5   47.8   43.8   37.0   40.6   30.5
   ``r_data[6]``          49.5   47.5   43.8   36.9   40.5   30.4
   ``r_data[7]``          50.0   48.5   44.1   37.4   40.8   30.8
   ``r_data[8]``          50.7   48.8   44.6   37.7   41.2   30.9
   ``r_data[9]``          49.9   48.7   44.1   37.6   40.8   31.0
   ``r_data[10]``         49.7   47.9   43.9   37.0   40.7   30.5
   ``r_data[11]``         50.0   49.0   44.1   37.8   40.7   31.1
   ``r_data[12]``         49.4   47.6   43.7   36.9   40.5   30.4
   ``r_data[13]``         49.8   47.7   44.0   36.8   40.8   30.3
   ``r_data[14]``         49.4   48.1   43.7   37.2   40.5   30.7
   ``r_data[15]``         50.9   48.5   44.7   37.7   41.3   30.9
   ``r_data[16]``         50.4   47.4   44.4   37.0   41.0   30.4
   ``r_data[17]``         50.0   47.6   44.1   36.8   40.8   30.2
   ``r_data[18]``         49.4   46.7   43.7   36.1   40.4   29.6
   ``r_data[19]``         50.2   48.2   44.3   37.4   41.0   30.5
   ``r_data[20]``         49.5   47.8   43.7   36.9   40.5   30.3
   ``r_data[21]``         49.9   47.9   44.1   37.2   40.8   30.4
   ``r_data[22]``         49.8   47.0   43.9   36.5   40.6   29.9
   ``r_data[23]``         50.2   48.5   44.2   37.6   40.9   30.9
   ``r_data[24]``         50.6   48.8   44.6   37.6   41.2   30.9
   ``r_data[25]``         49.8   48.0   44.0   37.5   40.7   30.9
   ``r_data[26]``         49.8   47.4   43.9   36.9   40.6   30.3
   ``r_data[27]``         50.6   48.4   44.6   37.4   41.2   30.7
   ``r_data[28]``         50.1   46.8   44.1   36.3   40.8   29.8
   ``r_data[29]``         49.6   48.3   43.9   37.3   40.7   30.7
   ``r_data[30]``         49.5   47.7   43.7   36.9   40.5   30.2
   ``r_data[31]``         50.5   48.4   44.5   37.6   41.1   30.6
   ``r_data[32]``         50.9   49.1   44.7   38.1   41.2   31.2
   ``r_data[33]``         49.8   46.9   43.9   36.4   40.6   29.9
   ``r_data[34]``         49.7   47.0   43.8   36.4   40.5   29.9
   ``r_data[35]``         49.9   48.7   44.0   37.7   40.7   30.9
   ``r_data[36]``         49.9   48.0   44.1   37.4   40.8   30.7
   ``r_data[37]``         49.5   47.6   43.8   36.7   40.6   30.2
   ``r_data[38]``         49.8   48.0   44.0   37.2   40.7   30.6
   ``r_data[39]``         49.6   47.6   43.8   36.9   40.6   30.4
   ``r_data[40]``         51.0   48.7   44.8   37.7   41.3   30.9
   ``r_data[41]``         49.9   47.9   44.1   37.3   40.8   30.6
   ``r_data[42]``         49.6   47.7   43.9   37.0   40.6   30.4
   ``r_data[43]``         50.4   48.8   44.3   37.7   40.9   31.0
   ``r_data[44]``         49.5   46.7   43.7   36.2   40.4   29.8
   ``r_data[45]``         49.7   47.7   43.9   36.9   40.6   30.2
   ``r_data[46]``         50.1   48.3   44.2   37.5   40.9   30.7
   ``r_data[47]``         49.9   47.5   44.0   36.8   40.6   30.1
   ``r_data[48]``         49.5   47.9   43.7   37.0   40.5   30.4
   ``r_data[49]``         49.7   47.9   44.0   37.0   40.7   30.5
   ``r_data[50]``         49.7   47.5   43.9   36.8   40.6   30.2
   ``r_data[51]``         49.5   48.0   43.7   37.2   40.5   30.4
   ``r_data[52]``         50.2   48.1   44.3   37.1   40.9   30.4
   ``r_data[53]``         49.4   47.8   43.8   36.8   40.6   30.3
   ``r_data[54]``         49.6   47.4   43.9   36.8   40.6   30.3
   ``r_data[55]``         50.3   48.6   44.3   37.7   41.0   31.0
   ``r_data[56]``         49.8   48.9   44.0   37.8   40.7   31.0
   ``r_data[57]``         51.8   48.9   45.4   37.5   41.7   31.0
   ``r_data[58]``         50.8   49.0   44.7   37.8   41.3   31.0
   ``r_data[59]``         49.1   46.9   43.5   36.2   40.3   29.9
   ``r_data[60]``         49.7   47.3   43.9   36.8   40.6   30.3
   ``r_data[61]``         49.4   48.2   43.7   37.3   40.5   30.7
   ``r_data[62]``         49.3   48.2   43.6   37.1   40.4   30.6
   ``r_data[63]``         50.5   48.8   44.5   37.8   41.1   30.9
   ``r_last``             50.4   49.7   44.3   38.3   40.8   30.9
   ``r_ready``            52.1   27.7   46.6   23.3   43.6   20.4
   ``r_valid``            54.4  123.4   47.9  102.6   44.1   90.6
   ``s_axi_araddr[2]``    66.4   32.1   55.6   25.5   49.6   21.6
   ``s_axi_araddr[3]``    66.5   31.1   55.6   24.9   49.5   21.3
   ``s_axi_araddr[4]``    62.1   35.4   52.0   27.8   46.3   23.4
   ``s_axi_araddr[5]``    58.9   33.0   49.9   26.8   44.8   22.7
   ``s_axi_araddr[6]``    55.6   30.0   47.8   24.1   43.3   20.7
   ``s_axi_araddr[7]``    55.5   29.3   47.8   23.6   43.3   20.3
   ``s_axi_araddr[8]``    58.4   33.1   49.8   26.1   44.7   22.1
   ``s_axi_araddr[9]``    58.4   33.1   49.8   26.2   44.7   22.2
   ``s_axi_araddr[10]``   58.4   33.0   49.7   26.1   44.7   22.1
   ``s_axi_araddr[11]``   58.4   33.0   49.7   26.1   44.7   22.1
   ``s_axi_arready``      58.1  165.3   49.4  117.4   44.4   89.3
   ``s_axi_arvalid``      48.9   30.3   43.0   24.2   39.6   20.8
   ``s_axi_awaddr[2]``    61.7   33.7   52.3   26.6   47.0   22.5
   ``s_axi_awaddr[3]``    61.8   33.2   52.3   26.2   47.0   22.3
   ``s_axi_awaddr[4]``    54.9   30.4   47.1   24.5   42.6   21.0
   ``s_axi_awaddr[5]``    55.0   31.1   47.2   24.8   42.7   21.2
   ``s_axi_awaddr[6]``    59.7   30.9   50.4   24.7   45.6   21.1
   ``s_axi_awaddr[7]``    58.9   31.7   49.8   25.5   45.1   21.8
   ``s_axi_awaddr[8]``    58.2   33.1   49.3   26.2   44.6   22.2
   ``s_axi_awaddr[9]``    58.2   33.1   49.3   26.2   44.6   22.2
   ``s_axi_awaddr[10]``   57.8   32.6   49.0   25.8   44.5   21.9
   ``s_axi_awaddr[11]``   58.0   32.8   49.1   26.0   44.5   22.1
   ``s_axi_awready``      60.6  130.4   51.4   95.7   46.0   74.1
   ``s_axi_awvalid``      52.9   34.2   45.7   26.8   41.6   22.7
   ``s_axi_bready``       49.5   30.9   43.4   24.6   39.9   21.1
   ``s_axi_bresp[1]``     51.1   44.5   44.5   33.6   40.8   27.4
   ``s_axi_bvalid``       56.7  156.2   48.5  111.5   43.7   85.3
   ``s_axi_rdata[0]``     51.0   48.4   44.4   35.7   40.5   28.6
   ``s_axi_rdata[1]``     50.2   49.1   43.8   36.2   40.1   28.9
   ``s_axi_rdata[2]``     50.8   49.8   44.2   36.8   40.5   29.4
   ``s_axi_rdata[3]``     50.8   48.3   44.2   35.8   40.4   28.6
   ``s_axi_rdata[4]``     52.0   48.3   45.0   35.6   41.0   28.6
   ``s_axi_rdata[5]``     50.6   49.3   44.1   36.2   40.4   29.0
   ``s_axi_rdata[6]``     50.9   48.9   44.3   36.3   40.5   29.0
   ``s_axi_rdata[7]``     50.8   48.7   44.2   36.1   40.5   28.9
   ``s_axi_rdata[8]``     50.8   49.1   44.2   36.1   40.4   29.0
   ``s_axi_rdata[9]``     50.2   48.1   43.9   35.6   40.2   28.4
   ``s_axi_rdata[10]``    50.8   48.2   44.2   35.7   40.4   28.6
   ``s_axi_rdata[11]``    50.9   48.5   44.3   36.0   40.5   28.9
   ``s_axi_rdata[12]``    50.9   49.0   44.3   36.2   40.5   29.1
   ``s_axi_rdata[13]``    50.1   49.0   43.7   36.1   40.1   28.9
   ``s_axi_rdata[14]``    50.6   48.8   44.1   36.2   40.4   29.0
   ``s_axi_rdata[15]``    51.4   48.7   44.6   36.0   40.7   28.9
   ``s_axi_rready``       49.2   30.6   43.2   24.4   39.8   20.9
   ``s_axi_rresp[1]``     51.4   45.1   44.8   34.0   41.0   27.6
   ``s_axi_rvalid``       56.7  159.0   48.5  113.9   43.7   87.1
   ``s_axi_wdata[0]``     67.4   32.5   56.3   25.8   50.1   21.9
   ``s_axi_wdata[1]``     63.9   29.1   53.8   23.3   48.1   20.1
   ``s_axi_wdata[2]``     64.7   29.3   54.6   23.5   48.8   20.2
   ``s_axi_wdata[3]``     68.5   32.3   57.0   25.6   50.6   21.7
   ``s_axi_wdata[4]``     67.7   32.5   56.5   25.7   50.1   21.8
   ``s_axi_wdata[5]``     68.7   32.5   57.3   25.8   50.8   21.9
   ``s_axi_wdata[6]``     64.8   32.4   54.2   25.7   48.2   21.8
   ``s_axi_wdata[7]``     61.1   29.6   51.7   23.7   46.2   20.3
   ``s_axi_wdata[8]``     61.7   30.0   51.9   24.0   46.3   20.6
   ``s_axi_wdata[9]``     65.6   33.0   54.5   26.1   48.2   22.1
   ``s_axi_wdata[10]``    62.0   30.0   52.1   23.9   46.5   20.6
   ``s_axi_wdata[11]``    63.1   33.1   52.8   26.3   47.0   22.4
   ``s_axi_wdata[12]``    59.3   29.8   50.3   23.8   45.1   20.4
   ``s_axi_wdata[13]``    59.2   29.5   50.2   23.6   45.0   20.2
   ``s_axi_wdata[14]``    63.0   32.2   52.7   25.5   46.9   21.7
   ``s_axi_wdata[15]``    65.4   32.3   54.3   25.6   48.1   21.7
   ``s_axi_wdata[16]``    57.9   36.8   49.3   28.7   44.4   24.1
   ``s_axi_wdata[17]``    57.9   36.8   49.3   28.7   44.4   24.1
   ``s_axi_wdata[18]``    57.7   36.6   49.2   28.6   44.3   24.0
   ``s_axi_wdata[19]``    58.2   37.0   49.5   28.9   44.5   24.2
   ``s_axi_wdata[20]``    58.1   36.9   49.4   28.8   44.5   24.2
   ``s_axi_wdata[21]``    57.9   36.7   49.3   28.7   44.4   24.1
   ``s_axi_wdata[22]``    58.0   36.8   49.3   28.7   44.4   24.1
   ``s_axi_wdata[23]``    58.1   36.9   49.4   28.8   44.4   24.2
   ``s_axi_wdata[24]``    57.0   36.2   48.7   28.3   43.9   23.8
   ``s_axi_wdata[25]``    56.9   36.1   48.6   28.2   43.9   23.7
   ``s_axi_wdata[26]``    56.7   35.9   48.5   28.1   43.7   23.6
   ``s_axi_wdata[27]``    56.8   35.9   48.5   28.1   43.8   23.7
   ``s_axi_wdata[28]``    56.8   35.9   48.5   28.1   43.8   23.6
   ``s_axi_wdata[29]``    56.7   35.8   48.4   28.0   43.7   23.6
   ``s_axi_wdata[30]``    56.5   35.6   48.3   27.9   43.6   23.5
   ``s_axi_wdata[31]``    57.0   36.1   48.6   28.3   43.9   23.8
   ``s_axi_wready``       61.1  132.5   51.7   97.1   46.2   75.2
   ``s_axi_wstrb[0]``     67.7   33.3   56.3   26.4   49.7   22.9
   ``s_axi_wstrb[1]``     61.4   36.3   51.7   28.4   46.2   23.9
   ``s_axi_wstrb[2]``     55.7   34.6   47.8   27.3   43.3   23.1
   ``s_axi_wstrb[3]``     54.3   33.4   46.8   26.4   42.5   22.4
   ``s_axi_wvalid``       49.1   30.5   43.3   24.5   40.0   21.1
   ``scan_in[0]``         49.6   31.2   44.0   25.5   41.0   22.3
   ``scan_in[1]``         48.4   30.1   42.8   24.3   39.7   21.1
   ``scan_in[2]``         47.2   28.9   41.9   23.4   38.9   20.3
   ``scan_in[3]``         46.3   28.1   41.2   22.6   38.3   19.6
   ``scan_in[4]``         46.1   27.9   41.0   22.5   38.1   19.5
   ``scan_in[5]``         52.3   33.9   45.3   26.7   41.4   22.8
   ``scan_in[6]``         54.3   35.9   46.6   28.0   42.3   23.5
   ``scan_in[7]``         53.2   34.8   45.8   27.2   41.6   22.9
   ``scan_out[0]``        56.0   52.8   48.6   40.9   44.3   34.1
   ``scan_out[1]``        49.8   50.7   43.9   38.6   40.5   32.2
   ``scan_out[2]``        50.8   49.8   44.6   38.4   41.1   31.8
   ``scan_out[3]``        51.4   51.5   44.9   39.2   41.3   32.3
   ``scan_out[4]``        51.9   47.5   45.3   36.7   41.6   30.5
   ``scan_out[5]``        52.9   50.1   46.3   39.3   42.6   32.6
   ``scan_out[6]``        51.2   44.8   44.7   33.9   40.9   27.7
   ``scan_out[7]``        50.6   43.1   44.2   32.9   40.6   26.9
   ====================  =====  =====  =====  =====  =====  =====

.. table:: Register clock arrivals beyond the clock tree arcs, in ps (``handoff-8``)

   ===========  =====  =====  =====  =====  =====  =====
   clock        SS            TT            FF
   -----------  ------------  ------------  ------------
   \             late  early   late  early   late  early
   ===========  =====  =====  =====  =====  =====  =====
   ``axi_clk``   16.7   15.6   12.4   11.6    9.9    9.2
   ``clk``       21.1   12.0   16.4    9.1   13.7    7.4
   ===========  =====  =====  =====  =====  =====  =====

``axi_rst_n`` and ``rst_n`` have setup arcs in the views but no clocked path in sign-off, so they have no figure.

For the level ``gemv_engine_metal`` the figures of the same run lie at most 10.5 ps above these.

For the level ``gemv_engine_eco`` the figures of the same run lie at most 13.2 ps above these.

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

.. table:: Supply pins of ``release-3``, in µm from the lower left corner of the die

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

The static drop in ``release-3`` is within the 3% limit of the specification on
both rails. It was computed at the typical corner (0.7 V) with the power of the
workload run below. The chip supply was taken as ideal on each M9 strap, and
each macro carried its Liberty power on the workload plus the 5 mW for each
64x256 and 4 mW for each 256x128 that the specification assumes (56 mW in all).
Both drops are estimates, because they rest on the typical-only SRAM models
and on that assumption.

.. table:: Static IR drop in ``release-3``

   =======  =================  =========================================  ===============
   rail     drop               worst point (µm)                           left within 3%
   =======  =================  =========================================  ===============
   ``VDD``  2.30% (16.1 mV)    a buffer at (37.0, 141.2)                  0.70% (4.9 mV)
   ``VSS``  2.18% (15.3 mV)    an SRAM clock buffer at (135.3, 88.0)      0.82% (5.7 mV)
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

.. table:: Power on the workload in ``release-3``

   ==============================================  ======
   part                                            mW
   ==============================================  ======
   total                                           111.84
   macros                                          93.61
   of which the Liberty power of the macros        37.61
   of which the assumed macro power                56.00
   standard cells                                  18.23
   of which the clock network                      4.05
   leakage of cells and macros, included above     1.61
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

.. table:: Chains in the scan shift check (``make scan-shift``) on ``release-3``

   =====  ===========  =====  ===============
   chain  clock        flops  at ``scan_out``
   =====  ===========  =====  ===============
   0      ``clk``      1,272  true
   1      ``clk``      1,289  inverted
   2      ``clk``      1,274  true
   3      ``clk``      1,282  true
   4      ``clk``      1,278  true
   5      ``clk``      1,273  inverted
   6      ``axi_clk``  179    inverted
   7      ``axi_clk``  181    inverted
   =====  ===========  =====  ===============

The chains are stitched by clock leaf once the trees are built, so their
lengths within a clock differ by up to one leaf's registers (*Barwon-GEMV
specification*, section Modes). A full load of the longest chain takes 1,289
shift cycles, 12.9 µs at 100 MHz. The block is signed off in the functional and shift modes only. No
separate capture mode was timed.

SRAM models
-----------

Both SRAM macros (``fakeram7_64x256`` and ``fakeram_256x128``) have only a
typical Liberty view, and the same view stands in at SS and FF. To cover the
missing corners, the constraints derate the macros by 10% (0.90 early, 1.10
late), twice the 5% of the cells. The 218 ps read latency is therefore timed as
about 240 ps at the late end. Every figure that depends on these models is an
estimate. On ``release-3`` those are:

* The hold slack at the SRAM pins, whose worst is +7.7 ps at FF at a write
  data pin of bank W6 (swap stage report). The worst hold slack of the block,
  +6.2 ps at FF, ends at a register.
* The macro power and the IR drop above.

Revisions
---------

Three revisions ship, each with its own views from ``make handoff``. They are
told apart by ``INFO[15:8]`` (*Barwon-GEMV interface*, section Registers).

.. list-table::
   :header-rows: 1

   * - revision
     - level
     - ``REVISION``
     - built from
   * - base silicon
     - ``gemv_engine``
     - 0x00
     - the RTL
   * - metal fix
     - ``gemv_engine_metal``
     - 0x01
     - the base's routed database, in metal and via layers alone
   * - next stepping
     - ``gemv_engine_eco``
     - 0x10
     - the metal fix's routed database

The metal fix adds ``STATUS.RESULT_HELD`` (bit 12) and is cycle-exact with the
base at every port but that bit and ``INFO[15:8]``. It keeps every cell of the
base in its place, fill included, with the pins, their order, the outline and
the clock tree, so every view but the netlist, the SPEF, the timing and the
GDS is the base's. Its new flops are spare flops of the base, already sinks of
the trees and links of the scan chains, so the chains and their lengths are
the base's too.

The stepping adds ``CTRL.PAUSE`` and ``STATUS.HALTED`` (bit 8 of each), and
with ``PAUSE`` at 0 it is cycle-exact with the metal fix at every port,
``INFO[15:8]`` aside. It is made by an ECO script on the metal fix's routed
database and keeps the pins, their order, the outline, the macros and the
clock tree. The three new flops hang on existing clock leaves. The ``axi_clk``
flop joins chain 6 or 7 and the two ``clk`` flops join chains 0 to 5, each
just ahead of the base flop nearest to it. A chain that gains an odd number of
flops changes its polarity at ``scan_out``, so the chip's test patterns must
come from the revision's own netlist.

Spare cells
-----------

The base holds spare cells for later metal fixes, in clusters of 16 or 18
cells spread so that every row site lies within 25 µm of one (*Barwon-GEMV
specification*, section Spare cells). ``make handoff`` writes a map of them
for each level, ``gemv_engine.spares``, with one line a spare: the instance,
its cell, the x and y of its origin in µm, whether it is free, used or a tie,
and for a flop its clock leaf net and its scan chain and link (``chain:link``,
counted from ``scan_in``). A free gate has every input on its cluster's
tie-low and its output open, and a free flop has D on the tie-low. A fix that
uses a spare changes only metal and vias, so its masks start from the base's.
