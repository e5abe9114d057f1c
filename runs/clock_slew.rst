Clock-pin slew
==============

Signoff holds every clock pin to 60 ps of slew at TT. The flow's own stages
load only SS and FF, so ``flow/report_clock_slew.tcl`` reads a database in a
session of its own with the TT views and reports every clock input pin; the
``global_route`` target runs it on global-route parasitics. Runs ``place-6``
to ``grt-4`` start from the synthesized netlist of ``place-3`` (synthesis input
digest ``cbc229e2f013``), one stage at a time, 8 threads.

grt-2: where the slew came from
-------------------------------

Read at TT on the ``grt-2`` database, 13 of 9,123 clock input pins were over
60 ps::

    TT 122.3 ps sram_clock_buffer_2/A
    TT 113.5 ps act_loader.act_write_sram[1]$_DFF_P_/CLK
    TT 106.1 ps gemv_datapath.banks.g_bank[0].bank.macro/clk
    TT 100.9 ps sram_clock_buffer_0/A
    TT  87.4 ps act_store.activation[2].sram.macro/clk
    TT  72.7 ps clkbuf_0_clk/A

Eleven of the thirteen are on the SRAM clocks, for three reasons:

- An activation SRAM's clock pin lies at the south end of its pin channel,
  which has no rows, so its buffer stood at the channel mouth and drove about
  86 µm of wire into a 25 fF pin.
- The gaps between the bank columns and the activation SRAMs are 9.4 µm wide
  after the halos, and the floorplan dropped rows under 10 µm. The buffers of
  W0 and W1 were legalized 40 µm north of their pins.
- To clock the SRAMs early, the hookup chose tree nets with a distance
  penalty of only 0.1 ps a micron; A2 and A3 hung on a net 140 µm away.

The other two are the root wire from the clk port buffer (about 110 µm) and
one flop that the tree builder clustered 90 µm from the rest of its leaf.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ``place-6``
     - rows kept down to 5 µm, so the side gaps have rows
     - the activation loader's write registers moved into the gaps
   * - ``cts-8``
     - each SRAM buffer beside its pin, activation SRAM buffers in the gap
       rows level with the pin and fed from a BUFx12f above the gap; a pass
       that gives every clock pin over 55 ps at SS a buffer
     - stopped: the pass handed all loads of a net to a new BUFx6f, which
       changed nothing on a wire-bound net and weakened the root's fanout
   * - ``cts-9``, ``cts-10``
     - drivers made stronger by ``swapMaster``, then ``replace_cell``
     - both stopped: ``[ERROR EST-0104] inconsistent parasitics state``
   * - ``cts-11``
     - buffers only: the pins over get their own BUFx12f
     - the timer kept stale slews after ``insert_buffer``: four passes put up
       to four buffers in a row in front of the same flops (76 in all);
       global route stopped
   * - ``cts-12``, ``cts-13``
     - a full timing update after each pass; the new buffer moved to the
       midpoint by script, since ``insert_buffer`` put it beside the loads
       whatever ``-location`` said
     - a lone pin over on a net of two loads took the far-half rule, so four
       BUFx12f stood in a row at the clk root with the long wire still in
       front of them; global route stopped
   * - ``cts-14``, ``grt-3``
     - one or two pins over, or at most half the loads: a buffer halfway
       from the driver; otherwise the farther half of the pins over get one
       among them; limit 70 ps at SS
     - 17 buffers, none over 70 ps at SS on placement estimates; at TT on
       global-route parasitics 25 pins over 60 ps, worst 104.7 ps
   * - ``place-7`` to ``place-9``
     - hard blockages over the side gaps, except a window at the foot and
       one level with the W0 and W1 clock pins
     - ``place-7``: an inverter that global placement left over A1 found no
       site within the legalizer's default reach (DPL-0036); now 60 µm.
       ``place-8``: rows, taps and endcaps under the blockages failed the
       legalizer's check (DPL-0004), since ``tapcell`` does not cut rows at
       blockages; the floorplan now takes them out. ``place-9``: 12 endcaps
       of rows that a blockage covered only in part; the blockage edges now
       fall on row edges
   * - ``cts-15``, ``grt-4``
     - activation SRAM clocks pass a repeater in the window level with W0 and
       W1; W0 and W1 are fed from above the gap too; limit 55 ps at SS
     - see below

grt-3
-----

At TT on global-route parasitics::

    clock_slew: 9153 clock input pins at TT on global_routing parasitics, worst 104.7 ps, 25 over 60 ps
    clock_slew:  104.7 ps sram_clock_buffer_1/A
    clock_slew:   98.8 ps clock_slew_buffer12298/A
    clock_slew:   98.4 ps act_loader.act_write_data[105]$_DFF_P_/CLK
    clock_slew:   95.2 ps sram_clock_buffer_0/A
    clock_slew:   68.0 ps clkbuf_leaf_36_clk_regs/A

The feed of A0 and A1, in the rows above the west gap, reached its buffer at
the foot of the gap over 176 µm of global route instead of 87: the route
went west over the bank column on M6 and M7 and came back along the bottom
edge, since the macro grid's M5 straps leave the gap few vertical tracks. The
activation loader's write registers had moved into the gap rows, so their
gated leaves ran down the gap as well. Setup was +1.6 ps and hold -0.3 ps at
FF after repair, with 4,424 hold buffers at the tree and 280 at global route.

grt-4
-----

With the side gaps blocked but for the two windows, the feeds and repeaters
in those windows and a 55 ps limit at SS in the pass (36 slew buffers, two
pins still over on placement estimates), at TT on global-route parasitics::

    clock_slew: 9175 clock input pins at TT on global_routing parasitics, worst 72.4 ps, 15 over 60 ps
    clock_slew:   72.4 ps act_store.activation[2].sram.macro/clk
    clock_slew:   71.6 ps clock_slew_buffer11936/A
    clock_slew:   70.6 ps act_loader.act_write_data[59]$_DFF_P_/CLK
    clock_slew:   70.3 ps sram_clock_buffer_5/A
    clock_slew:   62.8 ps clkbuf_leaf_3__33754_/A

Of the 15 pins over 60 ps, ten are write-data registers of the activation
loader on gated leaves, two are slew buffers' inputs, and the rest are the
A2 clock pin, the W1 buffer's input and one leaf buffer. The worst fell from
104.7 ps to 72.4 ps. Setup is +16.5 ps at SS (TNS 0), hold +12.1 ps at SS
and +4.8 ps at FF, no overflow, 50,776 cells without taps. The tree step
inserted 7,504 hold buffers against 4,424 in ``cts-14``; we have not yet
read why so many more. The pins still over 60 ps stand in the sign-off
pending list until the routed figures are known.
