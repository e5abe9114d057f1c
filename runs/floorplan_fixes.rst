Floorplan, clock and scan fixes after the first routing
=======================================================

The first clock tree and routing (``cts-3``, ``grt-1``, ``route-1``) left five
problems, all of them in the flow rather than the RTL. Setup at global route
missed by 122.9 ps on paths from the read data of A1 to the selector's
``entry_pending`` registers, with 360 ps of wire on the read data. The clk root
slew was 227 ps at SS, because the port's outside BUFx2 drove the root buffers
directly. Hold repair put in 7,456 buffers, most of them for its 15 ps margin.
Six of the nine routing markers were M4 spacing at the lowest pin of a bank
standing on the bank below. The four-state check found ``scan_out[1]``,
``[4]`` and ``[5]`` unknown after reset, since those chains ended on data flops
without reset.

Runs ``place-4`` to ``grt-2`` start from the same synthesized netlist as
``place-3`` (synthesis input digest ``cbc229e2f013``) and were built in a
scratch build folder with 8 threads, one stage at a time.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - problem
     - fix
     - file
   * - bank pin against the bank below
     - stacked banks 2.16 µm apart
     - ``flow/floorplan.tcl``, ``scripts/check_floorplan.tcl``
   * - A1 read data at the far end of its channel
     - A0 and A2 in R180, A1 and A3 in MX
     - ``flow/floorplan.tcl``, ``scripts/check_floorplan.tcl``
   * - clk root slew
     - a BUFx12f at each clock port
     - ``flow/cts.tcl``
   * - hold buffers
     - hold margin 5 ps instead of 15 ps, after the tree and at global route
     - ``flow/cts.tcl``, ``flow/global_route.tcl``
   * - unknown scan outputs
     - every chain ends on a flop with a synchronous reset on an ungated clock
     - ``flow/scan_stitch.tcl``

Bank gap
~~~~~~~~

We first asked for two rows (0.54 µm). ``place_macro`` snaps each bank to the
48 nm M4 grid, so the gaps came out as 0.528 µm and 0.576 µm, and we stopped
that global placement. The smallest gap that is a whole number of both rows and
M4 tracks is 2.16 µm (eight rows, 45 tracks), and every gap now reads exactly
that::

    gemv_datapath.banks.g_bank\[0\].bank.macro MY 1080 1104 34330 47904
    gemv_datapath.banks.g_bank\[2\].bank.macro MY 1080 50064 34330 96864
    gemv_datapath.banks.g_bank\[4\].bank.macro MY 1080 99024 34330 145824
    gemv_datapath.banks.g_bank\[6\].bank.macro MY 1080 147984 34330 194784

The columns are 6.48 µm taller, and the pin band above them is that much
shorter. The floorplan check now wants exactly eight rows between stacked banks.

Activation SRAMs
~~~~~~~~~~~~~~~~

In R0 the SRAM's ``rd_out`` pins lie at the bottom of its pin edge and ``clk``
at the top. Flipped, the read data leave at the channel mouth next to the
selector. Read from the placed database (positions in nm)::

    act_store.activation\[0\].sram.macro R180 47690 1080 64410 85080 rd_out y 48444..85020 x 64398
    act_store.activation\[1\].sram.macro MX 69410 1080 86130 85080 rd_out y 48444..85020 x 69422
    act_store.activation\[2\].sram.macro R180 86130 1080 102850 85080 rd_out y 48444..85020 x 102838
    act_store.activation\[3\].sram.macro MX 107850 1080 124570 85080 rd_out y 48444..85020 x 107862

A0 has its pins on its east edge and A1 on its west edge, across the 5 µm
channel, and likewise A2 and A3. The floorplan check now allows exactly R180 for
A0 and A2 and MX for A1 and A3, and it fails an SRAM whose read data pins
reach below the middle of the macro.

The flip moves each SRAM's clock pin to the south end of its channel, about
85 µm from its clock buffer at the mouth. Two trees on this placement stopped
on the flow's window for SRAM clocks (150 ps ahead of the register mean to
20 ps behind). In ``cts-5`` the port buffers were in before the SRAM hookup
and A0 came out 32.7 ps behind a register mean of 301.2 ps. In ``cts-6`` they
were put in after it, and A0 was still late::

    cts: act_store.activation\[0\].sram.macro/clk at 381.2 ps, 32.6 ps from the register mean
    Error: cts.tcl, 127 cts: act_store.activation\[0\].sram.macro/clk is clocked too far from the registers

``flow/cts.tcl`` now measures each SRAM after the first hookup. An SRAM that
comes out less than 20 ps ahead of the registers is hung again on a tree net
that is earlier by its miss against the aim of 70 ps ahead.

Clock port buffers
~~~~~~~~~~~~~~~~~~

Placed before the tree is built (``cts-4``), the port buffer made the tree
builder skip both the port net and the ungated register net::

    [WARNING CTS-0105] Net "clk" already has clock buffer clk_port_buffer12021. Skipping...
    [WARNING CTS-0105] Net "net12021" already has clock buffer clk_port_buffer12021. Skipping...

Only the gated nets got trees (register mean 505.5 ps), and the SRAM check
stopped the run. The buffers now go in after the SRAMs hang on the tree and
before the trees are matched, so they speed the SRAMs and the registers alike.
The register mean at SS fell from 348.6 ps to 317.2 ps with them.
axi_clk gets the same BUFx12f, and the matching buffers go in between the
axi_clk port and its port buffer.

Scan chain ends
~~~~~~~~~~~~~~~

The end of each chain is taken from its own strip, the last flop in chain
order that has a synchronous reset (a ``$_SDFF`` or ``$_SDFFE`` cell of
synthesis), an ungated clock and no port on its output. The first global
placement with this rule (``place-4``) stopped, because chain 7 holds only
gated axi_clk flops::

    Error: global_place.tcl, 11 scan: chain 7 holds no flop with a synchronous reset to end on

Such a chain now takes the nearest qualifying flop of its clock from another
chain, so chain 6 has 179 flops and chain 7 has 181. The chain ends in
``place-5``:

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - last flop
   * - 0
     - clk
     - 1,278
     - ``gemv_datapath.fetch.credit[0]``
   * - 1
     - clk
     - 1,278
     - ``weight_loader.frame.count[3]``
   * - 2
     - clk
     - 1,278
     - ``job_control.error_set[2]``
   * - 3
     - clk
     - 1,278
     - ``gemv_datapath.pass_vector[0]``
   * - 4
     - clk
     - 1,278
     - ``gemv_datapath.g_lane[4].row.accumulator_adder.a[19]``
   * - 5
     - clk
     - 1,278
     - ``result_buffer.result_valid``
   * - 6
     - axi_clk
     - 179
     - ``act_loader.vector[1]``
   * - 7
     - axi_clk
     - 181
     - ``s_axi_rvalid``

Results
-------

Setup after the tree is given as ``flow/cts.tcl`` logs it before legalization,
as it was for ``cts-3``. Read again on the written ``cts.odb`` with placement
estimates, ``cts-7`` has setup +6.7 ps at SS, hold +12.4 ps at SS and +2.7 ps
at FF, so legalization cost about 18 ps of setup and 2 ps of hold. The
``grt-2`` figures are on global-route parasitics after its repair.

.. list-table::
   :header-rows: 1

   * - figure
     - cts-3
     - cts-7
     - grt-1
     - grt-2
   * - setup WNS at SS (ps)
     - +30.4
     - +24.3
     - -122.9
     - +3.4
   * - setup TNS at SS (ps)
     - 0.0
     - 0.0
     - -608.9
     - 0.0
   * - hold, worse corner (ps)
     - +15.0
     - +5.0
     - +14.7
     - +5.0
   * - hold at SS / FF (ps)
     -
     - +12.4 / +2.7 (legalized)
     - +30.7 / +14.7
     - +15.7 / +5.0
   * - hold buffers
     - 7,456
     - 3,608
     -
     - 133 more
   * - cells swapped to SLVT
     - 123
     - 21
     -
     - 0 more
   * - mean insertion at SS, clk / axi_clk (ps)
     - 372.2 / 375.5
     - 317.2 / 315.6
     - 383.4 / 386.4
     - 326.6 / 325.9
   * - slew at the clk port's load (ps)
     - 227.4
     - 27.3
     -
     - 27.7
   * - cells
     - 55,334
     - 49,969
     - 55,990
     - 50,146
   * - cell area (µm²)
     - 7,712.2
     - 7,278.9
     - 7,772.0
     - 7,298.1
   * - utilization (%)
     -
     - 58.4
     -
     - 58.4
   * - global route overflow
     -
     -
     - 0
     - 0
   * - total wire length (µm)
     -
     -
     - 919,111
     - 844,447

Before its repair, ``grt-2`` read -7.5 ps of setup against -156.6 ps in
``grt-1``, and no SRAM read path was among the 20 worst. The worst path out of
the activation SRAMs now has 235.5 ps to spare, and the read data wire into
the pair multiplexer went from 360.6 ps to 39.1 ps::

     4.5  239.8  457.3 v act_store.activation[0].sram.macro/rd_out[35] (fakeram_256x128)
     7.3   39.1  496.4 v _34122_/Y (AND2x2_ASAP7_75t_L)
    13.8   86.6  583.1 v _34123_/Y (AO21x1_ASAP7_75t_L)
    ...
                  235.5   slack (MET)

The SRAM also launches earlier. Its clock arrives at 217.5 ps, against 317.1 ps
at the ``entry_pending`` register. The worst endpoints at ``grt-2`` are a clock
gate enable behind ``r_ready`` (+3.4 ps) and the lane partial sums from
``gemv_datapath.steering.slot_valid`` (+16.9 ps). Route demand is 29.0% of the
global router's resource against 31.4% in ``grt-1``.

SRAM clock arrivals in ``cts-7``, before the port buffers:

.. list-table::
   :header-rows: 1

   * - SRAM clock pin
     - against the register mean at SS (ps)
   * - A0, A1
     - -68.3, -68.4
   * - A2, A3
     - -37.8, -38.0
   * - W0, W2, W4, W6
     - -18.6, -23.6, -32.0, -30.1
   * - W1, W3, W5, W7
     - -27.4, -32.3, -44.5, -46.7

The four-state check passes on the stitched netlist of ``place-5``::

    XCHECK PASS 21 control outputs known in all 189 clk cycles after both resets, through register accesses, two frames and a job

The new floorplan check rules fail on the database of ``place-3`` (abutted
banks, SRAMs in MY and R0) with 14 failures, for example::

    FLOORPLAN FAIL bank W2 stands 0.0 um above the bank below, the gap must be eight rows (2.16 um)
    FLOORPLAN FAIL activation SRAM A1 is R0 with its pins west, it must be MX with its pins to the west and its read data at the top
    FLOORPLAN FAIL activation SRAM A1 has read data pins down to y 1.164, below the middle of the macro

``make ci-flow test-floorplan-check`` passes on these changes. The bad cases
still fail the floorplan check as before::

    FLOORPLAN FAIL bank W0 must stand on the west edge with its pins east (MY), it is R0 at x 34.33
    FLOORPLAN FAIL pin w_valid is on the east edge, it belongs on the west

SLVT cells are 21 of 50,146 (0.04%) at ``grt-2``.

Open
----

* The flipped activation SRAMs take their clock over about 85 µm of channel
  wire from a BUFx6f at the mouth. On ``cts.odb`` the slew at A0's clock pin is
  188.5 ps at SS, and 14 clock pins are over 60 ps (61 in ``cts-3``). A
  stronger buffer for the activation SRAMs, or a clock wire on a wider rule
  down the channel, is the next thing to try. It has not been run.
* The stage figures at the end of ``flow/global_route.tcl`` printed setup,
  hold and clock slew 1e12 times too large in ``grt-2``. The hold figures per
  corner above are the printed values divided by 1e12, and the count of clock
  pins over 60 ps at ``grt-2`` is not known. These lines come after the
  database is written, and they were fixed after the run. The comment on the
  port buffers in ``flow/cts.tcl`` was also corrected after ``cts-7``. Both
  edits change the stage digests, so the next ``make global_route`` rebuilds
  the tree and the global route. That rebuild has not been run.
* Hold at FF on the legalized ``cts.odb`` is +2.7 ps, below the 5 ps margin.
  Global-route repair brought it back to +5.0 ps.
* Detailed routing, the final stage and sign-off were not run, so the bank
  gap has not been shown to clear the six M4 markers of ``route-1``, and the
  three M3 markers near the grid via stacks are untouched. The spread of the
  clk registers against the port skew limit has not been checked.
* The specification's floorplan section gives the SRAM orientations, but not
  the 2.16 µm bank gap.
