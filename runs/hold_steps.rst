Hold steps from stage estimates to extracted wires
==================================================

Hold is repaired twice before routing, at the tree stage on placement
estimates and at global route on global-route estimates. In release 1.1 both
stages used 5 ps over the SDC's 8 ps hold uncertainty, and global route also
gave every input-port endpoint under 25 ps at FF a BUFx2. ``route.odb`` still
came out at -5.8 ps at FF on its own SPEF, with 289 scan inputs under 5 ps,
and the swap stage took 139 RVT swaps to reach +2.8 ps. Run ``holdstep-1``
measures, endpoint by endpoint, how much of the slack that each estimate
promises is still there on extracted wires, so that each stage can repair
each kind of endpoint to a margin of its own.

Method
------

``make hold-steps`` times one netlist on three kinds of parasitics. The
netlist of ``global_route.odb`` is that of ``route.odb``, since detailed
routing changes no cell, and the report holds them to it (52,963 cells and
177,314 connections in both). Only the wires differ:

=============  ==================  =========================================  ==============================
table          database            parasitics                                 read as in
=============  ==================  =========================================  ==============================
tree           ``global_route``    ``estimate_parasitics -placement``         the tree stage's repair
global route   ``global_route``    ``estimate_parasitics -global_routing``    the global-route stage's repair
routed         ``route``           ``route.spef`` at SS and FF                the swap stage and sign-off
=============  ==================  =========================================  ==============================

Every session takes ``flow/rc.tcl``, sets ``scan_free`` and
``clock_tree_built`` and reads the functional SDC where its stage reads it,
before the estimate in the two estimate tables (with clock wires at M5, as the
stages set them) and again after the SPEF in the routed table. The port
budgets take their reference register when the SDC is read, and reading the
SDC again after the estimates moved the port figures by up to 5 ps, so the
stage order matters there. The databases are the base level of ``release-2``.

An endpoint counts at a corner where its hold slack is under 40 ps in any of
the three tables, which gives 9,730 register endpoints and 749 port paths at
FF, and 3,523 and 46 at SS. The kind comes from the worst path on extracted
wires, as in the flow's own hold counts. Port paths are also timed from the
input ports alone (``-from [all_inputs -no_clocks]``), so that a port path is measured
where a register path to the same pin is worse. The loss is the estimate's
slack less the extracted slack, so a positive loss is hold that the estimate
promised and the wires did not give.

``make hold-steps`` stops on a missing stage database or SPEF, on a SPEF that
names nets the database lacks, and on a table or report without one of its
sections. ``make test-hold-steps-check`` shows it failing on a missing
database and on a routed table without its FF port section.

Steps at FF
-----------

FF is the corner that binds. At SS no endpoint of either estimate lies under
15 ps, and the least extracted slack at SS is +2.0 ps (one scan input) and
+4.0 ps (the ``scan_in[1]`` chain head below).

=================================  =====  ===================================  ===================================
kind                               count  tree to routed: mean, P90, P99, max  global route to routed: same
=================================  =====  ===================================  ===================================
scan input                         7,830  -0.7, 2.7, 7.6, 18.1                 0.0, 3.0, 7.5, 16.4
functional data                    1,558  -3.1, 3.5, 8.9, 17.1                 -3.4, 3.9, 10.4, 15.3
SRAM pin                             342  2.8, 10.1, 20.1, 26.3                6.4, 10.6, 15.6, 17.3
input port to register, all          749  -5.6, 3.5, 6.9, 29.9                 -3.5, 6.2, 9.9, 32.0
input port, ``scan_in`` only           8  7.8, 29.9, 29.9, 29.9                9.2, 32.0, 32.0, 32.0
input port, all others               741  -5.7, 3.3, 6.7, 7.9                  -3.7, 6.2, 9.1, 13.1
register to output port               99  6.2, 10.0, 32.1, 32.1                7.3, 11.0, 29.5, 29.5
=================================  =====  ===================================  ===================================

Losses are in ps. No output port lies under 40 ps, so that row takes every
output port in the tables. The least extracted output hold is +42.4 ps at FF
(``s_axi_rdata[0]``) and +87.7 ps at SS. By interface, from global route at
FF, the write and activation data gain on extracted wires (``w_data`` P99
-7.5 ps, ``a_data`` -3.4 ps), the AXI4-Lite inputs lose up to 13.1 ps (P99
9.9 ps), and every valid, last and ready input gains at least 0.1 ps.

On the endpoints that a stage leaves near its margin (under 15 ps on its own
estimate at FF), the P99 is 8.0, 6.4 and 10.3 ps for scan inputs, data and
SRAM pins from the tree estimate and 7.2, 2.7 and 12.3 ps from global route.
No port path lies there, since the port pass had put them at 25 ps.

The step from the tree estimate to the global-route estimate is small (P99 at
FF 3.8 ps scan, 6.8 ps data, 11.1 ps SRAM, 4.1 ps ports), so most of the
loss comes after global route.

Steps at SS
-----------

=================================  =====  ===================================  ===================================
kind                               count  tree to routed: mean, P90, P99, max  global route to routed: same
=================================  =====  ===================================  ===================================
scan input                         3,339  -0.2, 5.1, 13.5, 28.1                1.3, 7.5, 15.1, 25.9
functional data                      184  1.6, 5.5, 25.7, 27.9                 2.7, 7.0, 25.9, 29.0
SRAM pin                               0
input port to register                46  4.9, 10.8, 29.7, 29.7                9.9, 15.2, 27.3, 27.3
register to output port               98  12.5, 21.7, 48.0, 48.0               14.5, 22.8, 38.5, 38.5
=================================  =====  ===================================  ===================================

Cause
-----

On the nets that we read, both estimates put 6 to 60% more capacitance on a
wire than the extraction finds, so wire-heavy branches come out earlier on
extracted wires than cell-bound ones.
Hold loses where the launch clock or the data path carries more wire than the
capture clock. The three worst paths that we read, at FF, from global route
to extracted wires:

- ``scan_in[1]`` to ``g_lane[14].row.partial[24]/SI``, +41.4 to +9.4 ps. The
  wire from the input buffer to the SI pin reads 25.8 fF and 63.6 ps on the
  estimate, 16.9 fF and 27.9 ps extracted. The data arrive 48.5 ps earlier
  (10.8 ps of it the reference register's clock), the capture clock only
  19.3 ps earlier, and the library hold time rises by 2.7 ps with the sharper
  slew.
- ``scaler.partial_sum_s3[22]`` to ``r_data[46]/SI``, +24.4 to +7.9 ps. The
  launch register sits behind a clock gate and is clocked 23.7 ps earlier on
  extracted wires. The capture register is on the free registers' tree,
  whose delay buffers drive short wires, and is clocked 17.7 ps earlier. Its
  QN net falls from 9.5 to 6.0 fF, and the clock-to-Q with it from 49.1 to
  41.7 ps.
- Bank 0's ``write_data[158]`` to bank 4's ``wd_in[158]``, +50.0 to
  +32.7 ps. The register's gated clock comes 21.7 ps earlier, the SRAM clock
  through its chain of BUFx12f only 12.4 ps, and the data path is 7.1 ps
  shorter.

The first flop of a chain can lie far from its scan port on the north edge,
as in the first path, which is why the eight ``scan_in`` paths have a row of
their own above.

Threshold swaps
---------------

The swap stage changes no wire, so the step is measured on ``route.spef``,
before the swaps. ``final.odb`` has the same cells and connections as
``route.odb``, fillers aside, with 175 cells in another flavour (36 SLVT, 139
RVT). On ``final.spef`` 234 of the 10,479 endpoints at FF moved by more than
0.5 ps (162 scan inputs, 16 data, 42 SRAM pins, 14 port paths), and the P99 of
that change is at most 0.1 ps in every kind. The swaps therefore do not
confound the step. The largest effect on the figures is the SRAM row from
global route, whose P99 falls from 15.6 to 13.7 ps after the RVT swaps on the
write-data registers.

The tree stage's netlist
------------------------

The tree stage's repair saw the netlist before its own 4,624 hold buffers,
and global route then added 1,096 cells (its hold buffers, the
835 port hold buffers and setup repair). That moment is in no database, so the
tree table times the global-route netlist with the tree stage's estimate, which
is the same estimator on the same wires. To see what the later cells change,
``cts.odb`` is timed on placement estimates as well. At FF 259 of the 9,730
register endpoints differ from the tree table by more than 0.5 ps (P99 at
most 0.7 ps), and 621 of the 749 port paths, which are those behind the port
hold buffers. The port row of the tree table is therefore that of the ports
after their buffers, as sign-off sees them.

Margins
-------

We propose each stage's margin as the P99 of its FF loss plus 5 ps, rounded up
to the picosecond. The 5 ps is this release's target for extracted hold
at FF. At P99 about one endpoint in a hundred near the margin is left for the
swap stage, about 30 scan inputs, 5 data pins and one SRAM pin at global
route on this database, which is within what it did in ``release-2``. At P90
it would be about 370, most of them scan inputs, where the swap stage can
only slow the launch register. Covering the worst of each kind would add up
to 11 ps more (scan inputs from the tree estimate) on thousands of endpoints.
The chain heads are eight endpoints, so they take the worst figure.

=============================  ================  ==================
kind                           tree stage (ps)   global route (ps)
=============================  ================  ==================
scan input                     13                13
functional data                14                16
SRAM pin                       26                21
input port                     12                15
``scan_in`` chain head         35                37
output port                    as input port     as input port
=============================  ================  ==================

The figures come from chains stitched after global placement and from the
release 1.1 trees. Restitching by leaf and moving the balancing below the
split change both the skews and the wires, so ``make hold-steps`` must be
run again on the new base before these margins are kept.

Repair by kind
--------------

``repair_timing -hold`` takes one margin for the whole design. The kinds are
therefore repaired in rounds, from the largest margin down, and in each
round the kinds with a smaller margin are hidden behind hold-only false paths
(``-to`` the kind's pins, or ``-from`` the input ports for port paths), which
are unset before the next round. The rounds run twice, because a hold buffer
in front of one pin speeds up the other loads of its driver. Clock
uncertainty on pins cannot tell a flop's SI from its D, and a changed
``set_input_delay -min`` reaches only the port paths.

Run ``holdstep-2`` tried this on ``global_route.odb`` at 4 threads, on
global-route estimates, with the global-route margins above, against one flat
13 ps margin on the same database. Each round's log line counts the endpoints
it could see under its margin, the others being hidden:

.. list-table::
   :header-rows: 1

   * - pass
     - margin
     - endpoints that the round saw
     - buffers
   * - 1
     - 37 ps
     - 6 chain heads (5 at FF, 1 at SS)
     - 10
   * - 1
     - 21 ps
     - 167 SRAM pins
     - 254
   * - 1
     - 16 ps
     - 521 data pins
     - 550
   * - 1
     - 15 ps
     - none, the other port paths were at 25 ps already
     - 0
   * - 1
     - 13 ps
     - 2,318 scan inputs
     - 2,338
   * - 2
     - 37 to 13 ps
     - 20 SRAM pins, 24 data pins, 7 scan inputs
     - 52

The rounds added 3,204 buffers in 350 s, and afterwards no endpoint was
under its own margin at either corner. The flat 13 ps run added 2,604 buffers
in 159 s and left 165 SRAM pins under 21 ps and 164 data pins under 16 ps.
``write_sdc`` before and after the rounds differ only in the date line, so no
exception is left behind, and sign-off reads its own SDC in any case. The SDC's
hold false path on ``rst_n`` and ``axi_rst_n`` survives because the port
rounds leave those two ports out. In a separate session, setting and
unsetting a hold false path from every input removed that line from
``write_sdc`` too. A first try that hid register paths with
``-from [all_registers] -to`` the pins grew the session past 40 GB and was
stopped by the kernel, so the pins alone are named. Setup was -10.3 ps at SS
on these estimates after both runs.

The buffer counts come from a database that is already repaired to 5 ps and
25 ps, so they are not the flow's count from ``place.odb``. They show that
about 2,300 scan inputs sit between 5 and 13 ps at FF with the present chains.

The new base (``holdstep-3``)
-----------------------------

``scripts/hold_steps.tcl`` was run again, outside ``make hold-steps``, on the
base of ``final-5``: ``global_route.odb`` on global-route estimates against
``route.odb`` on ``route.spef`` (before the swaps) and ``final.odb`` on
``final.spef`` (after them). The chains there are restitched by leaf and the
free tree hangs on the trunk. Losses at FF from global route to extracted
wires, before the swaps, on endpoints under 30 ps at global route:

=================  =====  ================
kind               count  P90, P99, max
=================  =====  ================
scan input         6,276  1.3, 2.7, 12.9
functional data      704  1.9, 12.6, 18.4
SRAM pin             102  5.7, 11.4, 13.3
input port           475  8.8, 11.4, 12.3
=================  =====  ================

The scan inputs lose far less than on release 1.1's chains (P99 7.5 ps), but
a few still lose up to 12.9 ps. After the swaps one endpoint was left under
5 ps at FF: the scan link from ``steering.slot_valid[0]`` to
``g_lane[5].row.g_slot[0].g_column[5].code[0]``, at +12.19 ps on the
global-route estimate and +2.01 ps extracted. Its data path is the launch
flop alone. The launch clock, on the free tree, comes 22.9 ps earlier on
extracted wires, and the capture clock, behind a clock gate, 13.6 ps earlier.
The swap stage could not slow the launch flop, since it starts the worst setup
path (+20.8 ps through it at global route).

Of the scan inputs under 25 ps at FF on the global-route estimate, 19 have a
launch register with under 50 ps of setup slack through it at SS. The swap
stage slows a launch register only where at least 40 ps of setup runs through
it, so these links get a kind of their own, ``scan_critical``, repaired at
global route to 20 ps: the largest scan loss above (12.9 ps), the 5 ps aim and
2 ps to spare. The other margins stay as they are. The result is in run
record *Base recovery*, section Hold at FF, second attempt.

Not checked
-----------

- Only the base levels of ``release-2`` and ``final-5`` were measured. The ECO level was not.
- The margins have not been run through the flow, so their extracted result
  and their buffer count are not known.
- ``holdstep-2`` wrote no database and routed nothing after the repair.
