Detailed routing of grt-1
=========================

Run ``route-1`` routes the database of ``grt-1`` with the router's defaults on
M2 to M7 (clocks on M4 to M7), 8 threads and up to 64 iterations. The first
three iterations took 11.5, 23.9 and 11.6 minutes and peaked at 26 GB. The
markers fell quickly and then stopped at nine::

    [INFO DRT-0199]   Number of violations = 13143.
    [INFO DRT-0199]   Number of violations = 2332.
    [INFO DRT-0199]   Number of violations = 1770.
    [INFO DRT-0199]   Number of violations = 74.
    [INFO DRT-0199]   Number of violations = 31.
    ...
    [INFO DRT-0199]   Number of violations = 9.

The report after iteration 10 lists them::

    violation type: Metal Spacing
        srcs: inst:gemv_datapath.banks.g_bank\[0\].bank.macro net:gemv_datapath.banks.g_bank\[2\].bank.read_data\[0\]
        bbox = (34.2940, 47.9040) - (34.3300, 47.9520) on Layer M4
    violation type: Metal Spacing
        srcs: net:VSS net:net2766
        bbox = (42.9840, 109.0490) - (43.0020, 109.0630) on Layer M3

Six of the nine are the same case in W2 to W7. The banks of each column are
stacked with no gap, and a bank's lowest pin (``read_data[0]`` on M4) lies
24 nm above the top edge of the bank below it. Any wire that the router puts on
that pin is then too close to the lower bank's obstruction, so these markers
cannot be routed away. The other three are M3 spacing between a signal wire and
a VSS shape, at x = 43 µm and x = 63 µm. Our grid has no M3 straps, so these
are most likely the M2 to M7 via stacks, and the router may still clear them.

Fix for the next run
--------------------

The bank columns need a gap between stacked banks, at least the M4 spacing and
better one row (0.27 µm), placed by ``flow/floorplan.tcl``. The floorplan check
places each bank at its index times the bank height within 0.5 µm, so a row
gap at every level (0.81 µm for W6 and W7) would need that check to allow it.

State at the end of this session
--------------------------------

The run was still iterating at nine markers when this record was written, and
it had written no database. The stubborn-tile iterations take 5 to 10 minutes
each, so the remaining 50 or so iterations would take hours. No final
database, GDS or sign-off report comes from this run within the session.
