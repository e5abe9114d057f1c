Clock trees and post-tree repair
================================

Runs ``cts-1`` to ``cts-3`` start from the placed database of run ``place-3``
(synthesis input digest ``cbc229e2f013``). The trees are built by
``clock_tree_synthesis`` with clock wires estimated on M5, sinks clustered 16 at
a time within 40 µm, and LVT buffers from BUFx4 to BUFx12f. The tree builder
puts the 86 clock gates on a separate sink group of each clock and balances
them against the flops with delay buffers (53 in all). The twelve SRAM clock
pins are taken off ``clk`` before the tree is built and are hung on the
ungated register tree afterwards.

cts-1: SRAMs on a branch net
----------------------------

We first joined each SRAM to the branch net one level above the leaves. Every
ungated flop sits north of the activation SRAMs, so ten of the twelve SRAMs
landed on one net (``clknet_2_0_0_clk_regs``), 14 µm to 93 µm from its nearest
load, with 250 fF of clock pins on it. The log showed::

    1128.9 source latency gemv_datapath.banks.g_bank[1].read_pending$_SDFF_PP0_/CLK ^
    [INFO RSZ-0094] Found 2755 endpoints with setup violations.
    0* | ... | -543.647 | ...

We stopped the run. Each SRAM now gets its own BUFx6f beside its clock pin.

cts-2 and cts-3: a buffer for each SRAM
---------------------------------------

The buffer's input is taken from the ungated tree at the net whose arrival is
closest to a target ahead of the register mean, with a penalty for distance.
Clocking an SRAM early lets the launching flop's clock-to-output cover most of
the SRAM's 50 ps hold time. In ``cts-2`` the target was 70 ps ahead and the
SRAMs came out between 31 ps ahead and 11 ps behind the mean. Hold repair then
inserted 7,736 buffers, and the run stopped on a script error before it wrote
the database. In ``cts-3`` the target is 100 ps ahead:

.. list-table::
   :header-rows: 1

   * - SRAM clock pin
     - arrival at SS (ps)
     - against the register mean (ps)
   * - A0, A1
     - 333.9, 334.0
     - -37.9, -37.8
   * - A2, A3
     - 375.8, 375.7
     - +4.0, +3.8
   * - W0, W2, W4, W6
     - 341.4, 336.7, 314.7, 321.7
     - -30.4, -35.1, -57.1, -50.1
   * - W1, W3, W5, W7
     - 375.8, 370.5, 351.8, 310.9
     - +3.9, -1.3, -20.1, -61.0

A2, A3, W1 and W3 stay near the mean because no early net of the ungated tree
lies near them.

Tree matching
-------------

The axi_clk tree (360 flops, 41 clock gates) came out at 185.4 ps of mean
insertion at SS against 372.2 ps for clk. Ten buffers at the axi_clk port (one
BUFx2 and nine BUFx4, about 24 ps each) brought it to 375.5 ps, 3.3 ps from
clk. The log of ``cts-3``::

    cts: mean insertion at SS, clk 372.2 ps, axi_clk 185.4 ps
    ...
    cts: mean insertion at SS, clk 372.2 ps, axi_clk 375.5 ps

Repair
------

.. list-table::
   :header-rows: 1

   * - step of cts-3
     - result
   * - setup, LVT, 30 ps margin
     - worst -0.1 ps against the margin, 217 endpoints short; 227 buffers, 342 resized
   * - setup, SLVT allowed
     - +30.4 ps, 123 cells swapped to SLVT
   * - hold misses before repair
     - 1,742 endpoints below 0 ps
   * - hold, 15 ps margin, both corners
     - 4,968 endpoints, 7,456 buffers, worst +15.0 ps
   * - legalization
     - 39.5 µm largest move, 1% more wire length

Most hold buffers come from the 15 ps margin rather than from real misses,
since only 1,742 endpoints were below zero. The run also split the misses by
kind of endpoint, but it looked the pins up in the database by their timing
names, which lack the escapes of bracketed names, so SRAM pins and most scan
inputs were counted as data pins. The split is not given here. The script now
takes the cell and pin from the timer, and that code was tried on the
``cts-3`` database but has not run inside a tree build. The worst real misses were the
AXI4-Lite handshake inputs (``s_axi_arvalid`` to ``s_axi_arready``, -35.3 ps at
FF). The port's input delay is counted from the early arrival at the reference
register (202.7 ps at FF), while the capturing flop is timed with its late
arrival on another branch (236.9 ps).

Trees after global routing
--------------------------

Read on the ``grt-1`` database with global-route parasitics on the signal
nets and M5 estimates on the clock nets. Arrivals are the midpoint of early and
late at each register clock pin, SRAMs and clock gates left out.

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - mean at SS (ps)
     - spread at SS (ps)
     - mean at FF (ps)
     - spread at FF (ps)
   * - clk
     - 7,670
     - 383.4
     - 66.6 (354.9 to 421.5)
     - 216.1
     - 58.8
   * - axi_clk
     - 362
     - 386.4
     - 7.3 (383.5 to 390.8)
     - 223.3
     - 9.1

Hold after repair is +30.7 ps at SS and +14.7 ps at FF.

Not settled here
----------------

The ``clk`` port is driven by the specification's BUFx2 and carries the root
buffers and their wire, so the slew at the root buffer's input is 227.4 ps at
SS, and 61 pins of the clock nets are over 60 ps at SS. A buffer at the port,
placed before the tree is built, should take that load off the driver. The
clock-pin slew at TT has not been measured. The clk registers spread over
66.6 ps at SS, so registers on port paths may miss sign-off's port skew limit,
and this has not been checked per port.
