The stepping on the final metal fix
===================================

The stepping (``gemv_engine_eco``) is built by ``make eco-final`` on the metal
fix's final database, ``build/gemv_engine_metal/final.odb`` of ``metal-6``,
in the clean clone of release 1.3 (empty build folder and HOME, the locked
limits beside it). Its RTL is the base's with the registered resets, plus the
metal fix and the pause.

First build on metal-6
----------------------

The first ``make eco-final`` at 64cbf77 stopped in the final stage with
ORD-0007: the final stage reads ``fix/route.odb``, the closing ECO's
database of the base, and the stepping has no such stage. Since ada2be7 the
stepping's final stage reads its swapped database under that name.

``pause-14`` (ada2be7) then ran to the end:

* Patch: 114 cells added, 19 readers of the valid bits moved, 9 dead cells
  removed, checked against the patched netlist on two draws.
* Detailed routing: 38 minutes to 0 markers, 69 cut nets released.
* Swaps: from setup -40.10 ps at SS to +17.11 ps, 133 swaps (128 to SLVT,
  5 to RVT). Hold +19.19 ps at SS and +2.93 ps at FF. Selector loop 76.6 ps.

Its sign-off with ``--record`` (``signoff-24``) ended in SIGNOFF FAIL with 27
checks passed:

::

   FAIL  equiv   fail registers: 1 of 8076 registers' next states differ from
                 the synthesised netlist: gemv_datapath.selector.block_open
   FAIL  rtl     fail registers: 1 of 8206 registers' next states differ from
                 the RTL: gemv_datapath.selector.block_open

The copied cone of ``block_open``'s next state had taken a base net that
matched the wanted net on the search's state and on the one check draw, the
weakness that broke the metal fix's ``s_axi_rdata[12]`` in ``metal-4``. The
run wrote its figures to a copy of ``runs/signoff.csv`` that was not kept.

The patch change
----------------

Since 7cbf0f3, ``scripts/eco_patch.py`` takes a base net for a copied cone's
net only if it also matches on eight draws that the search does not see, as
the metal patch has done since d851006, and it checks the result on 18
draws: the search's, the eight matching draws and nine more.

The same 18-draw check on the old matching (the match test replaced by one
that always holds, run by hand on ``metal-6`` and ``pause-14``'s synthesized
netlist) failed at draw 104 on ``block_open``. With the new matching, the
patch adds 123 cells, moves the same 19 readers, removes 9 and matches on all
18 draws. It took 97 s.

The metal fix again
-------------------

The metal fix's patch stage reads ``scripts/eco_patch.py``, so its stages ran
again (``metal-7``, 7cbf0f3). Its synthesized netlist, patch and spare names
came out as in ``metal-6``, and so did its final database, DEF, netlist, SPEF
and GDS, byte for byte (SHA-256 compared). ``signoff-22`` and ``signoff-23``
therefore stand for it, and its hand-off views are those built from
``metal-6``'s files.

The stepping
------------

``pause-15`` (7cbf0f3) on that database:

* Patch: 123 cells added, 19 readers moved, 9 removed. The global router
  released 363 nets, 155 of them for metal over a new cell, and the detailed
  router released 69 cut nets and ended with 0 markers in 37 minutes.
* Swaps: from setup -55.65 ps at SS to +17.02 ps, 146 swaps (139 to SLVT,
  7 to RVT). Hold +19.19 ps at SS and +2.89 ps at FF. No cell to slow on the
  two hold endpoints ``act_write_data[107]/D`` and ``act_write_data[0]/SI``.

::

   setup WNS (SS, ps)        17.0
   hold WNS (SS, ps)         19.2
   hold WNS (FF, ps)         2.9
   selector loop slack (ps)  68.2
   cells                     49826
   SLVT cells                529 (1.1%)
   cell area (um2)           7226.7
   utilization (%)           58.3

Before the swaps, the worst path at SS runs from ``pause_seen`` through the
stall term's INVx4, the AO21x2 of the gated ``entry_valid[0]`` and its BUFx2
(165 ps from the clock pin) into the base's logic and the clock-gate enable
``_63070_/ENA``, -55.65 ps against -40.10 ps in ``pause-14``. On that path the
base's ``_34134_`` drives five loads, against four in ``pause-14``, and its
slew is 74 ps against 56.

The stepping's own checks (``make -k eco-own-checks``, REVISION 0x10) passed,
and so did the port trace of its copy (19,827 cycles, no difference).

Sign-off
--------

``signoff run signoff/gemv_engine_eco.toml --record`` on ``pause-15``
(``signoff-25``, 22 minutes at 8 threads) gave SIGNOFF PASS with 29 checks:

::

   equiv     8076 of 8076 registers' next states proved equal to the synthesised netlist
   rtl       8206 of 8206 registers' next states proved equal to the RTL
   frozen    clock_tree, pins, pin_order, outline: 0 changes
   clocks    slew/func/TT 52.519 ps (at most 60); port skew 40.1 ps (at most 45.5)
   ir        drop/VSS 2.7427 % (at most 3)
   mutants   96.667 % (29 of 30), control 95 % (19 of 20)

It counts 123 cells added, 0 moved, 9 removed, 142 resized and 487 nets
rerouted against the metal fix, setup +17.0 ps at SS and hold +2.9 ps at FF,
and 112.22 mW on the workload.

Hand-off views
--------------

``make handoff-views`` built the views of the metal fix and the stepping, and
``flow/handoff_margins.py`` wrote the integration notes' port figures from the
views of all three levels (``handoff-8``). Each level's check then passed:

::

   gemv_engine        r_valid clock-to-output SS 511.0, TT 389.1, FF 319.5 ps; at most 68.7 ps setup, 179.5 ps hold (w_ready)
   gemv_engine_metal  r_valid SS 500.6, TT 378.9, FF 309.6 ps; within 10.5 ps of the base's figures
   gemv_engine_eco    r_valid SS 505.3, TT 382.5, FF 312.6 ps; within 13.2 ps of the base's figures

``signoff run signoff/gemv_engine_eco.toml --release`` then gave SIGNOFF
PASS with 30 checks, lock and record (18 of 18 figures) among them
(``signoff-26``, 20 minutes).
