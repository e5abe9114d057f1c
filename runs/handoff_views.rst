Derates and uncertainty in the hand-off timing views
====================================================

The hand-off Liberty views are written by ``write_timing_model`` from the
functional SDC, which sets the 5% derates and the clock uncertainty of 27 ps
for setup and 8 ps for hold. Release 1.1's notes said that the tool applies
neither, but no run had shown it. Both runs below used the final databases
and SPEF of ``release-2`` (commit b91e437), at 4 threads, one corner to an
OpenROAD session.

Does write_timing_model apply them (handoff-3)
----------------------------------------------

We wrote the base model at SS and at FF from five copies of the SDC without
``set_driving_cell``: as it is, without ``set_timing_derate``, without
``set_clock_uncertainty``, without both, and with the uncertainty raised to
100 ps and 50 ps. At each corner the five files were the same byte for byte::

   c9d656b1caca  gemv_engine_SS_func_model.lib   (and _noderate, _nounc, _none, _bigunc)
   8335c26559f8  gemv_engine_FF_func_model.lib   (and the same four)

Flat timing in the same sessions does apply them. With ``w_valid``'s input
delay set to 0 at the clock port, ``report_checks`` at SS gives a data arrival
of 167.5 ps with the derates and 159.5 ps without (``hold17857/Y`` 18.680
against 17.791 ps), a clock arrival of 1182.3 ps, and a line of ``-27.000 clock
uncertainty``. The view's setup arc of ``w_valid`` is -105.5 ps, which is the
nominal arrival less the nominal clock arrival plus the library setup time.
So ``write_timing_model`` takes the SDC's clocks, case analysis and port
delays, but neither the derates nor the uncertainty.

The same probe showed a fault of the views. With ``set_load 10`` in the SDC,
the view gave ``r_valid`` 515.0 ps at 10 fF and SS, and 487.3 ps once the
model was written without ``set_load``, where flat timing gives 488.7 ps. The
tool starts each output's table from the arrival at the SDC's load and adds
the table's load on top, so every output arc of release 1.1 counted 4 fF or
10 fF twice. Input arcs did not change.

Fix (handoff-4)
---------------

Since the tool cannot apply them, the chip must add them. ``make handoff`` now
writes the models from the SDC without ``set_driving_cell`` and ``set_load``,
and in a session of its own for each corner times every port flat with the
sign-off SDC less its driving cell (``flow/handoff_flat.tcl``), each port delay
at 0 from the clock port. ``flow/handoff_margins.py`` takes the difference
between flat timing and the view's arc, for each port and transition, and
writes it rounded up to 0.1 ps into ``gemv_engine.margins`` of each level and,
by ``make handoff-doc``, into the integration notes, section Timing views.
``scripts/check_handoff.py`` computes the figures again for each level and
fails when the notes no longer give them.

To see that the method measures only the derates and uncertainty, we ran the
flat script at SS, TT and FF with both taken out of the SDC. Every input and
clock pin then came out at 0.000 ps (at most 0.001 ps). The outputs did not,
because their single arc comes from the latest path. Their hold figure kept
11.6 to 31.0 ps at SS, the spread to the earliest path, and their setup figure
0.6 to 3.8 ps, except ``w_ready`` with 15.6 ps, whose last wire inside the
block (4.3 ps) the table model does not follow.

.. table:: Arcs at SS before and after, and what the chip must add, in ps

   ==================  ===================  ==============  ==============  ======
   port, arc           release 1.1 views    ``handoff-4``   flat, derated   added
   ==================  ===================  ==============  ==============  ======
   ``w_valid`` setup   -105.5               -105.5          -83.1           49.4
   ``w_valid`` hold    179.2                179.2           200.9           29.9
   ``r_ready`` setup   0.6                  0.6             27.1            53.5
   ``r_valid``, 10 fF  515.0                487.3           513.1 late,     52.9,
                                                            428.5 early     61.5
   ``w_ready``, 4 fF   513.8                502.2           543.7 late      68.5
   ==================  ===================  ==============  ==============  ======

The figures added at setup include the 27 ps of uncertainty and those at hold
the 8 ps. The clock-to-output of ``r_valid`` at the smallest load of the table
(1.44 fF), which the check prints, went from 492.0, 357.7 and 281.7 ps at SS,
TT and FF to 464.2, 339.4 and 269.1 ps. The pause revision's went from 492.4,
358.0 and 282.0 ps to 464.6, 339.7 and 269.4 ps, and its figures lie at most
1.2 ps above the base's.

.. table:: Largest figures of the base revision in ``handoff-4``, in ps

   ======  ===========================  ===================  =================
   corner  setup                        hold                 clock tree, late
   ======  ===========================  ===================  =================
   SS      68.5 (``w_ready``)           61.5 (``r_valid``)   18.1 (``clk``)
   TT      57.8 (``s_axi_araddr[2]``)   44.7 (``r_valid``)   13.8 (``clk``)
   FF      51.9 (``s_axi_araddr[2]``)   36.1 (``r_valid``)   11.4 (``clk``)
   ======  ===========================  ===================  =================

The check failed, as it must, on release 1.1's views against the new notes
(``the port figures are stale at w_ready ... (99 of 559 rows differ)``, the
outputs), and in ``make test-handoff-check`` on a copy of the notes with one
figure of ``w_valid`` 0.1 ps lower. ``make handoff`` then passed for both
levels.

Not checked: the byte comparison was made at SS and FF only, not at TT. The
figures hold at the loads of sign-off, and a chip load far from 4 fF or 10 fF
changes the derate part at an output slightly. The views and figures are of
the functional mode only. Paths through the SRAMs rest on their typical-only
model at every corner.
