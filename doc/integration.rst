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
derates). The setup figure of ``w_ready`` also holds 15.6 ps at SS that the
view misses on the long last wire inside the block (3.8 ps or less at the other
outputs).

The clock figures give how much later the latest register and how much
earlier the earliest register are clocked than the clock tree arcs say.

The tables are the base revision's. They are generated by
``flow/handoff_margins.py`` from the views and flat port timing of
``release-3`` (``make handoff-doc RUN=name`` writes them), and ``make handoff``
fails when a level's views no longer give them. The line after the tables
gives how far the pause revision's figures lie above them at worst. Each
revision's own figures are in ``gemv_engine.margins`` among its hand-off views.

.. Generated by flow/handoff_margins.py from the views and flat port timing of run release-3, level gemv_engine. Do not edit.

.. table:: Figures to add to the arcs of each port, in ps (``release-3``)

   ====================  =====  =====  =====  =====  =====  =====
   port                  SS            TT            FF
   --------------------  ------------  ------------  ------------
   \                     setup   hold  setup   hold  setup   hold
   ====================  =====  =====  =====  =====  =====  =====
   ``w_data[0]``          45.4   27.2   40.5   22.0   37.8   19.2
   ``w_data[1]``          45.4   27.2   40.5   22.0   37.8   19.2
   ``w_data[2]``          45.3   27.1   40.5   22.0   37.8   19.2
   ``w_data[3]``          45.6   27.4   40.7   22.2   37.9   19.3
   ``w_data[4]``          45.4   27.2   40.5   22.1   37.8   19.2
   ``w_data[5]``          45.1   26.9   40.3   21.9   37.7   19.1
   ``w_data[6]``          45.1   26.9   40.3   21.9   37.7   19.1
   ``w_data[7]``          45.3   27.1   40.5   22.0   37.8   19.2
   ``w_data[8]``          45.2   27.0   40.4   21.9   37.7   19.1
   ``w_data[9]``          45.2   26.9   40.3   21.8   37.6   19.0
   ``w_data[10]``         45.4   27.2   40.6   22.1   37.9   19.3
   ``w_data[11]``         45.6   27.3   40.7   22.2   37.9   19.3
   ``w_data[12]``         45.8   27.6   40.8   22.4   38.1   19.5
   ``w_data[13]``         45.0   26.7   40.2   21.7   37.5   18.9
   ``w_data[14]``         45.0   26.8   40.2   21.7   37.6   18.9
   ``w_data[15]``         45.2   26.9   40.3   21.8   37.6   19.0
   ``w_data[16]``         45.0   26.8   40.2   21.7   37.6   18.9
   ``w_data[17]``         45.0   26.7   40.2   21.7   37.5   18.9
   ``w_data[18]``         45.3   27.0   40.4   21.9   37.7   19.0
   ``w_data[19]``         45.3   27.0   40.4   21.9   37.7   19.0
   ``w_data[20]``         45.3   27.0   40.4   21.9   37.7   19.0
   ``w_data[21]``         45.0   26.7   40.2   21.7   37.5   18.9
   ``w_data[22]``         45.6   27.3   40.6   22.1   37.8   19.2
   ``w_data[23]``         45.1   26.8   40.2   21.8   37.6   19.0
   ``w_data[24]``         45.2   27.0   40.4   21.9   37.7   19.0
   ``w_data[25]``         45.2   26.9   40.4   21.9   37.7   19.1
   ``w_data[26]``         45.3   27.0   40.4   21.9   37.7   19.1
   ``w_data[27]``         45.3   27.0   40.4   22.0   37.7   19.1
   ``w_data[28]``         45.8   27.5   40.8   22.3   38.0   19.4
   ``w_data[29]``         45.3   27.0   40.4   21.9   37.7   19.1
   ``w_data[30]``         45.4   27.2   40.5   22.1   37.8   19.2
   ``w_data[31]``         45.5   27.3   40.6   22.1   37.8   19.2
   ``w_data[32]``         45.5   27.3   40.6   22.1   37.8   19.2
   ``w_data[33]``         45.8   27.6   40.8   22.3   38.0   19.4
   ``w_data[34]``         45.4   27.2   40.5   22.1   37.8   19.2
   ``w_data[35]``         45.7   27.5   40.7   22.3   38.0   19.4
   ``w_data[36]``         45.9   27.7   40.9   22.4   38.1   19.5
   ``w_data[37]``         45.4   27.2   40.5   22.1   37.8   19.2
   ``w_data[38]``         46.1   27.9   41.0   22.5   38.1   19.5
   ``w_data[39]``         45.3   27.1   40.4   22.0   37.7   19.1
   ``w_data[40]``         45.6   27.4   40.6   22.2   37.9   19.3
   ``w_data[41]``         45.6   27.4   40.7   22.2   37.9   19.3
   ``w_data[42]``         45.7   27.5   40.7   22.3   38.0   19.4
   ``w_data[43]``         45.9   27.6   40.8   22.4   38.0   19.4
   ``w_data[44]``         45.9   27.6   40.8   22.4   38.0   19.4
   ``w_data[45]``         45.7   27.5   40.7   22.3   38.0   19.4
   ``w_data[46]``         45.8   27.6   40.8   22.3   38.0   19.4
   ``w_data[47]``         45.5   27.2   40.6   22.1   37.9   19.3
   ``w_data[48]``         45.4   27.2   40.5   22.1   37.8   19.2
   ``w_data[49]``         45.6   27.4   40.7   22.2   37.9   19.3
   ``w_data[50]``         45.4   27.2   40.5   22.0   37.8   19.2
   ``w_data[51]``         45.6   27.4   40.7   22.2   37.9   19.3
   ``w_data[52]``         45.6   27.3   40.7   22.2   37.9   19.3
   ``w_data[53]``         45.7   27.4   40.7   22.3   38.0   19.4
   ``w_data[54]``         45.4   27.2   40.5   22.1   37.8   19.2
   ``w_data[55]``         45.7   27.4   40.7   22.2   37.9   19.3
   ``w_data[56]``         46.0   27.7   40.9   22.5   38.1   19.5
   ``w_data[57]``         45.5   27.2   40.6   22.1   37.9   19.3
   ``w_data[58]``         45.9   27.7   40.9   22.4   38.1   19.5
   ``w_data[59]``         45.7   27.4   40.7   22.2   38.0   19.4
   ``w_data[60]``         45.5   27.3   40.6   22.1   37.9   19.3
   ``w_data[61]``         45.5   27.2   40.6   22.1   37.9   19.3
   ``w_data[62]``         45.7   27.5   40.8   22.3   38.0   19.4
   ``w_data[63]``         45.9   27.7   40.9   22.5   38.1   19.5
   ``w_data[64]``         45.2   27.0   40.4   22.0   37.8   19.2
   ``w_data[65]``         45.7   27.5   40.8   22.4   38.1   19.5
   ``w_data[66]``         45.8   27.6   40.8   22.4   38.1   19.5
   ``w_data[67]``         45.3   27.1   40.5   22.1   37.9   19.3
   ``w_data[68]``         45.1   26.9   40.3   21.9   37.7   19.1
   ``w_data[69]``         45.3   27.1   40.5   22.1   37.8   19.2
   ``w_data[70]``         45.4   27.2   40.6   22.1   37.9   19.3
   ``w_data[71]``         45.1   26.9   40.4   21.9   37.7   19.1
   ``w_data[72]``         45.6   27.4   40.7   22.3   38.0   19.4
   ``w_data[73]``         45.2   27.0   40.4   22.0   37.8   19.2
   ``w_data[74]``         45.7   27.4   40.7   22.3   38.0   19.4
   ``w_data[75]``         45.6   27.4   40.7   22.2   37.9   19.3
   ``w_data[76]``         46.1   27.9   41.0   22.5   38.2   19.6
   ``w_data[77]``         45.5   27.3   40.6   22.1   37.9   19.3
   ``w_data[78]``         45.4   27.1   40.5   22.1   37.8   19.2
   ``w_data[79]``         45.5   27.3   40.6   22.2   37.9   19.3
   ``w_data[80]``         45.7   27.5   40.8   22.3   38.0   19.4
   ``w_data[81]``         45.8   27.5   40.8   22.3   38.0   19.4
   ``w_data[82]``         45.5   27.3   40.6   22.1   37.9   19.3
   ``w_data[83]``         45.7   27.5   40.8   22.3   38.0   19.4
   ``w_data[84]``         45.5   27.3   40.6   22.1   37.9   19.3
   ``w_data[85]``         45.6   27.4   40.7   22.2   38.0   19.4
   ``w_data[86]``         45.5   27.3   40.6   22.2   37.9   19.3
   ``w_data[87]``         45.4   27.2   40.6   22.1   37.9   19.3
   ``w_data[88]``         45.7   27.5   40.8   22.3   38.0   19.4
   ``w_data[89]``         45.1   26.8   40.3   21.8   37.6   19.0
   ``w_data[90]``         45.1   26.8   40.3   21.8   37.6   19.0
   ``w_data[91]``         45.4   27.2   40.5   22.1   37.8   19.2
   ``w_data[92]``         45.1   26.8   40.3   21.8   37.6   19.0
   ``w_data[93]``         45.0   26.8   40.2   21.7   37.6   19.0
   ``w_data[94]``         45.0   26.7   40.2   21.7   37.6   19.0
   ``w_data[95]``         45.2   26.9   40.3   21.9   37.6   19.0
   ``w_data[96]``         45.7   27.4   40.7   22.2   37.9   19.2
   ``w_data[97]``         45.2   27.0   40.4   21.9   37.7   19.1
   ``w_data[98]``         45.3   27.1   40.4   21.9   37.7   19.1
   ``w_data[99]``         45.1   26.9   40.3   21.8   37.6   19.0
   ``w_data[100]``        45.9   27.7   40.9   22.5   38.1   19.6
   ``w_data[101]``        45.8   27.6   40.8   22.3   38.0   19.4
   ``w_data[102]``        45.1   26.9   40.3   21.9   37.7   19.1
   ``w_data[103]``        45.8   27.6   40.8   22.3   38.0   19.4
   ``w_data[104]``        45.2   27.0   40.4   22.0   37.8   19.2
   ``w_data[105]``        45.5   27.3   40.6   22.2   37.9   19.3
   ``w_data[106]``        45.7   27.4   40.7   22.3   38.0   19.4
   ``w_data[107]``        45.4   27.2   40.5   22.1   37.8   19.2
   ``w_data[108]``        46.0   27.8   41.0   22.5   38.2   19.6
   ``w_data[109]``        45.3   27.0   40.4   22.0   37.8   19.2
   ``w_data[110]``        45.4   27.2   40.6   22.1   37.9   19.3
   ``w_data[111]``        45.4   27.2   40.6   22.1   37.9   19.3
   ``w_data[112]``        45.4   27.2   40.5   22.1   37.8   19.3
   ``w_data[113]``        45.8   27.6   40.9   22.4   38.1   19.5
   ``w_data[114]``        45.5   27.3   40.6   22.2   37.9   19.3
   ``w_data[115]``        45.1   26.9   40.3   21.9   37.7   19.1
   ``w_data[116]``        45.3   27.1   40.5   22.0   37.8   19.2
   ``w_data[117]``        45.5   27.3   40.6   22.1   37.9   19.3
   ``w_data[118]``        45.2   27.0   40.4   22.0   37.8   19.2
   ``w_data[119]``        45.3   27.1   40.5   22.0   37.8   19.2
   ``w_data[120]``        45.4   27.2   40.5   22.1   37.8   19.3
   ``w_data[121]``        45.2   26.9   40.4   21.9   37.7   19.2
   ``w_data[122]``        45.2   27.0   40.4   21.9   37.7   19.1
   ``w_data[123]``        45.6   27.4   40.7   22.2   37.9   19.3
   ``w_data[124]``        45.3   27.0   40.5   22.0   37.8   19.2
   ``w_data[125]``        45.1   26.9   40.4   21.9   37.7   19.1
   ``w_data[126]``        45.5   27.3   40.6   22.2   37.9   19.3
   ``w_data[127]``        45.7   27.5   40.8   22.3   38.0   19.4
   ``w_data[128]``        45.3   27.1   40.5   22.0   37.8   19.2
   ``w_data[129]``        45.3   27.1   40.5   22.1   37.8   19.2
   ``w_data[130]``        45.3   27.1   40.5   22.1   37.8   19.2
   ``w_data[131]``        45.4   27.2   40.6   22.1   37.9   19.3
   ``w_data[132]``        45.1   26.9   40.3   21.9   37.7   19.1
   ``w_data[133]``        45.7   27.5   40.7   22.3   38.0   19.4
   ``w_data[134]``        45.4   27.1   40.5   22.1   37.8   19.2
   ``w_data[135]``        45.0   26.7   40.2   21.8   37.6   19.0
   ``w_data[136]``        45.2   27.0   40.4   22.0   37.8   19.2
   ``w_data[137]``        45.4   27.1   40.5   22.1   37.8   19.2
   ``w_data[138]``        45.1   26.9   40.4   21.9   37.7   19.1
   ``w_data[139]``        45.0   26.8   40.2   21.7   37.6   18.9
   ``w_data[140]``        44.9   26.7   40.2   21.7   37.5   18.9
   ``w_data[141]``        45.1   26.9   40.3   21.8   37.6   19.0
   ``w_data[142]``        45.2   26.9   40.4   21.9   37.7   19.0
   ``w_data[143]``        44.9   26.7   40.1   21.7   37.5   18.9
   ``w_data[144]``        45.1   26.8   40.3   21.8   37.6   19.0
   ``w_data[145]``        45.0   26.8   40.2   21.7   37.6   18.9
   ``w_data[146]``        45.0   26.7   40.2   21.7   37.5   18.9
   ``w_data[147]``        45.4   27.1   40.5   22.0   37.8   19.1
   ``w_data[148]``        45.0   26.7   40.2   21.7   37.5   18.9
   ``w_data[149]``        45.1   26.9   40.3   21.8   37.6   19.0
   ``w_data[150]``        45.1   26.9   40.3   21.8   37.6   19.0
   ``w_data[151]``        45.1   26.8   40.3   21.8   37.6   19.0
   ``w_data[152]``        44.9   26.6   40.1   21.6   37.5   18.9
   ``w_data[153]``        45.0   26.8   40.2   21.7   37.6   18.9
   ``w_data[154]``        45.0   26.7   40.2   21.7   37.5   18.9
   ``w_data[155]``        44.9   26.6   40.1   21.6   37.5   18.9
   ``w_data[156]``        44.9   26.7   40.2   21.7   37.5   18.9
   ``w_data[157]``        45.1   26.8   40.3   21.8   37.6   19.0
   ``w_data[158]``        45.1   26.9   40.3   21.8   37.6   19.0
   ``w_data[159]``        45.1   26.8   40.3   21.8   37.6   19.0
   ``w_data[160]``        45.2   27.0   40.4   21.9   37.7   19.0
   ``w_data[161]``        45.1   26.8   40.3   21.8   37.6   19.0
   ``w_data[162]``        44.9   26.6   40.1   21.6   37.5   18.9
   ``w_data[163]``        45.1   26.9   40.3   21.8   37.6   19.0
   ``w_data[164]``        45.0   26.7   40.2   21.7   37.5   18.9
   ``w_data[165]``        44.9   26.6   40.1   21.7   37.5   18.9
   ``w_data[166]``        45.0   26.8   40.2   21.7   37.6   18.9
   ``w_data[167]``        45.0   26.8   40.2   21.7   37.6   18.9
   ``w_data[168]``        44.9   26.7   40.2   21.7   37.5   18.9
   ``w_data[169]``        45.1   26.9   40.3   21.8   37.6   19.0
   ``w_data[170]``        45.0   26.7   40.2   21.7   37.5   18.9
   ``w_data[171]``        44.9   26.7   40.2   21.7   37.5   18.9
   ``w_data[172]``        44.9   26.7   40.2   21.7   37.5   18.9
   ``w_data[173]``        45.1   26.8   40.2   21.8   37.6   19.0
   ``w_data[174]``        44.9   26.7   40.2   21.7   37.5   18.9
   ``w_data[175]``        44.9   26.6   40.1   21.6   37.5   18.8
   ``w_data[176]``        44.9   26.6   40.1   21.6   37.5   18.8
   ``w_data[177]``        45.1   26.8   40.3   21.8   37.6   19.0
   ``w_data[178]``        45.1   26.8   40.3   21.8   37.6   19.0
   ``w_data[179]``        45.1   26.9   40.3   21.8   37.6   19.0
   ``w_data[180]``        45.2   26.9   40.3   21.8   37.6   19.0
   ``w_data[181]``        45.0   26.7   40.2   21.7   37.5   18.9
   ``w_data[182]``        45.1   26.8   40.3   21.8   37.6   19.0
   ``w_data[183]``        45.4   27.1   40.4   22.0   37.7   19.1
   ``w_data[184]``        45.1   26.8   40.3   21.8   37.6   19.0
   ``w_data[185]``        45.0   26.8   40.2   21.7   37.6   18.9
   ``w_data[186]``        45.2   26.9   40.3   21.8   37.6   19.0
   ``w_data[187]``        45.0   26.7   40.2   21.7   37.5   18.9
   ``w_data[188]``        45.1   26.8   40.3   21.8   37.6   18.9
   ``w_data[189]``        45.2   26.9   40.3   21.8   37.6   19.0
   ``w_data[190]``        44.9   26.7   40.2   21.7   37.5   18.9
   ``w_data[191]``        45.4   27.1   40.5   22.0   37.8   19.2
   ``w_data[192]``        45.1   26.9   40.3   21.8   37.6   19.0
   ``w_data[193]``        45.0   26.8   40.2   21.7   37.6   18.9
   ``w_data[194]``        45.4   27.1   40.5   22.0   37.7   19.1
   ``w_data[195]``        45.1   26.9   40.3   21.8   37.6   19.0
   ``w_data[196]``        45.3   27.0   40.4   21.9   37.7   19.0
   ``w_data[197]``        45.1   26.8   40.3   21.8   37.6   18.9
   ``w_data[198]``        45.1   26.9   40.3   21.8   37.6   19.0
   ``w_data[199]``        45.1   26.9   40.3   21.8   37.6   19.0
   ``w_data[200]``        45.0   26.7   40.2   21.7   37.5   18.9
   ``w_data[201]``        45.1   26.8   40.2   21.7   37.6   18.9
   ``w_data[202]``        45.2   26.9   40.3   21.8   37.6   19.0
   ``w_data[203]``        45.2   26.9   40.3   21.8   37.6   19.0
   ``w_data[204]``        45.1   26.8   40.3   21.8   37.6   19.0
   ``w_data[205]``        45.4   27.1   40.5   22.0   37.7   19.1
   ``w_data[206]``        45.1   26.8   40.3   21.8   37.6   19.0
   ``w_data[207]``        44.9   26.7   40.2   21.7   37.5   18.9
   ``w_data[208]``        45.2   26.9   40.4   21.9   37.7   19.0
   ``w_data[209]``        45.1   26.8   40.3   21.8   37.6   19.0
   ``w_data[210]``        45.2   26.9   40.3   21.8   37.6   19.0
   ``w_data[211]``        45.4   27.2   40.5   22.0   37.8   19.2
   ``w_data[212]``        44.9   26.6   40.1   21.6   37.5   18.8
   ``w_data[213]``        45.0   26.7   40.2   21.7   37.5   18.9
   ``w_data[214]``        45.0   26.7   40.2   21.7   37.5   18.9
   ``w_data[215]``        45.1   26.9   40.3   21.8   37.6   19.0
   ``w_data[216]``        45.0   26.8   40.2   21.7   37.6   18.9
   ``w_data[217]``        45.4   27.1   40.5   22.0   37.7   19.1
   ``w_data[218]``        45.1   26.9   40.3   21.8   37.6   19.0
   ``w_data[219]``        45.1   26.9   40.3   21.8   37.6   19.0
   ``w_data[220]``        45.2   26.9   40.4   21.9   37.7   19.1
   ``w_data[221]``        45.2   27.0   40.4   21.9   37.7   19.1
   ``w_data[222]``        45.0   26.8   40.2   21.7   37.6   19.0
   ``w_data[223]``        45.1   26.9   40.3   21.8   37.6   19.0
   ``w_data[224]``        45.3   27.0   40.4   21.9   37.7   19.1
   ``w_data[225]``        45.6   27.4   40.6   22.2   37.9   19.3
   ``w_data[226]``        45.2   26.9   40.3   21.8   37.6   19.0
   ``w_data[227]``        45.6   27.3   40.6   22.1   37.9   19.2
   ``w_data[228]``        45.1   26.8   40.3   21.8   37.6   19.0
   ``w_data[229]``        45.3   27.0   40.4   21.9   37.7   19.1
   ``w_data[230]``        45.1   26.9   40.3   21.8   37.6   19.0
   ``w_data[231]``        45.4   27.1   40.5   22.0   37.7   19.1
   ``w_data[232]``        45.6   27.4   40.7   22.2   37.9   19.3
   ``w_data[233]``        45.0   26.8   40.2   21.8   37.6   19.0
   ``w_data[234]``        45.3   27.0   40.4   21.9   37.7   19.1
   ``w_data[235]``        45.2   27.0   40.4   21.9   37.7   19.1
   ``w_data[236]``        45.1   26.8   40.3   21.8   37.6   19.0
   ``w_data[237]``        45.3   27.1   40.4   22.0   37.7   19.1
   ``w_data[238]``        45.6   27.3   40.6   22.1   37.8   19.2
   ``w_data[239]``        45.2   27.0   40.4   21.9   37.7   19.1
   ``w_data[240]``        45.0   26.7   40.2   21.7   37.5   18.9
   ``w_data[241]``        45.3   27.1   40.4   21.9   37.7   19.1
   ``w_data[242]``        45.5   27.2   40.5   22.1   37.8   19.2
   ``w_data[243]``        45.6   27.3   40.6   22.1   37.9   19.2
   ``w_data[244]``        45.2   26.9   40.4   21.9   37.7   19.0
   ``w_data[245]``        45.4   27.1   40.5   22.0   37.8   19.2
   ``w_data[246]``        45.2   27.0   40.4   21.9   37.7   19.1
   ``w_data[247]``        45.3   27.1   40.4   22.0   37.7   19.1
   ``w_data[248]``        45.3   27.1   40.5   22.0   37.7   19.1
   ``w_data[249]``        45.5   27.3   40.6   22.1   37.8   19.2
   ``w_data[250]``        45.2   26.9   40.3   21.8   37.6   19.0
   ``w_data[251]``        45.9   27.6   40.8   22.4   38.0   19.4
   ``w_data[252]``        45.7   27.5   40.7   22.3   38.0   19.4
   ``w_data[253]``        45.6   27.3   40.6   22.2   37.9   19.3
   ``w_data[254]``        45.7   27.4   40.7   22.2   37.9   19.3
   ``w_data[255]``        45.2   26.9   40.3   21.9   37.7   19.0
   ``w_last``             50.9   28.0   44.7   22.7   41.2   19.7
   ``w_ready``            53.5   52.5   46.4   40.0   42.4   32.5
   ``w_valid``            51.5   29.8   45.0   24.3   41.4   21.1
   ``a_data[0]``          49.0   30.7   43.0   24.5   39.7   21.1
   ``a_data[1]``          47.2   29.0   41.9   23.4   39.0   20.4
   ``a_data[2]``          47.1   28.8   41.8   23.3   38.8   20.2
   ``a_data[3]``          47.0   28.8   41.8   23.3   38.9   20.3
   ``a_data[4]``          46.8   28.5   41.6   23.1   38.7   20.1
   ``a_data[5]``          46.0   27.8   41.1   22.6   38.3   19.8
   ``a_data[6]``          49.1   30.9   43.1   24.6   39.8   21.2
   ``a_data[7]``          49.1   30.9   43.1   24.6   39.8   21.2
   ``a_data[8]``          48.8   30.5   42.9   24.4   39.6   21.0
   ``a_data[9]``          48.8   30.6   42.9   24.4   39.6   21.0
   ``a_data[10]``         48.4   30.1   42.6   24.1   39.4   20.8
   ``a_data[11]``         45.9   27.6   41.0   22.5   38.3   19.7
   ``a_data[12]``         46.2   27.9   41.1   22.6   38.4   19.7
   ``a_data[13]``         46.1   27.7   41.0   22.5   38.3   19.7
   ``a_data[14]``         46.0   27.8   41.1   22.6   38.4   19.8
   ``a_data[15]``         46.2   27.9   41.2   22.7   38.4   19.8
   ``a_data[16]``         46.1   27.8   41.1   22.6   38.4   19.8
   ``a_data[17]``         46.3   28.1   41.3   22.8   38.6   19.9
   ``a_data[18]``         46.3   28.0   41.3   22.8   38.6   20.0
   ``a_data[19]``         46.3   28.1   41.3   22.8   38.5   19.9
   ``a_data[20]``         46.1   27.9   41.2   22.7   38.4   19.8
   ``a_data[21]``         46.2   28.0   41.2   22.7   38.5   19.8
   ``a_data[22]``         46.6   28.4   41.5   23.0   38.7   20.1
   ``a_data[23]``         46.2   27.9   41.2   22.7   38.5   19.8
   ``a_data[24]``         46.3   28.1   41.3   22.8   38.6   20.0
   ``a_data[25]``         46.5   28.2   41.4   22.9   38.6   20.0
   ``a_data[26]``         46.4   28.1   41.4   22.9   38.6   20.0
   ``a_data[27]``         50.1   31.8   43.8   25.3   40.3   21.7
   ``a_data[28]``         46.2   27.9   41.2   22.7   38.5   19.8
   ``a_data[29]``         46.2   27.9   41.2   22.7   38.4   19.8
   ``a_data[30]``         49.0   30.7   43.0   24.5   39.7   21.1
   ``a_data[31]``         49.3   31.1   43.2   24.7   39.9   21.3
   ``a_data[32]``         49.6   31.4   43.4   25.0   40.1   21.5
   ``a_data[33]``         49.2   30.9   43.1   24.6   39.8   21.2
   ``a_data[34]``         49.5   31.3   43.4   24.9   40.1   21.5
   ``a_data[35]``         49.5   31.2   43.3   24.8   39.9   21.3
   ``a_data[36]``         49.8   31.5   43.5   25.0   40.1   21.5
   ``a_data[37]``         49.4   31.2   43.3   24.8   40.0   21.4
   ``a_data[38]``         49.8   31.5   43.5   25.0   40.1   21.5
   ``a_data[39]``         49.1   30.9   43.1   24.6   39.8   21.2
   ``a_data[40]``         49.5   31.2   43.3   24.8   39.9   21.3
   ``a_data[41]``         49.8   31.6   43.5   25.1   40.1   21.5
   ``a_data[42]``         49.7   31.5   43.5   25.0   40.1   21.5
   ``a_data[43]``         49.8   31.5   43.6   25.1   40.2   21.6
   ``a_data[44]``         49.8   31.6   43.6   25.1   40.2   21.6
   ``a_data[45]``         49.9   31.7   43.6   25.2   40.2   21.6
   ``a_data[46]``         49.3   31.0   43.2   24.7   39.9   21.3
   ``a_data[47]``         49.5   31.2   43.3   24.9   40.0   21.4
   ``a_data[48]``         49.0   30.7   43.0   24.5   39.7   21.1
   ``a_data[49]``         49.7   31.5   43.5   25.0   40.1   21.5
   ``a_data[50]``         49.9   31.6   43.6   25.1   40.2   21.6
   ``a_data[51]``         49.3   31.0   43.2   24.7   39.9   21.3
   ``a_data[52]``         49.3   31.0   43.2   24.8   40.0   21.4
   ``a_data[53]``         49.5   31.2   43.3   24.9   40.0   21.4
   ``a_data[54]``         49.1   30.8   43.0   24.6   39.7   21.1
   ``a_data[55]``         49.7   31.5   43.5   25.0   40.1   21.5
   ``a_data[56]``         49.4   31.2   43.3   24.8   40.0   21.4
   ``a_data[57]``         49.6   31.4   43.4   24.9   40.1   21.5
   ``a_data[58]``         49.9   31.7   43.7   25.2   40.3   21.7
   ``a_data[59]``         49.1   30.8   43.1   24.6   39.8   21.2
   ``a_data[60]``         49.8   31.6   43.6   25.1   40.2   21.6
   ``a_data[61]``         49.2   30.9   43.1   24.7   39.9   21.3
   ``a_data[62]``         49.2   30.9   43.1   24.7   39.9   21.3
   ``a_data[63]``         49.8   31.6   43.6   25.1   40.2   21.6
   ``a_data[64]``         49.7   31.4   43.5   25.0   40.1   21.5
   ``a_data[65]``         49.4   31.1   43.3   24.8   40.0   21.4
   ``a_data[66]``         49.1   30.8   43.1   24.6   39.8   21.2
   ``a_data[67]``         49.8   31.5   43.6   25.1   40.2   21.6
   ``a_data[68]``         50.0   31.7   43.7   25.2   40.3   21.7
   ``a_data[69]``         49.3   31.1   43.2   24.8   39.9   21.3
   ``a_data[70]``         49.5   31.2   43.3   24.9   40.0   21.4
   ``a_data[71]``         49.4   31.2   43.3   24.9   40.0   21.4
   ``a_data[72]``         49.0   30.7   43.0   24.5   39.8   21.2
   ``a_data[73]``         49.0   30.7   43.0   24.5   39.7   21.1
   ``a_data[74]``         49.6   31.3   43.4   24.9   40.0   21.4
   ``a_data[75]``         48.8   30.5   42.9   24.4   39.6   21.0
   ``a_data[76]``         49.2   30.9   43.1   24.6   39.8   21.2
   ``a_data[77]``         49.9   31.6   43.6   25.1   40.2   21.6
   ``a_data[78]``         49.3   31.1   43.2   24.8   39.9   21.3
   ``a_data[79]``         49.6   31.4   43.5   25.0   40.1   21.5
   ``a_data[80]``         49.1   30.9   43.1   24.6   39.8   21.2
   ``a_data[81]``         49.3   31.1   43.2   24.7   39.9   21.3
   ``a_data[82]``         49.0   30.7   43.0   24.5   39.7   21.1
   ``a_data[83]``         49.4   31.2   43.3   24.8   39.9   21.3
   ``a_data[84]``         49.5   31.3   43.4   24.9   40.0   21.4
   ``a_data[85]``         49.4   31.1   43.3   24.8   39.9   21.3
   ``a_data[86]``         49.0   30.7   43.0   24.5   39.7   21.1
   ``a_data[87]``         49.4   31.1   43.3   24.8   39.9   21.3
   ``a_data[88]``         49.5   31.2   43.4   24.9   40.1   21.4
   ``a_data[89]``         49.3   31.0   43.2   24.7   39.9   21.3
   ``a_data[90]``         49.3   31.0   43.2   24.7   39.9   21.2
   ``a_data[91]``         49.4   31.1   43.2   24.7   39.9   21.3
   ``a_data[92]``         49.4   31.1   43.2   24.7   39.9   21.3
   ``a_data[93]``         49.0   30.7   43.0   24.5   39.7   21.1
   ``a_data[94]``         49.5   31.2   43.3   24.8   40.0   21.4
   ``a_data[95]``         49.5   31.2   43.3   24.8   40.0   21.4
   ``a_data[96]``         49.5   31.2   43.3   24.8   39.9   21.3
   ``a_data[97]``         49.4   31.1   43.2   24.8   39.9   21.3
   ``a_data[98]``         48.9   30.6   43.0   24.5   39.8   21.1
   ``a_data[99]``         49.2   30.9   43.1   24.6   39.8   21.2
   ``a_data[100]``        49.0   30.7   43.0   24.6   39.8   21.2
   ``a_data[101]``        48.7   30.5   42.8   24.3   39.6   21.0
   ``a_data[102]``        48.7   30.4   42.8   24.3   39.6   21.0
   ``a_data[103]``        49.1   30.9   43.1   24.6   39.8   21.2
   ``a_data[104]``        49.3   31.0   43.2   24.7   39.9   21.3
   ``a_data[105]``        48.5   30.3   42.7   24.2   39.5   20.9
   ``a_data[106]``        48.9   30.7   42.9   24.5   39.7   21.1
   ``a_data[107]``        48.8   30.5   42.9   24.4   39.6   21.0
   ``a_data[108]``        48.7   30.4   42.8   24.3   39.6   21.0
   ``a_data[109]``        49.2   30.9   43.2   24.7   39.9   21.3
   ``a_data[110]``        48.6   30.3   42.7   24.2   39.5   20.9
   ``a_data[111]``        48.8   30.5   42.9   24.4   39.6   21.0
   ``a_data[112]``        48.5   30.2   42.7   24.1   39.5   20.9
   ``a_data[113]``        48.7   30.5   42.8   24.3   39.6   21.0
   ``a_data[114]``        48.5   30.2   42.7   24.2   39.5   20.9
   ``a_data[115]``        49.9   31.6   43.6   25.1   40.2   21.6
   ``a_data[116]``        49.0   30.7   43.0   24.5   39.7   21.1
   ``a_data[117]``        49.5   31.2   43.4   24.9   40.0   21.4
   ``a_data[118]``        49.6   31.4   43.4   24.9   40.0   21.4
   ``a_data[119]``        49.5   31.3   43.4   24.9   40.0   21.4
   ``a_data[120]``        49.3   31.0   43.2   24.7   39.9   21.3
   ``a_data[121]``        49.7   31.4   43.5   25.0   40.1   21.5
   ``a_data[122]``        49.4   30.9   43.2   24.6   39.8   21.2
   ``a_data[123]``        49.7   31.4   43.5   24.9   40.0   21.4
   ``a_data[124]``        50.0   31.6   43.6   25.1   40.2   21.5
   ``a_data[125]``        50.2   31.9   43.8   25.3   40.3   21.7
   ``a_data[126]``        49.9   31.7   43.6   25.1   40.1   21.5
   ``a_data[127]``        49.1   30.8   43.0   24.5   39.7   21.1
   ``a_last``             52.5   29.0   45.9   23.7   42.3   20.7
   ``a_ready``            56.6   55.6   48.7   42.0   44.4   34.4
   ``a_valid``            51.9   29.9   45.4   24.3   41.8   21.2
   ``r_data[0]``          50.0   47.6   43.9   36.5   40.4   29.7
   ``r_data[1]``          47.8   46.8   42.4   35.9   39.4   29.4
   ``r_data[2]``          48.4   46.7   42.8   35.9   39.7   29.2
   ``r_data[3]``          48.6   47.1   43.0   36.1   39.8   29.4
   ``r_data[4]``          48.3   47.2   42.7   36.3   39.6   29.5
   ``r_data[5]``          47.9   46.7   42.5   35.9   39.4   29.4
   ``r_data[6]``          47.6   46.9   42.2   36.1   39.2   29.4
   ``r_data[7]``          48.6   46.8   43.0   35.9   39.8   29.3
   ``r_data[8]``          49.2   47.2   43.4   36.2   40.1   29.5
   ``r_data[9]``          48.5   47.1   42.9   36.1   39.7   29.4
   ``r_data[10]``         48.1   46.7   42.6   35.8   39.5   29.3
   ``r_data[11]``         48.8   47.8   43.1   36.5   39.9   29.8
   ``r_data[12]``         47.7   46.7   42.4   36.0   39.3   29.3
   ``r_data[13]``         48.2   47.4   42.6   36.3   39.5   29.6
   ``r_data[14]``         47.9   46.7   42.5   35.9   39.4   29.5
   ``r_data[15]``         48.8   47.2   43.1   36.1   39.9   29.5
   ``r_data[16]``         48.6   47.7   42.9   36.5   39.7   29.7
   ``r_data[17]``         48.0   46.9   42.6   36.0   39.5   29.4
   ``r_data[18]``         47.7   46.9   42.4   36.1   39.3   29.3
   ``r_data[19]``         48.5   46.7   42.9   36.0   39.7   29.4
   ``r_data[20]``         48.3   46.5   42.8   35.9   39.7   29.2
   ``r_data[21]``         48.3   46.6   42.8   35.9   39.7   29.3
   ``r_data[22]``         48.4   46.1   42.9   35.7   39.7   29.1
   ``r_data[23]``         49.2   47.1   43.3   36.2   40.0   29.4
   ``r_data[24]``         48.8   47.5   43.2   36.4   40.0   29.6
   ``r_data[25]``         49.3   47.5   43.4   36.4   40.2   29.6
   ``r_data[26]``         48.2   45.8   42.7   35.4   39.6   28.9
   ``r_data[27]``         49.0   46.8   43.3   36.3   40.0   29.5
   ``r_data[28]``         48.8   46.0   43.1   35.6   39.9   29.1
   ``r_data[29]``         48.3   47.2   42.8   36.2   39.7   29.5
   ``r_data[30]``         48.3   46.6   42.8   35.9   39.7   29.2
   ``r_data[31]``         48.8   46.3   43.1   35.8   39.8   29.1
   ``r_data[32]``         49.4   47.0   43.5   36.3   40.1   29.5
   ``r_data[33]``         47.8   46.8   42.4   36.1   39.4   29.4
   ``r_data[34]``         48.3   46.3   42.8   35.8   39.7   29.2
   ``r_data[35]``         48.3   47.5   42.8   36.5   39.6   29.7
   ``r_data[36]``         48.8   46.6   43.1   36.0   39.8   29.3
   ``r_data[37]``         48.3   46.5   42.8   35.9   39.6   29.2
   ``r_data[38]``         48.4   46.5   42.8   35.8   39.7   29.1
   ``r_data[39]``         48.4   46.4   42.8   36.0   39.7   29.4
   ``r_data[40]``         49.0   47.6   43.2   36.6   39.9   29.7
   ``r_data[41]``         48.9   47.5   43.1   36.5   39.9   29.7
   ``r_data[42]``         47.8   46.6   42.5   35.9   39.5   29.3
   ``r_data[43]``         48.9   48.0   43.2   36.9   39.9   30.0
   ``r_data[44]``         48.0   46.7   42.6   36.2   39.5   29.5
   ``r_data[45]``         48.4   46.5   42.8   35.8   39.6   29.1
   ``r_data[46]``         48.3   46.2   42.8   35.5   39.7   29.0
   ``r_data[47]``         48.4   46.5   42.8   36.0   39.7   29.4
   ``r_data[48]``         47.9   46.7   42.5   36.0   39.4   29.5
   ``r_data[49]``         47.9   46.6   42.4   35.8   39.4   29.3
   ``r_data[50]``         48.2   46.5   42.6   35.8   39.5   29.2
   ``r_data[51]``         47.7   47.0   42.3   36.2   39.3   29.7
   ``r_data[52]``         48.6   47.1   43.0   36.1   39.8   29.4
   ``r_data[53]``         47.8   46.6   42.4   35.9   39.3   29.2
   ``r_data[54]``         48.2   46.7   42.7   35.9   39.6   29.3
   ``r_data[55]``         48.3   47.5   42.8   36.4   39.6   29.6
   ``r_data[56]``         48.9   47.4   43.1   36.2   39.9   29.6
   ``r_data[57]``         49.0   47.4   43.2   36.3   40.0   29.6
   ``r_data[58]``         48.6   47.2   43.0   36.2   39.8   29.4
   ``r_data[59]``         47.6   46.7   42.3   36.0   39.3   29.5
   ``r_data[60]``         47.9   46.6   42.5   35.8   39.4   29.3
   ``r_data[61]``         48.2   47.9   42.7   36.9   39.6   30.0
   ``r_data[62]``         47.6   47.0   42.3   36.1   39.3   29.5
   ``r_data[63]``         48.9   46.5   43.2   35.8   40.0   29.1
   ``r_last``             48.4   48.2   42.8   36.8   39.7   30.1
   ``r_ready``            50.9   26.8   45.6   22.3   43.2   19.6
   ``r_valid``            51.1   52.8   44.6   39.8   40.9   32.4
   ``s_axi_araddr[2]``    67.3   32.4   56.9   25.8   51.1   21.9
   ``s_axi_araddr[3]``    66.4   32.4   56.4   25.8   50.8   22.0
   ``s_axi_araddr[4]``    63.3   34.4   53.2   27.2   47.4   23.1
   ``s_axi_araddr[5]``    61.0   33.5   51.5   26.3   46.2   22.2
   ``s_axi_araddr[6]``    57.2   30.4   49.0   23.7   44.3   20.7
   ``s_axi_araddr[7]``    57.7   29.9   49.2   24.0   44.4   20.7
   ``s_axi_araddr[8]``    58.4   31.7   49.8   25.2   44.8   21.5
   ``s_axi_araddr[9]``    58.4   31.8   49.8   25.2   44.9   21.5
   ``s_axi_araddr[10]``   58.3   31.1   49.8   24.8   44.8   21.2
   ``s_axi_araddr[11]``   58.3   31.1   49.7   24.8   44.8   21.2
   ``s_axi_arready``      50.4   48.2   44.0   36.3   40.3   29.1
   ``s_axi_arvalid``      48.1   29.4   42.4   23.6   39.2   20.4
   ``s_axi_awaddr[2]``    60.1   28.3   51.3   23.0   46.2   19.9
   ``s_axi_awaddr[3]``    60.0   29.6   51.2   23.9   46.1   20.5
   ``s_axi_awaddr[4]``    55.9   30.2   48.1   23.5   43.6   20.4
   ``s_axi_awaddr[5]``    55.6   29.5   48.0   23.8   43.5   20.4
   ``s_axi_awaddr[6]``    60.9   29.0   51.2   23.4   46.1   20.1
   ``s_axi_awaddr[7]``    60.1   30.8   50.7   24.7   45.6   21.1
   ``s_axi_awaddr[8]``    59.5   31.9   50.2   25.3   45.2   21.5
   ``s_axi_awaddr[9]``    59.5   31.9   50.2   25.3   45.1   21.6
   ``s_axi_awaddr[10]``   59.0   31.4   49.9   25.0   45.0   21.3
   ``s_axi_awaddr[11]``   59.2   31.6   50.0   25.1   45.1   21.4
   ``s_axi_awready``      54.1   58.0   46.6   42.5   42.3   33.8
   ``s_axi_awvalid``      52.6   33.7   45.4   26.5   41.3   22.4
   ``s_axi_bready``       48.8   29.8   42.8   23.9   39.4   20.5
   ``s_axi_bresp[1]``     50.4   43.6   44.0   33.0   40.2   26.7
   ``s_axi_bvalid``       50.5   45.7   44.1   34.3   40.4   27.9
   ``s_axi_rdata[0]``     50.4   46.9   43.9   34.9   40.2   27.9
   ``s_axi_rdata[1]``     49.4   48.1   43.2   35.5   39.7   28.3
   ``s_axi_rdata[2]``     49.7   47.1   43.5   35.1   39.9   28.0
   ``s_axi_rdata[3]``     49.7   47.1   43.5   34.9   39.8   27.9
   ``s_axi_rdata[4]``     49.6   47.0   43.4   35.0   39.8   28.0
   ``s_axi_rdata[5]``     49.2   47.1   43.1   35.0   39.6   28.1
   ``s_axi_rdata[6]``     50.3   47.5   43.9   35.3   40.1   28.3
   ``s_axi_rdata[7]``     49.4   47.6   43.2   35.4   39.7   28.3
   ``s_axi_rdata[8]``     49.6   48.1   43.4   35.6   39.8   28.5
   ``s_axi_rdata[9]``     49.7   46.6   43.4   34.5   39.9   27.7
   ``s_axi_rdata[10]``    49.9   46.7   43.6   34.6   40.0   27.7
   ``s_axi_rdata[11]``    49.2   47.3   43.1   35.2   39.6   28.1
   ``s_axi_rdata[12]``    49.6   47.1   43.4   35.1   39.8   28.1
   ``s_axi_rdata[13]``    49.9   47.1   43.5   34.9   39.9   28.0
   ``s_axi_rdata[14]``    49.7   47.0   43.4   35.1   39.8   28.1
   ``s_axi_rdata[15]``    50.1   47.5   43.7   35.1   40.0   28.1
   ``s_axi_rready``       48.6   29.7   42.7   23.7   39.3   20.4
   ``s_axi_rresp[1]``     50.1   42.8   43.8   32.3   40.2   26.4
   ``s_axi_rvalid``       49.6   44.0   43.5   33.1   39.9   26.8
   ``s_axi_wdata[0]``     61.1   28.1   51.8   22.7   46.5   19.6
   ``s_axi_wdata[1]``     62.3   28.3   52.6   22.8   47.2   19.8
   ``s_axi_wdata[2]``     62.5   28.2   52.7   23.0   47.2   19.9
   ``s_axi_wdata[3]``     62.4   28.4   52.7   22.9   47.2   19.8
   ``s_axi_wdata[4]``     59.8   28.0   50.8   22.9   45.8   19.8
   ``s_axi_wdata[5]``     62.5   28.6   52.8   23.1   47.4   19.9
   ``s_axi_wdata[6]``     63.0   31.7   52.9   25.2   47.3   21.5
   ``s_axi_wdata[7]``     59.4   28.7   50.4   23.2   45.3   19.7
   ``s_axi_wdata[8]``     61.5   28.8   51.7   23.1   46.1   19.8
   ``s_axi_wdata[9]``     61.4   28.4   51.6   23.0   46.0   19.9
   ``s_axi_wdata[10]``    61.7   28.5   51.8   23.0   46.2   19.9
   ``s_axi_wdata[11]``    62.0   28.7   52.1   23.2   46.5   20.1
   ``s_axi_wdata[12]``    59.0   28.7   50.0   23.0   44.9   19.8
   ``s_axi_wdata[13]``    59.1   28.7   50.0   23.0   44.9   19.7
   ``s_axi_wdata[14]``    63.0   31.4   52.7   24.9   46.8   21.2
   ``s_axi_wdata[15]``    65.3   31.6   54.2   25.1   47.9   21.3
   ``s_axi_wdata[16]``    58.2   36.3   49.4   28.3   44.4   23.8
   ``s_axi_wdata[17]``    58.1   36.3   49.4   28.3   44.4   23.7
   ``s_axi_wdata[18]``    58.0   36.1   49.2   28.1   44.3   23.6
   ``s_axi_wdata[19]``    58.4   36.5   49.5   28.4   44.5   23.8
   ``s_axi_wdata[20]``    58.3   36.4   49.5   28.3   44.4   23.8
   ``s_axi_wdata[21]``    58.1   36.2   49.3   28.2   44.4   23.7
   ``s_axi_wdata[22]``    58.2   36.3   49.4   28.3   44.4   23.7
   ``s_axi_wdata[23]``    58.3   36.4   49.5   28.4   44.5   23.8
   ``s_axi_wdata[24]``    57.3   35.7   48.8   27.9   43.9   23.4
   ``s_axi_wdata[25]``    57.3   35.7   48.8   27.9   43.9   23.4
   ``s_axi_wdata[26]``    57.0   35.4   48.6   27.6   43.8   23.2
   ``s_axi_wdata[27]``    57.0   35.3   48.5   27.6   43.8   23.2
   ``s_axi_wdata[28]``    56.9   35.3   48.5   27.5   43.7   23.2
   ``s_axi_wdata[29]``    56.8   35.2   48.5   27.5   43.7   23.1
   ``s_axi_wdata[30]``    56.7   35.0   48.3   27.4   43.6   23.0
   ``s_axi_wdata[31]``    57.2   35.6   48.7   27.8   43.9   23.4
   ``s_axi_wready``       52.4   54.3   45.4   40.0   41.4   31.8
   ``s_axi_wstrb[0]``     66.2   30.4   55.2   24.3   49.0   20.9
   ``s_axi_wstrb[1]``     57.3   30.3   48.9   24.2   44.0   20.7
   ``s_axi_wstrb[2]``     55.9   34.1   47.9   26.8   43.3   22.7
   ``s_axi_wstrb[3]``     54.4   32.8   46.8   25.9   42.5   22.0
   ``s_axi_wvalid``       48.8   30.0   43.0   24.1   39.7   20.8
   ``scan_in[0]``         45.0   26.8   40.6   22.1   38.2   19.5
   ``scan_in[1]``         46.8   28.6   41.7   23.2   38.8   20.2
   ``scan_in[2]``         50.0   31.6   43.7   25.1   40.3   21.6
   ``scan_in[3]``         50.8   32.5   44.2   25.6   40.5   21.8
   ``scan_in[4]``         49.8   31.5   43.5   24.9   40.0   21.3
   ``scan_in[5]``         49.4   31.0   43.2   24.6   39.7   21.1
   ``scan_in[6]``         53.3   34.9   45.9   27.3   41.7   23.0
   ``scan_in[7]``         51.9   33.5   44.9   26.2   40.9   22.2
   ``scan_out[0]``        51.0   47.2   44.7   36.5   41.2   30.1
   ``scan_out[1]``        49.4   53.9   43.6   41.3   40.3   33.8
   ``scan_out[2]``        48.7   49.5   43.0   37.7   39.9   31.3
   ``scan_out[3]``        49.8   49.9   43.8   38.4   40.4   31.5
   ``scan_out[4]``        50.9   47.3   44.4   36.4   40.8   30.0
   ``scan_out[5]``        50.4   51.3   44.4   39.6   41.0   32.7
   ``scan_out[6]``        50.6   42.5   44.2   32.2   40.5   26.4
   ``scan_out[7]``        48.7   39.7   42.9   30.4   39.5   24.9
   ====================  =====  =====  =====  =====  =====  =====

.. table:: Register clock arrivals beyond the clock tree arcs, in ps (``release-3``)

   ===========  =====  =====  =====  =====  =====  =====
   clock        SS            TT            FF
   -----------  ------------  ------------  ------------
   \             late  early   late  early   late  early
   ===========  =====  =====  =====  =====  =====  =====
   ``axi_clk``   15.9   14.8   11.7   11.0    9.3    8.8
   ``clk``       17.3   10.7   13.1    8.2   10.7    6.7
   ===========  =====  =====  =====  =====  =====  =====

``axi_rst_n`` and ``rst_n`` have setup arcs in the views but no clocked path in sign-off, so they have no figure.

For the level ``gemv_engine_eco`` the figures of the same run lie at most 0.6 ps above these.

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
