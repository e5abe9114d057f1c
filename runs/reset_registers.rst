Registered resets: the fault, the test and the new base
=======================================================

The fault
---------

Both reset synchronizers clear asynchronously, and their outputs went straight
into next-state logic. The AXI one reached the core through ``axi_hold``, which
was ``axi_port_rst || axi_rst``, and so the take of a start, which drives the
D inputs of ``busy``, ``done``, ``job_start`` and the acknowledge and the
enables of 329 parameter flops behind a clock gate. An ``axi_rst_n`` that fell
a few tens of picoseconds before the ``clk`` edge that takes a start reached
those pins at different times. The same pattern stood in front of the port
handshake registers of both domains. No zero-delay simulation shows it, and
the sign-off crossing check does not judge reset-domain crossings.

The RTL change (7a2c6bd) registers each synchronizer's output once on its own
clock (``rst``, ``axi_rst``) and lets no other register read it.
``axi_hold`` is ``axi_rst``. The handshake registers reset on the registered
reset, and the ports' ready and valid are those registers gated by it, so a
port still drops them at the first edge after its reset asserts, as the locked
bench demands, and the logic behind it resets one edge later. Release timing
is unchanged.

The test
--------

``make reset-take`` and ``make test-reset-take`` (bbfcae5) simulate the
synthesized netlist with the cell delays of an SS SDF, and let ``axi_rst_n``
fall at 81 offsets before the take edge (120 to 280 ps, 2 ps steps). On the RTL
from before the change, 24 trials split:

=============  =====================================================================
offsets (ps)   outcome before the change
=============  =====================================================================
120 to 180     taken, all registers agree
182 to 186     ``busy`` 1, ``job_start`` 0, acknowledge 1, parameters new: hung
188 to 212     ``busy`` 1, ``job_start`` 0, acknowledge 0, parameters old: hung
214 to 228     only ``DONE`` cleared, no job ran
230 to 280     refused cleanly
=============  =====================================================================

"Hung" means that ``STATUS.BUSY`` stayed 1 and every later start was refused
with ``SLVERR``. On the changed RTL all 81 trials take the start, since the pin
reaches only the ``axi_hold`` register (81 to 100 ps). A job with ``BUSY``
clear, the third outcome that reasoning gave, did not occur in this netlist,
because the path to ``job_start`` is the shortest one. Parameters split among
flops cannot occur, because all 328 of them stand behind one clock gate.

The first build on the new RTL
------------------------------

``spare-2`` is ``make final`` in a clean clone of 7a2c6bd (``build/`` and
``HOME`` empty), from synthesis in 97 minutes, 59 of them in detailed routing,
which ended with no marker. Synthesis gave 37,168 cells. The trees took 1,347
hold buffers and global route 121. Global route read setup +21.0 ps at SS and
hold +8.1 ps at FF, with no overflow. The swaps started at -0.76 ps and made
350 changes (323 to SLVT).

::

   setup WNS (SS, ps)        17.8
   hold WNS (SS, ps)         19.0
   hold WNS (FF, ps)         3.9
   selector loop slack (ps)  81.8

Sign-off of ``spare-2`` (``signoff-18``, ``--record``) ended in SIGNOFF FAIL
with 26 checks passed and two failed:

::

   FAIL  electrical   slew/func/SS: 1 pins over; worst _57968_/A 0.3293 ns (at most 0.32)
   FAIL  clocks       port_skew/func/SS/clk: 0.061887 ns (at most 0.04545),
                      act_loader.act_write_data[12]$_DFF_P_/CLK at 0.3737, mean 0.3118

The slew pin is the far end of a 31.8 fF wire from a BUFx3 on the way from
``act_write_data[74]`` to the activation SRAMs' write data. The late register
had been given a BUFx12f of its own by the trees' clock slew pass
(``clock_slew_buffer12828``, 38 ps). The run wrote its figures to a copy of
``runs/signoff.csv`` that was not kept.

The project's own checks on ``spare-2`` failed three times, each on the checks
rather than the layout, and the checks were corrected (6f3a430):

* The port trace differed in one cycle, because the reference model's core
  still read the AXI reset's synchronizer directly.
* ``reset-x-rtl`` saw ``s_axi_bresp`` and ``s_axi_rresp`` unknown in 2 of 189
  cycles. The reset pins came up at 0 with no falling edge, so the RTL's
  asynchronous clear never acted and the register file reset one ``axi_clk``
  edge later than in silicon. The netlists, whose cell models clear on the
  level, passed the same bench.
* ``spares-final`` wanted the ``axi_clk`` flops in a third cluster,
  ``spare.c35``, whose center legalization had moved into the register file's
  region. The flow places them in two clusters there, as the specification
  asks, and the check now holds it to that.

The closing ECO
---------------

``flow/base_fix.tcl`` (3b2c8db) runs on the swapped database with its
extracted wires. It found the one pin over 310 ps and put a BUFx4f halfway
along its wire, and it took out the clock slew buffer in front of the late
register, which now hangs on ``clknet_4_13_0__34007_`` (44 ps of clock slew
at SS on a global-route estimate). The port registers' mean was 320.3 ps at
SS over the 462 that data ports reach through buffers alone.

::

   base_fix: _57968_/A at 329.3 ps, slew_fix_114464 halfway from place11796/Y
   base_fix: 462 port registers, mean clk arrival 320.3 ps at SS
   base_fix: act_loader.act_write_data\[12\]$_DFF_P_/CLK at 373.7 ps, clock_slew_buffer12828 taken out

The detailed router released 79 cut nets and ended with no marker in 35
minutes (``basefix-1``). The block then read setup +17.3 ps at SS and hold
+19.2 ps at SS and +3.7 ps at FF, and the selector loop kept 81.8 ps.

Sign-off of ``basefix-1`` with ``--record`` (``signoff-19``) gave SIGNOFF PASS
with 28 checks. The own checks, the port trace and the mutant proofs passed.

=================================  ================  =====================
figure                             ``spare-2``       ``basefix-1``
=================================  ================  =====================
setup at SS                        +17.8 ps          +17.3 ps
hold at SS, FF                     +19.0, +3.9 ps    +19.2, +3.7 ps
worst slew, limit 320 ps           329.3 ps          under 320 ps
port skew at SS, limit 45.5 ps     61.9 ps           39.4 ps
clock-pin slew at TT               (not kept)        52.5 ps
sign-off                           FAIL (2 checks)   PASS (28 checks)
=================================  ================  =====================

Hold at FF now stands 1.3 ps short of the 5 ps that release 1.2 set itself,
on ``a_data[107]`` into ``act_write_data[107]``, an input path on which the
swaps found no cell to slow. It was left, since sign-off needs no more than
0 ps there.
