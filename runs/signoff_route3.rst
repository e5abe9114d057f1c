Second full sign-off: route-3
=============================

The second pass starts from the RTL of commit c63f7ca (synthesis 36,971
cells) with the fixes of *First full sign-off: route-2*, built one stage at a
time with 8 threads: ``place-11``, ``cts-16`` (20 clock slew buffers, 4,250
hold buffers), ``grt-5`` (setup +4.9 ps, hold +4.2 ps at FF, no overflow, 902
hold buffers on paths from input ports, three clock pins over 60 ps at TT on
global-route parasitics), ``route-3`` (71.8 minutes, peak 27.9 GB, two
markers after sixteen iterations) and ``final-3``.

signoff-2
---------

``signoff run signoff/gemv_engine.toml -j 8 --record`` on ``final-3`` took
about 14 minutes::

    SIGNOFF FAIL gemv_engine (not signed off): 10 passed; failed: gatesim, equiv, rtl, structure,
    crossings, placement, macros, grid, antenna, power, ir, corners, parasitics, record; open:
    routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Every failed check failed only on a pending row of the earlier state under
which nothing failed any more; those rows are removed. Against ``signoff-1``:

.. list-table::
   :header-rows: 1

   * - check
     - signoff-1 (route-2)
     - signoff-2 (route-3)
   * - grid, ir
     - 1,086 VDD and 694 VSS pins cut off; no drop figure
     - pass; static drop 2.72% (19.1 mV)
   * - rtl
     - 11 registers differ
     - pass
   * - structure
     - 18 constant outputs, 4 unread inputs
     - pass, with the interface's ``[[allow]]`` entries
   * - drc
     - 10,920 V6.S.1-2-3 and 23 M6.W.2
     - 37 M6.W.2
   * - electrical
     - 72 ports without a buffer; 16 pins over the slew limit
     - ports pass; 10 pins over, worst ``_38979_/B2`` 330.5 ps (limit 320)
   * - slack, setup at SS
     - +4.7 ps
     - -19.2 ps on one endpoint, ``r_ready to _62658_/ENA``
   * - slack, hold at FF
     - -20.3 ps, 8 endpoints, from input ports
     - -6.05 ps, 48 endpoints, lane partial sums into the selector and the
       accumulator inputs
   * - clocks, port skew at SS
     - 62.4 ps, 14 registers
     - 101.4 ps, 11 registers, all ``act_loader.act_write_data``
   * - clocks, clock-pin slew at TT
     - pass
     - pass, 38.0 ps
   * - routing, lvs
     - three M3 markers
     - two M3 markers (a spacing and a short, both against VSS via stacks);
       lvs finds the short

Bench figures on the final netlist, from signoff's gate-level runs: 288 and
172 cycles. Power on the workload 111.54 mW, 93.60 mW of it the macros'.

Diagnosis and what is left
--------------------------

- The setup miss is a port path: ``r_ready`` now passes its input buffer and
  a port hold buffer before the clock gate's enable. The port hold pass at
  global route buffers every input-port path under 25 ps of hold, setup or
  not; it should leave paths with little setup slack alone.
- The hold misses (48 endpoints, at most 6.05 ps) are register to register
  paths that global route read at +4.2 ps or better; extraction reads them up
  to 10 ps worse.
- The port skew comes from the clock slew buffers in front of the far
  write-data registers of the activation loader. Those registers spread from
  the west stream pins to the SRAM write pins, and the tree builder's gated
  leaves for them are long.
- The M6.W.2 markers are the SRAM grid's M5 to M8 stacks, whose M6 pads take
  the 1.6 µm height of the M8 straps.
- The clock-tree own check crashed on the routed database (signal 11 after
  extraction) and passes on ``cts-16``: 337.7 and 346.2 ps mean insertion at
  SS, 8.5 ps apart.
- The placement check of ``signoff run --early`` on the legalized placement
  finds 6.9% of rows without a tap, the rows under the side-gap blockages
  whose taps the floorplan removes; the whole run passes placement.
- The scan-shift check first failed on ``final-3``: ``scan_en`` reaches
  some scan flops through 64 buffers in a row, which repair strung on the
  port's long net, and the check followed at most 64 drivers. It now follows
  up to 1,024 and passes; the chain of 64 buffers stays in the layout.
