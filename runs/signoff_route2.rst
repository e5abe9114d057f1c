First full sign-off: route-2
============================

Run ``route-2`` routed the ``grt-4`` database (synthesis input digest
``cbc229e2f013``, the RTL of commit 62ae3ba) with 8 threads in 53.7 minutes,
peak 37.5 GB. The markers fell to three in ten iterations and stayed there to
the sixteenth::

    [INFO DRT-0199]   Number of violations = 12913.
    [INFO DRT-0199]   Number of violations = 1829.
    ...
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 3.

The six bank markers of ``route-1`` are gone with the 2.16 µm gaps. The three
left are M3 spacing between a signal wire and a VSS via stack of the grid.

The final stage first stopped on ``[ERROR DPL-0050] No fillers found for
SLVTN.`` (``final-1``): the two SLVT cells of the design need SLVT fillers.
With them, ``final-2`` wrote the database, DEF and GDS; its own report on
extracted wires read setup +4.7 ps, hold -16.8 ps at SS and -19.0 ps at FF.

signoff-1
---------

``signoff run signoff/gemv_engine.toml -j 8 --record`` on ``final-2`` took
about 16 minutes. The verdict::

    SIGNOFF FAIL gemv_engine (not signed off): 10 passed; failed: gatesim, equiv, crossings,
    placement, macros, antenna, power, corners, parasitics, record; open: rtl, structure, grid,
    routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The ten failures are all pending rows under which nothing failed any more
(gatesim, equiv, crossings, placement, macros, antenna, power, corners,
parasitics) and ``record``, which had no earlier figures. The real misses:

.. list-table::
   :header-rows: 1

   * - check
     - signoff's line
     - cause
   * - grid, ir, lvs
     - ``connected/VDD 1086 pins and shapes are cut off``, ``connected/VSS 694``
     - the side-gap windows' rows were islands: with the blocked rows taken
       out, the grid's M7 straps covered only the windows and reached no M8
       strap
   * - drc
     - ``V6.S.1-2-3 10920 of 'Min. spacing between V6 : 45nm'``
     - the M2 to M7 via stacks of the core grid, default cut pitch
   * - drc
     - ``M6.W.2 23 of 'Max. vertical width of M6 : 640nm'``
     - M6 pads of the SRAM grid's M5 to M8 stacks under the 1.6 µm M8 straps
   * - routing
     - ``rules/Metal_Spacing/M3 3``: VSS against three signal nets
     - the router's three markers
   * - slack
     - ``hold/func/FF -0.020305 ns, scan_in[1] to act_loader.act_write_data[23]$_DFF_P_/SI;
       8 of 18808 endpoints miss``
     - port paths into write-data registers that sit behind a clock slew
       buffer; global route read +4.8 ps
   * - clocks
     - ``port_skew/func/SS/clk 0.062359 ns (at most 0.04545),
       act_loader.act_write_data[3]$_DFF_P_/CLK``; 14 of 471 port registers
     - the same registers, clocked late by the slew buffers
   * - electrical
     - ``port_buffers 72 ports meet logic with no buffer or pad between``;
       ``slew/func/SS 16 pins over; worst _57346_/A 0.3411 ns (at most 0.32)``
     - the flow put in no port buffers; sixteen signal pins over Liberty's
       slew limit on extracted wires
   * - rtl
     - ``11 of 8162 registers' next states differ from the RTL``; ``only in
       the RTL: gemv_datapath.fetch.last_word[0]``
     - the fetch unit stored bit 0 of the last word, always loaded with 1 and
       never reset; synthesis kept it as a constant, so from a state before
       the first job the netlist and the RTL differ
   * - structure
     - 18 constant outputs and 4 unread inputs not listed
     - ``s_axi_rdata[31:16]``, bit 0 of both responses, and address bits 1
       and 0, as the interface defines them

Clock-pin slew at TT passed signoff's 60 ps limit on its extraction, as did
setup (+4.7 ps at SS), the SDC, exceptions, constraints, mutants, coverage
and the goals. Gate-level simulation of the final netlist passed all runs;
its workload runs give ``FIGURE sparse_tile_cycles 172`` and ``FIGURE
dense_tile_cycles 288`` from all four starts, the figure that DR-4 asks of the
final netlist. Power on the workload was 111.74 mW, 93.59 mW of it the
macros.

ECO attempt
-----------

A scripted ECO on the ``route-2`` database (``eco-1``) extracted the wires,
repaired hold (48 buffers, 343 nets changed, three marker nets added) and
ran the detailed router again. The router took every net from its guides
again on top of the existing wires::

    [INFO DRT-0184] Done with 246688 vertical wires in 7 frboxes and 185457 horizontal wires in 10 frboxes.
    Completing 30% with 959494 violations.
    Completing 60% with 1535714 violations.

We stopped it at 28 GB and left the stage out of the flow. The hold misses
are handled at global route instead: every endpoint of a path from an input
port with less than 25 ps of hold slack at FF gets a BUFx2 in front.

Fixes for the next pass
-----------------------

- RTL: the fetch unit stores only bits 6 to 1 of the last word (bit 0 is
  always 1).
- Floorplan: the rows under the side-gap blockages stay, and only their taps
  and endcaps are taken out, so the M7 straps run the height of the gaps.
- Grid: the M2 to M7 stacks get a cut pitch of 0.078 µm.
- Placement: ``buffer_ports`` on every input and output.
- Global route: the port hold buffers above.
- Sign-off configuration: the constant outputs and unread inputs listed
  under ``[[allow]]`` with the interface's reasons.
